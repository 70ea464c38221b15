# -----------------------------------------------------------------------------
# partition_clocks.tcl : partition clock feeds and root delay
# -----------------------------------------------------------------------------

# Sourced by the clock tree stage once the top's own tree is built, with the partitions' clock pins off the net.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc late_arrival {pin}  { sta::pin_property $pin arrival_max_rise }
proc early_arrival {pin} { sta::pin_property $pin arrival_min_rise }

# Latency from a partition's clock pin to its latest register, as the view of one corner gives it for a rising edge of
# the given slew, in ps.
proc view_latency {file slew} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regexp {time_unit : "1ps"} $text]} { error "$file is not in ps" }
    set pattern {timing_type : max_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)}
    if {![regexp $pattern $text -> template values]} { error "$file gives no latest clock tree path" }
    set values [split $values ,]
    if {[llength $values] == 1} { return [lindex $values 0] }
    set pattern [format {lu_table_template\(%s\) \{[^\}]*index_1\("([^"]+)"\)} $template]
    if {![regexp $pattern $text -> slews]} {
        error "$file has no template $template"
    }
    set slews [split $slews ,]
    set last [expr {[llength $slews] - 2}]
    for {set i 0} {$i < $last && $slew > [lindex $slews [expr {$i + 1}]]} {incr i} {}
    lassign [lrange $slews $i [expr {$i + 1}]] x0 x1
    lassign [lrange $values $i [expr {$i + 1}]] y0 y1
    expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

# Mean late and early arrival at the clock pins of the top's own registers on clk.
proc register_arrivals {} {
    set late {}
    set early {}
    foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
        lappend late [late_arrival $pin]
        lappend early [early_arrival $pin]
    }
    if {![llength $late]} { error "the top has no registers on clk" }
    list [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] [expr {[tcl::mathop::+ {*}$early] / [llength $early]}]
}

# Puts one more delay cell in front of the given load pins, beside the first of them.
proc add_delay {loads name} {
    lassign [[sta::sta_to_db_pin [lindex $loads 0]] getAvgXY] found x y
    incr ::delay_cells
    insert_buffer -buffer_cell $::root_delay_cell -load_pins $loads -location [list [microns $x] [microns $y]] \
        -buffer_name ${name}_$::delay_cells -net_name ${name}_$::delay_cells
    estimate_parasitics -placement
    if {$::delay_cells > 200} { error "over 200 delay cells on the clock" }
}
set delay_cells 0

# ---------------------------------------------------------------- top registers
set port_net [[$block findBTerm clk] getNet]
set root_loads [lmap iterm [$port_net getITerms] { sta::db_to_sta_pin $iterm }]
lassign [register_arrivals] top_late top_early
puts [format "partition clock: top registers at %.1f ps late, %.1f ps early, before root delay" $top_late $top_early]

# ---------------------------------------------------------------- partition feeds
# Each partition's clock pin gets a buffer of its own just outside the partition, fed from the clock port. The long
# wires from the port are then buffered.
dict for {inst iterm} $partition_pins {
    $iterm connect $port_net
    lassign [$iterm getAvgXY] found pin_x pin_y
    set box [$inst getBBox]
    set offset [dbu [expr {$macro_halo + 1.0}]]
    set gaps [list [expr {$pin_x - [$box xMin]}] west [expr {[$box xMax] - $pin_x}] east \
                   [expr {$pin_y - [$box yMin]}] south [expr {[$box yMax] - $pin_y}] north]
    switch [lindex [lsort -stride 2 -integer -index 0 $gaps] 1] {
        west  { set pin_x [expr {[$box xMin] - $offset}] }
        east  { set pin_x [expr {[$box xMax] + $offset}] }
        south { set pin_y [expr {[$box yMin] - $offset}] }
        north { set pin_y [expr {[$box yMax] + $offset}] }
    }
    insert_buffer -buffer_cell $partition_feed_cell -load_pins [sta::db_to_sta_pin $iterm] \
        -location [list [microns $pin_x] [microns $pin_y]] -buffer_name partition_clock_buffer -net_name partition_clock
}

# The tree builder's own nets keep their buffering, so that the repair of long wires touches the feeds alone and the
# tree keeps its balance.
set held_nets {}
foreach net [$block getNets] {
    if {[string match clknet_* [$net getName]] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
repair_clock_nets -max_wire_length $clock_wire_reach
foreach net $held_nets { $net setDoNotTouch 0 }
estimate_parasitics -placement
lassign [register_arrivals] top_late top_early

# Latency inside a partition, and arrival at its registers, late at the slow corner and early at the fast one.
proc partition_latency {inst} {
    set pin [sta::db_to_sta_pin [dict get $::partition_pins $inst]]
    set view build/[[$inst getMaster] getName]/[[$inst getMaster] getName]
    list [view_latency ${view}_slow.lib [sta::pin_property $pin slew_max_rise]] \
         [view_latency ${view}_fast.lib [sta::pin_property $pin slew_min_rise]]
}

proc partition_arrivals {inst} {
    set pin [sta::db_to_sta_pin [dict get $::partition_pins $inst]]
    lassign [partition_latency $inst] late early
    list [expr {[late_arrival $pin] + $late}] [expr {[early_arrival $pin] + $early}]
}

# ---------------------------------------------------------------- root delay
# Every register meets the latest of the partitions' registers and the top's own. Where a partition's latency is
# longer than the top's tree, the top's tree is delayed at its root, and the other partitions' feeds alike.
set target $top_late
dict for {inst iterm} $partition_pins {
    set target [expr {max($target, [lindex [partition_arrivals $inst] 0])}]
}

# A cell is added while the miss is over half the delay that the last one added.
set step $delay_step
while {$top_late < $target - $step / 2} {
    add_delay $root_loads root_delay
    set before $top_late
    lassign [register_arrivals] top_late top_early
    set step [expr {$top_late - $before}]
    if {$step <= 0} { error "a delay cell at the root of the tree added no delay" }
}

dict for {inst iterm} $partition_pins {
    set feed [[[[$iterm getNet] getFirstOutput] getInst] findITerm A]
    set step $delay_step
    set late [lindex [partition_arrivals $inst] 0]
    while {$late < $top_late - $step / 2} {
        add_delay [list [sta::db_to_sta_pin $feed]] partition_delay
        set before $late
        set late [lindex [partition_arrivals $inst] 0]
        set step [expr {$late - $before}]
        if {$step <= 0} { error "a delay cell before [$inst getName] added no delay" }
    }
}

# ---------------------------------------------------------------- report
puts [format "partition clock: top registers at %.1f ps late, %.1f ps early, %d delay cells" \
    $top_late $top_early $delay_cells]
dict for {inst iterm} $partition_pins {
    set pin [sta::db_to_sta_pin $iterm]
    lassign [partition_latency $inst] latency_late latency_early
    lassign [partition_arrivals $inst] late early
    puts [format "partition clock: %s pin %.1f + %.1f = %.1f ps late (%+.1f), pin %.1f + %.1f = %.1f ps fast (%+.1f)" \
        [$inst getName] [late_arrival $pin] $latency_late $late [expr {$late - $top_late}] \
        [early_arrival $pin] $latency_early $early [expr {$early - $top_early}]]
}
