# -----------------------------------------------------------------------------
# setup.tcl : lane cluster settings by stage
# -----------------------------------------------------------------------------

set partitions {}

# ---------------------------------------------------------------- threads
# Results repeat exactly only at a fixed thread count.
set threads 4

# ---------------------------------------------------------------- floorplan
# Two clusters and an 8 um channel span the top's 240 um, less 4 um at each die edge.
set utilization   0.56
set spare_share   0.02
set outline_width 112.0
set core_margin   0.54
set macro_gap     5.4
set macro_halo    2.7

# ---------------------------------------------------------------- power
set strap_layers  {M5 M6}
set supply_pin    M6

# ---------------------------------------------------------------- spare cells
set spare_pitch   30.0
set spare_dense   20.0
set spare_window  18.0

# ---------------------------------------------------------------- placement
set reserve_nets  {}
set reserve_pins  {}
set reserve_ps    400.0
set signal_layers M2-M6
set place_density 0.70
set scan_ports    {clk {{scan_in scan_out}}}

# ---------------------------------------------------------------- global route
set route_adjust  0.25

# ---------------------------------------------------------------- clock tree
set port_buffer        BUFx2_ASAP7_75t_R
set clock_layer        M5
set clock_buffers      {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set clock_root         BUFx12_ASAP7_75t_R
set clock_skew         25.0
set clock_cluster_size 20
set macro_clock_pins   {rclk wclk}
set macro_clock_buffer BUFx12_ASAP7_75t_R

# ---------------------------------------------------------------- timing repair
set setup_margin       10.0
set hold_margin        20.0

# ---------------------------------------------------------------- fill
set fill_cells         {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
