# -----------------------------------------------------------------------------
# func.sdc : Wacke-VPU top level, functional mode, revision C0
# -----------------------------------------------------------------------------

# ---------------------------------------------------------------- clocks
create_clock -name clk -period 1000 [get_ports clk]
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
# Scan shift is timed in its own mode, so the scan muxes and the reset bypasses are held in their functional position here.
set_case_analysis 0 [get_ports scan_en]
# Functional mode keeps the synchronized resets.
set_case_analysis 0 [get_ports test_mode]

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
# The chain ends carry the budgets of their clocks' streams, so that their hold checks stand. Chains 0 to 6 shift
# on clk and chain 7 on pclk.
set core_chain_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_chain_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 530 $core_chain_in
set_input_delay {*}$core -min 0 $core_chain_in
set_output_delay {*}$core -max 470 $core_chain_out
set_output_delay {*}$core -min 0 $core_chain_out

set_input_delay {*}$bus -max 5000 [get_ports {scan_in[7]}]
set_input_delay {*}$bus -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$bus -max 5000 [get_ports {scan_out[7]}]
set_output_delay {*}$bus -min 0 [get_ports {scan_out[7]}]

# With scan_en held low the chain ends have no function, which the functional equivalence proof shows, so their
# setup paths are timed in shift mode alone.
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]

# ---------------------------------------------------------------- resets
# rst_n is asserted asynchronously and released through a three-stage synchronizer on clk, so its path is bounded by
# one clk period and the release reaches the synchronizer within a cycle.
set_max_delay -ignore_clock_latency 1000 -from [get_ports rst_n]
# The assertion has no clock, so it has no hold check.
set_false_path -hold -from [get_ports rst_n]

# presetn does the same for the APB domain, bounded by one pclk period.
set_max_delay -ignore_clock_latency 10000 -from [get_ports presetn]
# The assertion has no clock, so it has no hold check.
set_false_path -hold -from [get_ports presetn]

# ---------------------------------------------------------------- APB handshake, pclk to clk
# The request and the reset-notice answer are levels that a three-stage synchronizer on clk takes in. The request
# fields stand still from before the request rises until its answer is seen, and are taken on clk only once the
# synchronized request is high. Every such path is bounded by one clk period, so that a field has settled before the
# request can leave the synchronizer, and has no hold check because the two clocks have no fixed phase.
set apb_request [get_cells {u_apb.u_slave.req$* u_apb.u_slave.notice_ack$*}]
set apb_request_sync [get_pins {u_apb.u_bridge.u_req_sync.stage1$*/D u_apb.u_bridge.u_notice_ack_sync.stage1$*/D}]
set apb_fields [get_cells {u_apb.u_slave.req_write$* u_apb.u_slave.req_addr* u_apb.u_slave.req_wdata*}]
set apb_fields_held [get_pins {u_apb.u_bridge.held_*/D}]

# Request levels into their synchronizers.
set_max_delay -ignore_clock_latency 1000 -from $apb_request -to $apb_request_sync
# No fixed phase between pclk and clk.
set_false_path -hold -from $apb_request -to $apb_request_sync
# Request fields into the held request, qualified by the synchronized request.
set_max_delay -ignore_clock_latency 1000 -from $apb_fields -to $apb_fields_held
# No fixed phase between pclk and clk.
set_false_path -hold -from $apb_fields -to $apb_fields_held

# ---------------------------------------------------------------- APB handshake, clk to pclk
# The acknowledge and the reset notice cross back the same way into synchronizers on pclk, and the response word
# and error flag stand still from before the acknowledge rises until the request falls. The bound is the same clk
# period, which leaves pclk its whole synchronizer delay as margin.
set apb_answer [get_cells {u_apb.u_bridge.ack$* u_apb.u_bridge.notice$*}]
set apb_answer_sync [get_pins {u_apb.u_slave.u_ack_sync.stage1$*/D u_apb.u_slave.u_notice_sync.stage1$*/D}]
set apb_response [get_cells {u_apb.u_bridge.resp_rdata* u_apb.u_bridge.resp_error$*}]
set apb_response_taken [get_pins {u_apb.u_slave.apb_prdata*/D u_apb.u_slave.apb_pslverr$*/D}]

# Acknowledge and notice levels into their synchronizers.
set_max_delay -ignore_clock_latency 1000 -from $apb_answer -to $apb_answer_sync
# No fixed phase between clk and pclk.
set_false_path -hold -from $apb_answer -to $apb_answer_sync
# Response word into the APB read data, qualified by the synchronized acknowledge.
set_max_delay -ignore_clock_latency 1000 -from $apb_response -to $apb_response_taken
# No fixed phase between clk and pclk.
set_false_path -hold -from $apb_response -to $apb_response_taken
