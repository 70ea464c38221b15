# -----------------------------------------------------------------------------
# setup.tcl : lane cluster settings of revision C0
# -----------------------------------------------------------------------------

source flow/lane_cluster/setup.tcl
source flow/c0/grade.tcl
