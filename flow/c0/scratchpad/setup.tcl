# -----------------------------------------------------------------------------
# setup.tcl : scratchpad settings of revision C0
# -----------------------------------------------------------------------------

source flow/scratchpad/setup.tcl
source flow/c0/grade.tcl

# ---------------------------------------------------------------- floorplan
# The stream pins stand where A0's do, so that the top's stream ports, which face them, keep A0's places.
set fixed_pins flow/c0/scratchpad/a0_pins.tcl

# ---------------------------------------------------------------- spare cells
# B1's arbitration cone is in C0's RTL, so the spare sets by the arbitration control hold the common kinds alone.
set spare_region_gates {}

# ---------------------------------------------------------------- placement
# C0 keeps no reserve for a known cone.
set reserve_nets {}

# ---------------------------------------------------------------- clock tree
# The banks' worst stage is the arbitration into their write data (+24.4 ps at C0's first final) and their reads keep
# +85 ps, but hold into the banks at FF and the response crossbar at global route leave little room for a later
# clock. The banks aim 10 ps after the mean of their registers, where the tree put them in C0's first run (run
# c0_paths).
set macro_clock_offset 10.0
