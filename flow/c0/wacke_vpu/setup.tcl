# -----------------------------------------------------------------------------
# setup.tcl : top-level settings of revision C0
# -----------------------------------------------------------------------------

source flow/wacke_vpu/setup.tcl
source flow/c0/vt.tcl

# ---------------------------------------------------------------- placement
# C0 keeps no reserve for a known cone.
set reserve_nets {}
set reserve_pins {}

# ---------------------------------------------------------------- global route
set route_adjust 0.25
