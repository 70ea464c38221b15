# -----------------------------------------------------------------------------
# wacke_vpu.toml : sign-off configuration of the Wacke-VPU top level
# -----------------------------------------------------------------------------
include = "signoff/wacke_vpu.limits.toml"
design  = "design.json"

[files]
synth = "build/wacke_vpu/synth.v"
def   = "build/wacke_vpu/final.def"
gds   = "build/wacke_vpu/final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/wacke_vpu/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/wacke_vpu/shift.sdc"]

# ---------------------------------------------------------------- macros
[[macro]]
name  = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "lane_cluster"
lef  = "build/lane_cluster/lane_cluster.lef"
gds  = "build/lane_cluster/final.gds"
lib  = { slow = "build/lane_cluster/lane_cluster_slow.lib", typical = "build/lane_cluster/lane_cluster_typical.lib", fast = "build/lane_cluster/lane_cluster_fast.lib" }

[[macro]]
name = "scratchpad"
lef  = "build/scratchpad/scratchpad.lef"
gds  = "build/scratchpad/final.gds"
lib  = { slow = "build/scratchpad/scratchpad_slow.lib", typical = "build/scratchpad/scratchpad_typical.lib", fast = "build/scratchpad/scratchpad_fast.lib" }

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ---------------------------------------------------------------- resets
[[crossing]]
scheme = "other"
from   = ["rst_n", "presetn"]
modes  = ["shift"]
reason = "in test mode each reset is taken from its pin through the bypass mux, so that the tester controls it"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "asynchronous reset pins, each released through a three-stage synchronizer in its own domain"
