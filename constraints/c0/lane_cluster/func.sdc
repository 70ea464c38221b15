# -----------------------------------------------------------------------------
# func.sdc : lane cluster partition, functional mode, revision C0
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

# The register macros have a typical view only, so they carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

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

# Ports between levels run register to register. Of the 965 ps left after uncertainty, the driving partition takes
# 300 ps from its clock to its pin, the top's wire and repeaters 170 ps, and the receiving partition 495 ps to its
# register. An output therefore carries 965 - 300 = 665 ps and an input 300 + 170 = 470 ps.
set level_in [get_ports {rst_n cluster_id[*] issue_op[*] resp_valid[*] resp_data[*] resp_tag[*]}]
set_input_delay {*}$core -max 470 $level_in
set_input_delay {*}$core -min 0 [get_ports {cluster_id[*]}]

# An input that another level launches from a register changes no earlier than that register's clock-to-output and
# the shortest channel wire after it, at FF, less the spread of the levels' clock arrivals. Timed flat at FF from this
# partition's mean register arrival (record hold_buffers), the scratchpad's responses arrive 23 ps later at the
# earliest and the top's issue operations 14 ps later. Each minimum stays 3 to 4 ps below its figure.
set_input_delay {*}$core -min 20 [get_ports {resp_valid[*] resp_data[*] resp_tag[*]}]
set_input_delay {*}$core -min 10 [get_ports {rst_n issue_op[*]}]

set level_out [get_ports {req_valid[*] req_bits[*] ctl_valid[*] ctl_taken[*] ctl_target[*] ctl_slot[*] st_issued[*] hold_busy[*]}]
set_output_delay {*}$core -max 665 $level_out
set_output_delay {*}$core -min 0 $level_out

# ---------------------------------------------------------------- scan
# The chain ends carry the level budgets, so that their hold checks stand.
set_input_delay {*}$core -max 470 [get_ports {scan_in}]
set_input_delay {*}$core -min 0 [get_ports {scan_in}]
set_output_delay {*}$core -max 665 [get_ports {scan_out}]
set_output_delay {*}$core -min 0 [get_ports {scan_out}]

# With scan_en held low the chain ends have no function, which the functional equivalence proof shows, so their
# setup paths are timed in shift mode alone.
set_false_path -setup -from [get_ports {scan_in}]
set_false_path -setup -to [get_ports {scan_out}]
