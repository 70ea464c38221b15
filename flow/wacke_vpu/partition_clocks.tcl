# -----------------------------------------------------------------------------
# partition_clocks.tcl : partition clock feeds and root delay
# -----------------------------------------------------------------------------

# Sourced by the clock tree stage once the top's own tree is built, with the partitions' clock pins off the net, and
# again by the ECO stage on the routed and extracted database with clock_tree_routed set.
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

# Latency inside a partition, and arrival at its registers, late at the slow corner and early at the fast one.
proc partition_latency {inst} {
    set pin [sta::db_to_sta_pin [dict get $::partition_pins $inst]]
    set block [[$inst getMaster] getName]
    set folder [expr {[info exists ::env(VIEWS_$block)] ? $::env(VIEWS_$block) : "build/$block"}]
    set view $folder/$block
    list [view_latency ${view}_slow.lib [sta::pin_property $pin slew_max_rise]] \
         [view_latency ${view}_fast.lib [sta::pin_property $pin slew_min_rise]]
}

proc partition_arrivals {inst} {
    set pin [sta::db_to_sta_pin [dict get $::partition_pins $inst]]
    lassign [partition_latency $inst] late early
    list [expr {[late_arrival $pin] + $late}] [expr {[early_arrival $pin] + $early}]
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

# ---------------------------------------------------------------- routed balance
# The placement estimate times the top's trunk slower than its routed wires, so the partitions come out late against
# the top's registers. The ECO stage measures the chains again on extracted wires and lengthens or shortens them by
# whole delay cells, routing again only the nets whose pins changed.
if {[info exists clock_tree_routed] && $clock_tree_routed} {
    set block [ord::get_db_block]

    # The extraction reaches the timer only through a parasitics file, one reading a corner.
    proc annotate {} {
        write_spef $::build/eco_clock.spef
        foreach corner $::stage_corners { read_spef -corner $corner $::build/eco_clock.spef }
    }

    proc driver_of {iterm} {
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} { return "" }
        set driver [$net getFirstOutput]
        expr {$driver eq "NULL" ? "" : [$driver getInst]}
    }

    # Delay cells in front of a partition's feed buffer, the one beside the buffer first.
    proc feed_chain {inst} {
        set feed [[[[dict get $::partition_pins $inst] getNet] getFirstOutput] getInst]
        set chain {}
        set cell [driver_of [$feed findITerm A]]
        while {$cell ne "" && [string match partition_delay* [$cell getName]]} {
            lappend chain $cell
            set cell [driver_of [$cell findITerm A]]
        }
        return $chain
    }

    # The first cell of the top's own tree hangs on a net of the partitions' feeds, or on the port, but feeds no
    # partition. Root delay cells stand in front of the tree's first buffer, the first of them nearest the port.
    proc tree_start {} {
        set feeds {}
        dict for {inst iterm} $::partition_pins {
            set cell [driver_of $iterm]
            while {$cell ne ""} {
                dict set feeds [$cell getName] 1
                set cell [driver_of [$cell findITerm A]]
            }
        }
        set nets [list [[$::block findBTerm clk] getNet]]
        foreach name [dict keys $feeds] { lappend nets [[[$::block findInst $name] findITerm Y] getNet] }
        set found {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || [dict exists $feeds [$inst getName]]} continue
                if {[[$inst getMaster] getName] in $::partitions} continue
                lappend found $inst
            }
        }
        if {[llength $found] != 1} { error "the top's tree starts at [llength $found] cells, not one" }
        lindex $found 0
    }

    proc root_chain {} {
        set chain {}
        set cell [tree_start]
        while {[string match root_delay* [$cell getName]]} {
            lappend chain $cell
            set loads {}
            foreach iterm [[[$cell findITerm Y] getNet] getITerms] {
                if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
            }
            if {[llength $loads] != 1} { error "root delay cell [$cell getName] drives [llength $loads] cells" }
            set cell [lindex $loads 0]
        }
        return $chain
    }

    # Late delay of a chain cell at the slow corner, from its input to its output.
    proc cell_delay {inst} {
        expr {[late_arrival [sta::db_to_sta_pin [$inst findITerm Y]]] - [late_arrival [sta::db_to_sta_pin [$inst findITerm A]]]}
    }

    proc report_balance {title} {
        lassign [register_arrivals] top_late top_early
        puts [format "partition clock: %s, top registers at %.1f ps late, %.1f ps early, %d root delay cells" $title \
            $top_late $top_early [llength [root_chain]]]
        dict for {inst iterm} $::partition_pins {
            lassign [partition_arrivals $inst] late early
            puts [format "partition clock: %s, %-12s %7.1f ps late (%+6.1f), %7.1f ps early (%+6.1f), %d delay cells" \
                $title [$inst getName] $late [expr {$late - $top_late}] $early [expr {$early - $top_early}] \
                [llength [feed_chain $inst]]]
        }
    }
    annotate
    report_balance routed

    # ------------------------------------------------------------ cells to add or remove
    # Each partition can come no earlier than its arrival less its whole chain, and the top no earlier than its own less
    # the root chain. Every register meets the latest of those, to within half a cell.
    set delays {}
    foreach inst [concat [root_chain] {*}[lmap inst [dict keys $partition_pins] { feed_chain $inst }]] {
        lappend delays [cell_delay $inst]
    }
    set step [expr {[llength $delays] ? [tcl::mathop::+ {*}$delays] / [llength $delays] : $delay_step}]
    lassign [register_arrivals] top_late top_early
    set root [llength [root_chain]]
    set target [expr {$top_late - $root * $step}]
    dict for {inst iterm} $partition_pins {
        set late [lindex [partition_arrivals $inst] 0]
        set target [expr {max($target, $late - [llength [feed_chain $inst]] * $step)}]
    }
    set root_change [expr {max(-$root, round(($target - $top_late) / $step))}]
    set top_target [expr {$top_late + $root_change * $step}]
    set changes [dict create root $root_change]
    dict for {inst iterm} $partition_pins {
        set late [lindex [partition_arrivals $inst] 0]
        dict set changes $inst [expr {max(-[llength [feed_chain $inst]], round(($top_target - $late) / $step))}]
    }
    puts [format "partition clock: %.1f ps a delay cell, changes %s" $step \
        [join [lmap {key count} $changes { format "%s %+d" [expr {$key eq "root" ? "root" : [$key getName]}] $count }] ", "]]

    # ------------------------------------------------------------ edits
    set clock_cells_changed [expr {[llength [lsearch -all -not -exact [dict values $changes] 0]] > 0}]
    if {$clock_cells_changed} {
        global_route -start_incremental
        set touched {}
        set added {}
        dict for {key count} $changes {
            if {$key eq "root"} {
                set chain [root_chain]
                set load [[tree_start] findITerm A]
                set name root_delay
            } else {
                set chain [feed_chain $key]
                set load [[[[[dict get $partition_pins $key] getNet] getFirstOutput] getInst] findITerm A]
                set name partition_delay
            }
            for {set i 0} {$i < $count} {incr i} {
                lassign [$load getAvgXY] found x y
                set cell [insert_buffer -buffer_cell $root_delay_cell -load_pins [sta::db_to_sta_pin $load] \
                    -location [list [microns $x] [microns $y]] -buffer_name ${name}_routed -net_name ${name}_routed]
                set inst [$block findInst [get_full_name $cell]]
                lappend added $inst
                lappend touched [[[$inst findITerm A] getNet] getName] [[[$inst findITerm Y] getNet] getName]
                if {$key eq "root"} { set load [$inst findITerm A] }
            }
            foreach inst [lrange $chain 0 [expr {-$count - 1}]] {
                set input [[$inst findITerm A] getNet]
                set output [[$inst findITerm Y] getNet]
                lappend touched [$input getName] [$output getName]
                remove_buffers [$inst getName]
            }
        }

        # Only the new cells move in legalization, so that no routed cell leaves its wires.
        set held {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added} {
                $inst setPlacementStatus LOCKED
                lappend held $inst
            }
        }
        detailed_placement
        foreach inst $held { $inst setPlacementStatus PLACED }

        # Nets are kept by name, since a later removal can merge away a net that an earlier edit touched.
        foreach name [lsort -unique $touched] {
            set net [$block findNet $name]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
        global_route -end_incremental
        lassign [split $signal_layers -] bottom_layer top_layer
        detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
        extract_parasitics -ext_model_file $rules
        annotate
        report_balance balanced
    }
    return
}

# ---------------------------------------------------------------- top registers
set_propagated_clock [all_clocks]
estimate_parasitics -placement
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
