# -----------------------------------------------------------------------------
# place.tcl : global placement, scan stitch and legalization
# -----------------------------------------------------------------------------

source flow/common.tcl
source flow/checks.tcl

read_db $build/floorplan.odb
read_sdc_strict constraints/$level/func.sdc
source $platform/setRC.tcl

# ---------------------------------------------------------------- global placement
set_routing_layers -signal $signal_layers
global_placement -timing_driven -routability_driven -density $place_density

# ---------------------------------------------------------------- scan chains
source flow/scan_stitch.tcl

# ---------------------------------------------------------------- repair
# The revision's change nets keep their setup reserve through this stage's repairs (bound_reserve in common.tcl).
bound_reserve

# Slew, capacitance and fanout first, then setup on the placement estimate. Hold waits for the clock tree.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0

# ---------------------------------------------------------------- legalization
# Cells that global placement left over a macro edge or a blockage are moved to legal sites before any check.
detailed_placement
check_placement

# ---------------------------------------------------------------- checks
check_macros
check_supplies -floorplanning
check_constrained

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min

write_db      $build/place.odb
write_def     $build/place.def
write_verilog $build/place.v
