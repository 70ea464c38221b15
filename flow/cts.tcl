# -----------------------------------------------------------------------------
# cts.tcl : clock tree, hold and setup repair
# -----------------------------------------------------------------------------

set stage_corners {slow fast}
source flow/common.tcl
source flow/checks.tcl
source flow/corners.tcl

read_db $build/place.odb
read_sdc_strict constraints/$level/func.sdc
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
# leave the clock net here and join the register tree at its nearest leaf once it is built.
set block [ord::get_db_block]
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach name $macro_clock_pins {
        set iterm [$inst findITerm $name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        dict lappend macro_pins $inst $iterm
        $iterm disconnect
    }
}

# ---------------------------------------------------------------- clock tree
# A bound on skew is the layout tool's own option, so it comes from the tool's hooks where they are given.
set tree_limits {}
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
    set tree_limits [clock_tree_limits $clock_skew]
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root -sink_clustering_size $clock_cluster_size {*}$tree_limits

# ---------------------------------------------------------------- macros on the register tree
# A macro's clock pins take 50 fF, about five times the load of a leaf buffer, so each macro gets a clock buffer of its own. That
# buffer is slower than a leaf, so it is fed macro_clock_rise levels above the nearest register leaf.
# A leaf must lie on the tree of the clock port itself: buffers that repair put on scan_en or on data nets, and the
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

set leaves {}
foreach net [$block getNets] {
    set driver ""
    set registers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm; continue }
        if {[[[$iterm getInst] getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK"} { incr registers }
    }
    if {$driver ne "" && $registers && [[[$driver getInst] getMaster] getName] in $clock_buffers
            && [on_clock_tree [$driver getInst]]} {
        lappend leaves [$driver getInst]
    }
}
if {![llength $leaves]} { error "the clock tree has no leaf buffers to hang the macros on" }

set index 0
dict for {inst pins} $macro_pins {
    lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
    set nearest ""
    set nearest_distance inf
    foreach leaf $leaves {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $nearest_distance} { set nearest $leaf; set nearest_distance $distance }
    }
    set feed [[$nearest findITerm A] getNet]
    for {set step 1} {$step < $macro_clock_rise} {incr step} {
        set upper [[[$feed getFirstOutput] getInst] findITerm A]
        if {$upper eq "NULL" || [$upper getNet] eq "NULL"} break
        set feed [$upper getNet]
    }

    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_buffer] macro_clock_buffer_$index]
    set net [odb::dbNet_create $block macro_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    foreach iterm $pins { $iterm connect $net }

    # Just outside the halo, level with the pins, on the side of the macro that has them.
    set box [$inst getBBox]
    set offset [dbu [expr {$macro_halo + 1.0}]]
    if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
        set x [expr {[$box xMin] - $offset - [[$buffer getMaster] getWidth]}]
    } else {
        set x [expr {[$box xMax] + $offset}]
    }
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED
    puts "macro clock: [$inst getName] on [$buffer getName], fed from [$feed getName]"
    incr index
}
global_connect
detailed_placement

# ---------------------------------------------------------------- constraints after the tree
# Port budgets now count from the registers' mean clock arrival, which the SDC finds once the tree is marked built.
set ::clock_tree_built 1
read_sdc_strict constraints/$level/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_corners "clock tree"

# ---------------------------------------------------------------- repair
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# ---------------------------------------------------------------- reports
estimate_parasitics -placement
report_design_area
report_clock_skew
report_clock_skew -hold
report_corners "repaired"
check_constrained

write_db  $build/cts.odb
write_def $build/cts.def
