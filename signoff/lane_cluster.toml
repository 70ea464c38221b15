# -----------------------------------------------------------------------------
# lane_cluster.toml : sign-off configuration of the lane cluster partition
# -----------------------------------------------------------------------------
include = "signoff/lane_cluster.limits.toml"
design  = "designs/lane_cluster.json"

[files]
synth = "build/lane_cluster/synth.v"
def   = "build/lane_cluster/final.def"
gds   = "build/lane_cluster/final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/lane_cluster/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lane_cluster/shift.sdc"]

# ---------------------------------------------------------------- macros
[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
