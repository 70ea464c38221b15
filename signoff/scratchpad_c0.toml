# -----------------------------------------------------------------------------
# scratchpad_c0.toml : sign-off configuration of the C0 scratchpad
# -----------------------------------------------------------------------------
include = "signoff/scratchpad_c0.limits.toml"
design  = "designs/scratchpad_c0.json"

# The timing audit of the functional mode at SS walks all 2,984 ports one at a time; in the whole run of commit
# 4468361, beside the top's run and other jobs, it had not finished after the 60 minutes that the default allows.
patience = 2

[files]
synth = "build/c0/scratchpad/synth.v"
def   = "build/c0/scratchpad/final.def"
gds   = "build/c0/scratchpad/final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/c0/scratchpad/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/c0/scratchpad/shift.sdc"]

# ---------------------------------------------------------------- macros
[[macro]]
name  = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ---------------------------------------------------------------- structure
[[allow]]
what   = "unread_input"
names  = ["test_mode", "s_axis_tkeep"]
reason = "the reset bypass of test mode stands at the top, and ingress ignores tkeep because a packet's length comes from tuser"

# ---------------------------------------------------------------- port budgets
# The partition's own budgets: the streams carry the top's budgets plus 50 ps of top-level wire, and the ports
# between levels the split derived in the SDC.
[[timing.port]]
name      = "s_axis_*"
input_ns  = [0.0, 0.58]
output_ns = [0.0, 0.58]

[[timing.port]]
name      = "m_axis_*"
input_ns  = [0.0, 0.52]
output_ns = [0.0, 0.52]

[[timing.port]]
name      = "scan_in*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 5.0]

# Minimums of inputs launched by another level come from flat timing at FF (run hold_buffers).
[[timing.port]]
name      = "req_*"
input_ns  = [0.015, 0.47]

[[timing.port]]
name      = "pkt_release"
input_ns  = [0.015, 0.47]

[[timing.port]]
name      = "rst_n"
input_ns  = [0.015, 0.47]

[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.47]
output_ns = [0.0, 0.665]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# ---------------------------------------------------------------- unit bench
# B1's arbitration bench, since C0's RTL is B1's.
[[extra_bench]]
top      = "spad_b1_tb"
files    = ["tb/b1/spad_b1_tb.sv"]
defines  = ["REVISION_B1"]
plusargs = ["+levels=all"]
