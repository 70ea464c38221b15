# -----------------------------------------------------------------------------
# scratchpad_b1.toml : sign-off configuration of the B1 scratchpad
# -----------------------------------------------------------------------------
# The nets that the patch changed come from the layout build, as the exceptions of [frozen].
include = ["signoff/scratchpad.limits.toml", "$b1/scratchpad/frozen.toml"]
design  = "designs/scratchpad_b1.json"

# As A0's: the timing audit of the functional mode at SS walks all 2,984 ports one at a time.
patience = 2

# B1 and A0 stand in these folders; a trial elsewhere sets them with -D.
[vars]
b1 = "build/b1"
a0 = "build"

[files]
synth = "$b1/scratchpad/synth.v"
def   = "$b1/scratchpad/final.def"
gds   = "$b1/scratchpad/final.gds"

# ---------------------------------------------------------------- metal-only revision
[frozen]
start  = "$a0/scratchpad/final.def"
keep   = ["placement", "base_layers", "pins", "outline"]
layers = ["M1"]
reason = "B1 is a metal-only revision of A0: it may change V1 and the layers above it, and reaches spare cells that A0 placed"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/scratchpad/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/scratchpad/shift.sdc"]

# ---------------------------------------------------------------- macros
[[macro]]
name  = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

# ---------------------------------------------------------------- benches
# The row and load outcomes at one bank under B1's arbitration rule, which the top's ports do not show: a handler never
# reads a row before its packet is dispatched, so the top's bench cannot tell which of a row and a lane took a bank.
[[extra_bench]]
top      = "spad_b1_tb"
files    = ["tb/b1/spad_b1_tb.sv"]
defines  = ["REVISION_B1"]
# The bench runs its three skid levels in one run and reads no plusarg; the one given names that run.
plusargs = ["+levels=all"]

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

[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.791]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# As A0's: minimums of inputs launched by another level come from flat timing at FF (run hold_buffers).
[[timing.port]]
name      = "req_*"
input_ns  = [0.015, 0.55]

[[timing.port]]
name      = "pkt_release"
input_ns  = [0.015, 0.55]

[[timing.port]]
name      = "rst_n"
input_ns  = [0.015, 0.55]
