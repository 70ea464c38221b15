# -----------------------------------------------------------------------------
# floorplan.tcl : outline, macros, pins, grid, taps, spares and scan
# -----------------------------------------------------------------------------

source flow/common.tcl

read_verilog $build/synth.v
link_design $level
source flow/checks.tcl
source $platform/setRC.tcl

# ---------------------------------------------------------------- outline, macros and pins
source [level_file floorplan.tcl]

# ---------------------------------------------------------------- taps
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# ---------------------------------------------------------------- power grid
source flow/pdn.tcl

# ---------------------------------------------------------------- spare cells
source flow/spares.tcl

# ---------------------------------------------------------------- scan flops
source flow/scan_swap.tcl

# The swap replaces every flop, and exceptions that name flops would go with the old ones, so the constraints are read
# only on the swapped netlist.
read_sdc_strict $sdc_file

# ---------------------------------------------------------------- checks
check_macros
check_supplies -floorplanning

write_db  $build/floorplan.odb
write_def $build/floorplan.def
