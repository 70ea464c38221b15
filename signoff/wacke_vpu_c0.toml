# -----------------------------------------------------------------------------
# wacke_vpu_c0.toml : sign-off configuration of the C0 top level
# -----------------------------------------------------------------------------
include = "signoff/wacke_vpu_c0.limits.toml"
design  = "designs/wacke_vpu_c0.json"

# C0's layout and the partitions' sign-off runs stand in these folders; a trial elsewhere sets them with -D.
[vars]
c0      = "build/c0"
reports = "build/signoff"

[files]
synth = "$c0/wacke_vpu/synth.v"
def   = "$c0/wacke_vpu/final.def"
gds   = "$c0/wacke_vpu/final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/c0/wacke_vpu/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/c0/wacke_vpu/shift.sdc"]

# ---------------------------------------------------------------- port budgets
# The chain ends are test ports, setup-timed in shift mode alone with the budget that the specification derives. In
# functional mode they keep the stream budgets of the clock they shift on, for their hold checks, and their setup
# paths are false. The streams and APB keep their functional budgets in shift mode.
[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.530]
output_ns = [0.0, 0.470]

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
lef  = "$c0/lane_cluster/lane_cluster.lef"
gds  = "$c0/lane_cluster/final.gds"
lib  = { slow = "$c0/lane_cluster/lane_cluster_slow.lib", typical = "$c0/lane_cluster/lane_cluster_typical.lib", fast = "$c0/lane_cluster/lane_cluster_fast.lib" }
report = "$reports/lane_cluster_c0/report.json"

[[macro]]
name = "scratchpad"
lef  = "$c0/scratchpad/scratchpad.lef"
gds  = "$c0/scratchpad/final.gds"
lib  = { slow = "$c0/scratchpad/scratchpad_slow.lib", typical = "$c0/scratchpad/scratchpad_typical.lib", fast = "$c0/scratchpad/scratchpad_fast.lib" }
report = "$reports/scratchpad_c0/report.json"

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
scheme = "other"
from   = ["scan_in*"]
modes  = ["func"]
reason = "chain ends, which have no function while scan_en is held low; their setup is timed in shift mode alone and their hold in both modes"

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
