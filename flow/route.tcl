# -----------------------------------------------------------------------------
# route.tcl : global route and congestion
# -----------------------------------------------------------------------------

source flow/common.tcl
source flow/checks.tcl

read_db $build/place.odb
read_sdc_strict $sdc_file
source $platform/setRC.tcl

# ---------------------------------------------------------------- global route
# Each layer keeps a quarter of its tracks for the detailed router.
set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment $signal_layers $route_adjust
global_route -allow_congestion -congestion_report_file $build/congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min

write_db  $build/route.odb
write_def $build/route.def
