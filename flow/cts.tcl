# -----------------------------------------------------------------------------
# cts.tcl : clock tree, hold and setup repair
# -----------------------------------------------------------------------------

set stage_corners {slow fast}
source flow/common.tcl
source flow/checks.tcl
source flow/corners.tcl

read_db $build/place.odb
read_sdc_strict $sdc_file
source $platform/setRC.tcl

# The platform's clock wire value is 51 ohm/um, and the tree is routed on M5 with 19.
set_wire_rc -clock -layer $clock_layer
set_routing_layers -signal $signal_layers

# ---------------------------------------------------------------- port buffers
# Placement leaves inputs driving logic straight from the pin. Each switching input gets a buffer before the tree.
buffer_ports -inputs -buffer_cell $port_buffer
detailed_placement

# ---------------------------------------------------------------- macro clock pins
# The tree builder gives macros a branch of their own, which clocks them well ahead of the registers. Their clock pins
# leave the clock net here and join the register tree once it is built.
set block [ord::get_db_block]
set macro_pins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] in $partitions} continue
    foreach name $macro_clock_pins {
        set iterm [$inst findITerm $name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        dict lappend macro_pins $inst $iterm
        $iterm disconnect
    }
}

# Partitions' clock pins leave the net as well, and are fed once the tree is built, early by their own latency.
set partition_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $partitions} continue
    set iterm [$inst findITerm clk]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    dict set partition_pins $inst $iterm
    $iterm disconnect
}

# ---------------------------------------------------------------- clock tree
# A bound on skew is the layout tool's own option, so it comes from the tool's hooks where they are given.
set tree_limits {}
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
    set tree_limits [clock_tree_limits $clock_skew]
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root -sink_clustering_size $clock_cluster_size {*}$tree_limits

# ---------------------------------------------------------------- partitions on the tree
if {[dict size $partition_pins]} { source [level_file partition_clocks.tcl] }

# ---------------------------------------------------------------- scan chains by clock leaf
# The chains were stitched by location before the tree existed, so neighbours on a chain often hang on different
# leaves and each such shift path needs hold buffers. They are stitched again by leaf before any repair.
source flow/scan_reorder.tcl

# ---------------------------------------------------------------- macros on the register tree
# Each macro gets a clock buffer of its own, since its clock pins take about five times the load of a leaf buffer.
# The buffer is fed from the tree net whose arrival, plus the buffer's delay, comes nearest to the mean arrival at
# the registers that send data to the macro or take data from it. Arrivals are the late ones at the slow corner.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# A tree net must reach the clock port through buffers: buffers that repair put on scan_en or on data nets, and the
# trees behind clock gates, also drive register pins.
proc on_clock_tree {inst} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return 0 }
        set net [$input getNet]
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "clk"} { return 1 }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return 0 }
        set inst [$driver getInst]
    }
    return 0
}

proc late_arrival {pin}  { sta::pin_property $pin arrival_max_rise }
proc early_arrival {pin} { sta::pin_property $pin arrival_min_rise }

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Clock pins of the standard-cell registers among the given pins' instances.
proc register_clock_pins {pins} {
    set found {}
    foreach pin $pins {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || $iterm eq ""} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || ![$master isSequential]} continue
        set clock [$inst findITerm CLK]
        if {$clock ne "NULL"} { dict set found $inst [sta::db_to_sta_pin $clock] }
    }
    dict values $found
}

# Nets that drive registers or partitions are left alone, since a macro buffer's load and wire would move their
# arrivals.
set tree_nets {}
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $clock_buffers} continue
    if {![on_clock_tree [$driver getInst]]} continue
    set leaf 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && ([$master isSequential] || [$master isBlock])} { set leaf 1; break }
    }
    if {!$leaf} { lappend tree_nets $net [sta::db_to_sta_pin $driver] }
}
if {![llength $tree_nets]} { error "the clock tree has no buffers to hang the macros on" }

# Nearest pin of a net to a point, in microns.
proc net_distance {net x y} {
    set nearest inf
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found pin_x pin_y
        if {!$found} continue
        set distance [expr {[microns [expr {abs($pin_x - $x) + abs($pin_y - $y)}]]}]
        if {$distance < $nearest} { set nearest $distance }
    }
    return $nearest
}

# A feed is tried at most this many times a macro, and a miss of this size or less is taken at once. Among feeds that
# promise the same arrival, a near one wins by this many ps a micron.
set feed_tries     8
set feed_reach     120.0
set feed_miss      15.0
set feed_wire_cost 0.1
set buffer_delay   40.0

