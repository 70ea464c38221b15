# -----------------------------------------------------------------------------
# setup.tcl : lane cluster settings of revision C0
# -----------------------------------------------------------------------------

source flow/lane_cluster/setup.tcl
source flow/c0/grade.tcl

# ---------------------------------------------------------------- clock tree
# The register macros take their write data at the end of the load response, the level's worst stage into a macro
# (+18.9 ps at C0's first final), while their read stages keep +66 ps. Their clocks aim 10 ps after the mean of their
# registers (run c0_paths).
set macro_clock_offset 10.0
