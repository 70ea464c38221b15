# -----------------------------------------------------------------------------
# shift.sdc : scratchpad partition, scan shift mode, revision C0
# -----------------------------------------------------------------------------

# ---------------------------------------------------------------- clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ---------------------------------------------------------------- derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The bank macros have a typical view only, so they carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# ---------------------------------------------------------------- test mode
# Shift: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Test mode takes the reset from the pin, so that the tester controls it.
set_case_analysis 1 [get_ports test_mode]

# ---------------------------------------------------------------- drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ---------------------------------------------------------------- budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Functional ports keep their functional budgets, and the chain ends take half the shift period.
set ingress_in [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tuser[*] s_axis_tvalid}]
set_input_delay {*}$core -max 580 $ingress_in
set_input_delay {*}$core -min 0 $ingress_in
set_output_delay {*}$core -max 580 [get_ports s_axis_tready]
set_output_delay {*}$core -min 0 [get_ports s_axis_tready]

set egress_out [get_ports {m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tuser[*] m_axis_tvalid}]
set_output_delay {*}$core -max 520 $egress_out
set_output_delay {*}$core -min 0 $egress_out
set_input_delay {*}$core -max 520 [get_ports m_axis_tready]
set_input_delay {*}$core -min 0 [get_ports m_axis_tready]

set level_in [get_ports {rst_n req_valid[*] req_bits[*] pkt_release}]
set_input_delay {*}$core -max 550 $level_in
set_input_delay {*}$core -min 15 $level_in

set level_out [get_ports {resp_valid[*] resp_data[*] resp_tag[*] late_slot[*] st_done[*] st_done_regset[*] pkt_new pkt_info[*] pkt_drop pkt_sent}]
set_output_delay {*}$core -max 791 $level_out
set_output_delay {*}$core -min 0 $level_out

set_input_delay {*}$core -max 5000 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 5000 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
