# -----------------------------------------------------------------------------
# shift.sdc : Wacke-VPU top level, scan shift mode
# -----------------------------------------------------------------------------

# ---------------------------------------------------------------- clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ---------------------------------------------------------------- derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The instruction buffers have a typical view only, so they carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# ---------------------------------------------------------------- test mode
# Shift: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Test mode takes both resets from their pins, so that the tester controls them.
set_case_analysis 1 [get_ports test_mode]

# ---------------------------------------------------------------- drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ---------------------------------------------------------------- ingress stream
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

set ingress_in [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tuser[*] s_axis_tvalid}]
set_input_delay {*}$core -max 530 $ingress_in
set_input_delay {*}$core -min 0 $ingress_in
set_output_delay {*}$core -max 530 [get_ports s_axis_tready]
set_output_delay {*}$core -min 0 [get_ports s_axis_tready]

# ---------------------------------------------------------------- egress stream
set egress_out [get_ports {m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tuser[*] m_axis_tvalid}]
set_output_delay {*}$core -max 470 $egress_out
set_output_delay {*}$core -min 0 $egress_out
set_input_delay {*}$core -max 470 [get_ports m_axis_tready]
set_input_delay {*}$core -min 0 [get_ports m_axis_tready]

# ---------------------------------------------------------------- APB
set bus [at_mean_arrival pclk]

set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$bus -max 5000 $apb_in
set_input_delay {*}$bus -min 0 $apb_in
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$bus -max 5000 $apb_out
set_output_delay {*}$bus -min 0 $apb_out

# ---------------------------------------------------------------- scan
set_input_delay {*}$core -max 5000 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 5000 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# ---------------------------------------------------------------- resets
# rst_n is asserted asynchronously and released through a three-stage synchronizer on clk. Its path is bounded by one
# clk period so that the release reaches the synchronizer within a cycle, and it has no hold check.
set_max_delay -ignore_clock_latency 10000 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# presetn does the same for the APB domain, bounded by one pclk period.
set_max_delay -ignore_clock_latency 10000 -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# ---------------------------------------------------------------- clock crossings
# The APB handshake crosses between clk and pclk through toggle synchronizers, with the address and data held stable
# while the toggles cross. Each crossing path is bounded by one period of its destination clock, and has no hold check
# because the two clocks have no fixed phase.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
