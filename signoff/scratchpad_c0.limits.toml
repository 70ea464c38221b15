# Wacke-VPU scratchpad partition, revision C0 (1 GHz grade of revision B1's function): limits of the specification
kind = "block"
kit = "asap7"
cells = 52000                     # twice the estimate of 26,000

[limits]
ir_drop_pct = 1.2                 # 3% per rail, shared with the top's 1.8%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram7_256x32 = 2.36 }     # 2 mW at 850 MHz, scaled with the clock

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
