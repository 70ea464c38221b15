# -----------------------------------------------------------------------------
# groute.tcl : top global route and repair on routed wires
# -----------------------------------------------------------------------------

set stage_corners {slow fast}
source flow/common.tcl
source flow/checks.tcl
source flow/corners.tcl

read_db $build/cts.odb
set ::clock_tree_built 1
read_sdc_strict $sdc_file
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# The revision's change nets keep their setup reserve through this stage's repairs (bound_reserve in common.tcl).
bound_reserve

set partition_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $partitions} { dict set partition_pins $inst [$inst findITerm clk] }
}

# ---------------------------------------------------------------- global route
# The route is timed even where it overflows, and the stage then stops before its repair.
set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment $signal_layers $route_adjust

# A revision may give the router more rounds against overflow.
if {![info exists groute_options]} { set groute_options {} }
file delete $build/groute_congestion.rpt
set grid [[ord::get_db_block] getGCellGrid]
if {$grid ne "NULL"} { $grid resetGrid }
global_route -allow_congestion -congestion_report_file $build/groute_congestion.rpt -verbose {*}$groute_options

estimate_parasitics -global_routing
report_clock_skew
report_corners "global route"
set crossing_title "global route"
source [level_file crossings.tcl]

# The router writes its report only when an edge is congested, so the edges are counted on the gcell grid that each
# route saves in the database, over every routing layer. The grid is cleared before each route, and a route that saves
# none fails the count.
proc congested_edges {} {
    set grid [[ord::get_db_block] getGCellGrid]
    if {$grid eq "NULL" || ![llength [$grid getGridX]] || ![llength [$grid getGridY]]} {
        error "global route saved no gcell grid, so its congestion cannot be counted"
    }
    set columns [llength [$grid getGridX]]
    set rows    [llength [$grid getGridY]]
    set count 0
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] ne "ROUTING"} continue
        for {set x 0} {$x < $columns} {incr x} {
            for {set y 0} {$y < $rows} {incr y} {
                if {[$grid getUsage $layer $x $y] > [$grid getCapacity $layer $x $y]} { incr count }
            }
        }
    }
    return $count
}
set congested [congested_edges]
puts "checks: $congested congested gcell edges after global route, $route_overflow_limit allowed"
if {$congested > $route_overflow_limit} {
    write_db $build/groute_congested.odb
    error "global route leaves $congested congested gcell edges"
}

# ---------------------------------------------------------------- repair
# Cells that repair adds or moves are routed again before the detailed route. Case analysis holds scan_en, and
# repair leaves a constant net alone, so a revision may free it here to have its tree repaired too.
if {![info exists scan_enable_repair]} { set scan_enable_repair 0 }
if {![info exists groute_design_options]} { set groute_design_options {} }
if {$scan_enable_repair} { unset_case_analysis [get_ports scan_en] }
repair_design {*}$groute_design_options
if {$scan_enable_repair} { set_case_analysis 0 [get_ports scan_en] }
repair_timing -setup -setup_margin $setup_margin
swap_late_vt
set hold_cells [get_lib_cells HB*xp67_ASAP7_75t_R]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin {*}[hold_options]
set_dont_use $hold_cells
detailed_placement
check_placement
file delete $build/groute_congestion.rpt
[[ord::get_db_block] getGCellGrid] resetGrid
global_route -allow_congestion -congestion_report_file $build/groute_congestion.rpt {*}$groute_options
set congested [congested_edges]
puts "checks: $congested congested gcell edges after repair, $route_overflow_limit allowed"
if {$congested > $route_overflow_limit} { error "global route after repair leaves $congested congested gcell edges" }

# ---------------------------------------------------------------- antennas
# The platform has no diode cell, so the detailed route cures what is found here with bridges. The partitions'
# abstracts carry no antenna areas, so this covers the top's own nets alone.
puts "checks: [check_antennas -report_file $build/groute_antenna.rpt] antenna violations on global routes"

# ---------------------------------------------------------------- reports
estimate_parasitics -global_routing
report_design_area
report_clock_skew
report_corners "repaired"
set crossing_title "repaired"
source [level_file crossings.tcl]

write_db  $build/groute.odb
write_def $build/groute.def
