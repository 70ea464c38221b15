# -----------------------------------------------------------------------------
# setup.tcl : scratchpad settings of revision C0
# -----------------------------------------------------------------------------

source flow/scratchpad/setup.tcl
source flow/c0/grade.tcl

# ---------------------------------------------------------------- spare cells
# B1's arbitration cone is in C0's RTL, so the spare sets by the arbitration control hold the common kinds alone.
set spare_region_gates {}

# ---------------------------------------------------------------- placement
# C0 keeps no reserve for a known cone.
set reserve_nets {}
