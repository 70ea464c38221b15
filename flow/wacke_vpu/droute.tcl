# -----------------------------------------------------------------------------
# droute.tcl : top detailed route and antenna check
# -----------------------------------------------------------------------------

set stage_corners {slow fast}
source flow/common.tcl
source flow/checks.tcl
source flow/corners.tcl

read_db $build/groute.odb
set ::clock_tree_built 1
read_sdc_strict $sdc_file
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# ---------------------------------------------------------------- detailed route
# The global routes of the stage before are kept in the database and guide this route.
lassign [split $signal_layers -] bottom_layer top_layer
set_routing_layers -signal $signal_layers
detailed_route -output_drc $build/droute_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -verbose 1

# ---------------------------------------------------------------- antennas
# The router cures what it finds at the end of its route; what is left is counted here and judged at sign-off.
puts "checks: [check_antennas -report_file $build/droute_antenna.rpt] antenna violations"

write_db  $build/droute.odb
write_def $build/droute.def
