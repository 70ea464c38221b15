# Wacke-VPU top level, revision C0 (1 GHz grade of revision B1's function): limits of the specification
kind = "block"
kit = "asap7"
cells = 22000                     # twice the top's own estimate of 11,000

[limits]
ir_drop_pct = 1.8                 # 3% per rail, shared with each partition's 1.2%

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw = { fakeram7_256x32 = 2.36 }     # 2 mW at 850 MHz, scaled with the clock

# core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0                   # 1 GHz grade at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0                  # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.035]

# APB clock, asynchronous to clk
[[timing.clock]]
name = "pclk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# ingress stream, west edge
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# egress stream, east edge
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# APB, north edge
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# clocks, resets and test ports
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# handled payload of the sustained workload, 16 lanes
[[goal]]
figure = "bench_handled_gbps"
min = 100

# the outline of revision A0, kept so that the chip takes either part
[[goal]]
figure = "die_area_um2"
max = 72786
