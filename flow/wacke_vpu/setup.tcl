# -----------------------------------------------------------------------------
# setup.tcl : top-level settings by stage
# -----------------------------------------------------------------------------

set partitions {lane_cluster scratchpad}

# ---------------------------------------------------------------- floorplan
# The scratchpad band spans the die and the clusters stand 2 x 2 around it, 4 um in from the die edges. The gap
# beside the band holds the buffers of the stream ports, which find no room within 2 um once the band's halo is
# taken. The top's own strip along the north edge holds the instruction buffers, 42 um high.
set die_width    240.0
set edge_gap     4.0
set strip_height 46.0
set channel      8.0
set core_margin  0.54
set macro_halo   1.0
set utilization  0.0
set spare_share  0.02

# ---------------------------------------------------------------- power
set strap_layers {M5 M6 M7}
set supply_pin   M7

# ---------------------------------------------------------------- spare cells
set spare_pitch  40.0
set spare_dense  20.0

# ---------------------------------------------------------------- placement
# Nets that the metal-only revision cuts in on, and the setup slack its spare gates need on every path through them.
set reserve_nets  {u_core.u_status_table.regroup_select}
set reserve_ps    400.0
set signal_layers M2-M7
set place_density 0.55

# The partitions carry chains 0 to 5 on their own ports; the top stitches its clk and pclk flops.
set scan_ports {clk {{scan_in[6] scan_out[6]}} pclk {{scan_in[7] scan_out[7]}}}

# ---------------------------------------------------------------- global route
set route_adjust 0.25
