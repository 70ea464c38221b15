# -----------------------------------------------------------------------------
# scratchpad.impl.toml : implementation settings of the scratchpad, shared by
# revisions A0 and B1
# -----------------------------------------------------------------------------
# Both revisions' configurations include this file, so that their modes, macro, scan, structure and port budgets
# cannot drift apart. The order of the port entries matters: an entry after "*" can only tighten it, so the
# named entries stand first and "*" last.

# The timing audit of the functional mode at SS walks all 2,984 ports one at a time; in the whole run of commit
# 4468361, beside the top's run and other jobs, it had not finished after the 60 minutes that the default allows.
patience = 2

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
input_ns  = [0.015, 0.55]

[[timing.port]]
name      = "pkt_release"
input_ns  = [0.015, 0.55]

[[timing.port]]
name      = "rst_n"
input_ns  = [0.015, 0.55]

[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.791]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5
