# -----------------------------------------------------------------------------
# wacke_vpu_b1.toml : sign-off configuration of the B1 top level
# -----------------------------------------------------------------------------
# The nets that the patch changed come from the layout build, as the exceptions of [frozen].
include = ["signoff/wacke_vpu.limits.toml", "$b1/wacke_vpu/frozen.toml"]
design  = "designs/wacke_vpu_b1.json"

# B1, A0 and the partitions' sign-off runs stand in these folders; a trial elsewhere sets them with -D.
[vars]
b1      = "build/b1"
a0      = "build"
reports = "build/signoff"

[files]
synth = "$b1/wacke_vpu/synth.v"
def   = "$b1/wacke_vpu/final.def"
gds   = "$b1/wacke_vpu/final.gds"

# ---------------------------------------------------------------- metal-only revision
[frozen]
start  = "$a0/wacke_vpu/final.def"
keep   = ["placement", "base_layers", "pins", "outline"]
layers = ["M1"]
reason = "B1 is a metal-only revision of A0: it may change V1 and the layers above it, and reaches spare cells that A0 placed"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/wacke_vpu/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/wacke_vpu/shift.sdc"]

# ---------------------------------------------------------------- port budgets
# The specification gives the chain ends no budget, and gives the streams and APB theirs in functional mode only. The
# chain ends are held to the ingress budget, and the functional ports keep their budgets in shift mode.
[[timing.port]]
name      = "scan_*"
modes     = ["func", "shift"]
input_ns  = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name      = "s_axis_*"
modes     = ["shift"]
input_ns  = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name      = "m_axis_*"
modes     = ["shift"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name      = "apb_*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# ---------------------------------------------------------------- macros
[[macro]]
name  = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "lane_cluster"
lef  = "$a0/lane_cluster/lane_cluster.lef"
gds  = "$a0/lane_cluster/final.gds"
lib  = { slow = "$a0/lane_cluster/lane_cluster_slow.lib", typical = "$a0/lane_cluster/lane_cluster_typical.lib", fast = "$a0/lane_cluster/lane_cluster_fast.lib" }

[[macro]]
name = "scratchpad"
lef  = "$b1/scratchpad/scratchpad.lef"
gds  = "$b1/scratchpad/final.gds"
lib  = { slow = "$b1/scratchpad/scratchpad_slow.lib", typical = "$b1/scratchpad/scratchpad_typical.lib", fast = "$b1/scratchpad/scratchpad_fast.lib" }
# The B1 scratchpad's own whole run, since A0's run under the same macro name is on another GDS.
report = "$reports/scratchpad_b1/report.json"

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

# ---------------------------------------------------------------- APB handshake
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.u_slave.req$*", "u_apb.u_slave.notice_ack$*"]
stages = 3
reason = "APB request and reset-notice answer, levels of a four-phase handshake from pclk into three-stage synchronizers on clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.u_bridge.ack$*", "u_apb.u_bridge.notice$*"]
stages = 3
reason = "acknowledge and core-reset notice, levels of a four-phase handshake from clk into three-stage synchronizers on pclk"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.u_slave.req_write$*", "u_apb.u_slave.req_addr*", "u_apb.u_slave.req_wdata*"]
reason = "request fields held still while the request is up, loaded on clk only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.u_bridge.resp_rdata*", "u_apb.u_bridge.resp_error$*"]
reason = "response held still while the acknowledge is up, taken on pclk only once the synchronized acknowledge is seen"