set index 0
dict for {inst pins} $macro_pins {
    set macro_name [$inst getName]
    set data_in {}
    set data_out {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
        if {[$iterm isInputSignal]} { lappend data_in [sta::db_to_sta_pin $iterm] }
        if {[$iterm isOutputSignal]} { lappend data_out [sta::db_to_sta_pin $iterm] }
    }
    set partners [register_clock_pins [concat [get_fanin -to $data_in -startpoints_only] \
                                              [get_fanout -from $data_out -endpoints_only]]]
    if {![llength $partners]} { error "macro $macro_name exchanges data with no register" }
    set target [expr {[mean [lmap pin $partners { late_arrival $pin }]] + $macro_clock_offset}]
    set target_early [expr {[mean [lmap pin $partners { early_arrival $pin }]] + $macro_clock_offset}]

    # Just outside the halo, level with the pins, on the side of the macro that has them.
    lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
    set master [[ord::get_db] findMaster $macro_clock_buffer]
    set box [$inst getBBox]
    set offset [dbu [expr {$macro_halo + 1.0}]]
    if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
        set x [expr {[$box xMin] - $offset - [$master getWidth]}]
    } else {
        set x [expr {[$box xMax] + $offset}]
    }

    set buffer [odb::dbInst_create $block $master macro_clock_buffer_$index]
    set net [odb::dbNet_create $block macro_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach iterm $pins { $iterm connect $net }
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED
    set measured_pin [sta::db_to_sta_pin [lindex $pins 0]]

    set nearby {}
    foreach {feed driver} $tree_nets {
        set distance [net_distance $feed $x $pin_y]
        if {$distance <= $feed_reach} { lappend nearby [list $feed [late_arrival $driver] $distance] }
    }
    if {![llength $nearby]} { error "no tree net within $feed_reach um of macro $macro_name" }

    set tried {}
    set best ""
    set delay $buffer_delay
    for {set try 0} {$try < $feed_tries} {incr try} {
        set pick ""
        set pick_miss inf
        foreach candidate $nearby {
            lassign $candidate feed arrival distance
            if {$feed in $tried} continue
            set miss [expr {abs($arrival + $delay - $target) + $feed_wire_cost * $distance}]
            if {$miss < $pick_miss} { set pick $candidate; set pick_miss $miss }
        }
        if {$pick eq ""} break
        lassign $pick feed arrival distance
        lappend tried $feed
        set input [$buffer findITerm A]
        if {[$input getNet] ne "NULL"} { $input disconnect }
        $input connect $feed
        estimate_parasitics -placement
        set miss [expr {[late_arrival $measured_pin] - $target}]
        if {$best eq "" || abs($miss) < abs([lindex $best 1])} { set best [list $feed $miss] }
        if {abs($miss) <= $feed_miss} break
        set delay [expr {[late_arrival $measured_pin] - $arrival}]
    }
    lassign $best feed miss
    set input [$buffer findITerm A]
    if {[$input getNet] ne $feed} {
        $input disconnect
        $input connect $feed
        estimate_parasitics -placement
    }
    puts [format "macro clock: %s on %s from %s, registers %d, late %.1f against %.1f, early %.1f against %.1f" \
        $macro_name [$buffer getName] [$feed getName] [llength $partners] [late_arrival $measured_pin] $target \
        [early_arrival $measured_pin] $target_early]
    incr index
}
global_connect
detailed_placement

# ---------------------------------------------------------------- constraints after the tree
# Port budgets now count from the registers' mean clock arrival, which the SDC finds once the tree is marked built.
set ::clock_tree_built 1
read_sdc_strict $sdc_file
set_propagated_clock [all_clocks]

# The revision's change nets keep their setup reserve through this stage's repairs (bound_reserve in common.tcl).
bound_reserve

estimate_parasitics -placement
report_clock_skew
report_corners "clock tree"

# ---------------------------------------------------------------- repair
repair_design
repair_timing -setup -setup_margin $setup_margin
swap_late_vt

# Hold repair may also use the platform's delay cells, which the dont-use list bars everywhere else: one of them takes
# the place of two or three buffers.
set hold_cells [get_lib_cells HB*xp67_ASAP7_75t_R]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin {*}[hold_options]
set_dont_use $hold_cells
detailed_placement
check_placement

# ---------------------------------------------------------------- reports
estimate_parasitics -placement
report_design_area
report_clock_skew
report_clock_skew -hold
report_corners "repaired"
if {[dict size $partition_pins]} { source [level_file crossings.tcl] }
check_constrained

write_db  $build/cts.odb
write_def $build/cts.def
