# -----------------------------------------------------------------------------
# droute.tcl : global route, repair and detailed route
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

# ---------------------------------------------------------------- global route
set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment $signal_layers $route_adjust
global_route -congestion_report_file $build/droute_congestion.rpt -verbose

estimate_parasitics -global_routing
report_clock_skew
report_corners "global route"

# ---------------------------------------------------------------- repair
# Wires from the global routes cost setup; cells that move are routed again before the detailed route.
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}[hold_options]
detailed_placement
check_placement
global_route -congestion_report_file $build/droute_congestion.rpt

estimate_parasitics -global_routing
report_corners "repaired"

# ---------------------------------------------------------------- detailed route
detailed_route -output_drc $build/droute_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1

write_db  $build/droute.odb
write_def $build/droute.def
