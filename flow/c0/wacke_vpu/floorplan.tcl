# -----------------------------------------------------------------------------
# floorplan.tcl : top-level floorplan of revision C0
# -----------------------------------------------------------------------------

source flow/wacke_vpu/floorplan.tcl

# ---------------------------------------------------------------- strip above the operation pins
# The north clusters' operation pins stand on their north edges within 42 um of each inner corner, and the issue logic
# that drives them gathered in the strip's lowest rows above them. C0's first global routes left 5 to 13 horizontal
# gcell edges a track over there (x 108 to 130 um, y 242 to 255 um). Global placement keeps those rows at half
# density, which leaves their tracks to the wires that come down to the pins.
set west_box [[$block findInst u_cluster0] getBBox]
set east_box [[$block findInst u_cluster1] getBBox]
create_blockage -region [list [expr {[microns [$west_box xMax]] - $operation_pin_reach}] [microns [$west_box yMax]] \
    [expr {[microns [$east_box xMin]] + $operation_pin_reach}] [expr {[microns [$west_box yMax]] + $operation_row_height}]] \
    -max_density $operation_row_density
