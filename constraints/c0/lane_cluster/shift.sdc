# -----------------------------------------------------------------------------
# shift.sdc : lane cluster partition, scan shift mode, revision C0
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

# The register macros have a typical view only, so they carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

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
set level_in [get_ports {rst_n cluster_id[*] issue_op[*] resp_valid[*] resp_data[*] resp_tag[*]}]
set_input_delay {*}$core -max 550 $level_in
set_input_delay {*}$core -min 0 [get_ports {cluster_id[*]}]
set_input_delay {*}$core -min 20 [get_ports {resp_valid[*] resp_data[*] resp_tag[*]}]
set_input_delay {*}$core -min 10 [get_ports {rst_n issue_op[*]}]

set level_out [get_ports {req_valid[*] req_bits[*] ctl_valid[*] ctl_taken[*] ctl_target[*] ctl_slot[*] st_issued[*] hold_busy[*]}]
set_output_delay {*}$core -max 791 $level_out
set_output_delay {*}$core -min 0 $level_out

set_input_delay {*}$core -max 5000 [get_ports scan_in]
set_input_delay {*}$core -min 0 [get_ports scan_in]
set_output_delay {*}$core -max 5000 [get_ports scan_out]
set_output_delay {*}$core -min 0 [get_ports scan_out]
