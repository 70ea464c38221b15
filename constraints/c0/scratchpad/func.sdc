# -----------------------------------------------------------------------------
# func.sdc : scratchpad partition, functional mode, revision C0
# -----------------------------------------------------------------------------

# ---------------------------------------------------------------- clock
create_clock -name clk -period 1000 [get_ports clk]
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
# Scan shift is timed in its own mode, so the scan muxes and the reset bypass are held in their functional position here.
set_case_analysis 0 [get_ports scan_en]
# Functional mode keeps the synchronized reset.
set_case_analysis 0 [get_ports test_mode]

# ---------------------------------------------------------------- drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ---------------------------------------------------------------- budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Ingress and egress pass straight through the top, whose port buffer and edge wire take 50 ps.
# The stream budgets are the top's 530 ps and 470 ps plus that share.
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

# Ports between levels run register to register. Of the 965 ps left after uncertainty, the driving partition takes
# 300 ps from its clock to its pin, the top's wire and repeaters 170 ps, and the receiving partition 495 ps to its
# register. An output therefore carries 965 - 300 = 665 ps and an input 300 + 170 = 470 ps.
set level_in [get_ports {rst_n req_valid[*] req_bits[*] pkt_release}]
set_input_delay {*}$core -max 470 $level_in

# An input that another level launches from a register changes no earlier than that register's clock-to-output and
# the shortest channel wire after it, at FF, less the spread of the levels' clock arrivals. Timed flat at FF from this
# partition's mean register arrival (record hold_buffers), the clusters' requests arrive 20 ps later at the earliest
# and the top's release and reset 93 ps later. The minimum stays 5 ps below the smaller figure.
set_input_delay {*}$core -min 15 [get_ports {rst_n req_valid[*] req_bits[*] pkt_release}]

set level_out [get_ports {resp_valid[*] resp_data[*] resp_tag[*] late_slot[*] st_done[*] st_done_regset[*] pkt_new pkt_info[*] pkt_drop pkt_sent}]
set_output_delay {*}$core -max 665 $level_out
set_output_delay {*}$core -min 0 $level_out

# ---------------------------------------------------------------- scan
# The chain ends carry the level budgets, so that their hold checks stand.
set_input_delay {*}$core -max 470 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 665 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# With scan_en held low the chain ends have no function, which the functional equivalence proof shows, so their
# setup paths are timed in shift mode alone.
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]
