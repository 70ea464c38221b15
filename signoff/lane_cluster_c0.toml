# -----------------------------------------------------------------------------
# lane_cluster_c0.toml : sign-off configuration of the C0 lane cluster
# -----------------------------------------------------------------------------
include = "signoff/lane_cluster_c0.limits.toml"
design  = "designs/lane_cluster_c0.json"

[files]
synth = "build/c0/lane_cluster/synth.v"
def   = "build/c0/lane_cluster/final.def"
gds   = "build/c0/lane_cluster/final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/c0/lane_cluster/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/c0/lane_cluster/shift.sdc"]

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

# ---------------------------------------------------------------- structure
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "nothing in the cluster reads it, because the reset bypass of test mode stands at the top"

# ---------------------------------------------------------------- port budgets
# The partition's own budgets, derived in its SDC from the top's register-to-register crossings.
[[timing.port]]
name      = "scan_in"
modes     = ["shift"]
input_ns  = [0.0, 5.0]

[[timing.port]]
name      = "scan_out"
modes     = ["shift"]
output_ns = [0.0, 5.0]

# Minimums of inputs launched by another level come from flat timing at FF (run hold_buffers).
[[timing.port]]
name      = "resp_*"
input_ns  = [0.020, 0.47]

[[timing.port]]
name      = "issue_op*"
input_ns  = [0.010, 0.47]

[[timing.port]]
name      = "rst_n"
input_ns  = [0.010, 0.47]

[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.47]
output_ns = [0.0, 0.665]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5
