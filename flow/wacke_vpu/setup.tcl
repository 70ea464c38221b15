# -----------------------------------------------------------------------------
# setup.tcl : top-level settings by stage
# -----------------------------------------------------------------------------

set partitions {lane_cluster scratchpad}

# ---------------------------------------------------------------- threads
# Results repeat exactly only at a fixed thread count.
set threads 8

# ---------------------------------------------------------------- floorplan
# The scratchpad band spans the die and the clusters stand 2 x 2 around it, 8 um in from the die edges. The partitions
# leave the top M7 alone, which runs north and south, so the gaps at the die edges carry every top wire that runs
# along the band and the clusters, beside the buffers of the stream ports. Gaps of 4 um overflowed at global route.
# The top's own strip along the north edge holds the instruction buffers, 42 um high, and the top's logic, for which
# a strip of 46 um was too small. The die is locked at 248 x 293.49 um, so the strip gives up what the band gains.
set die_width    248.0
set edge_gap     8.0

# The ports that the floorplan leaves to the pin placer stand where release 1.0 put them, so that the chip keeps
# its pins whatever the placer would choose for a changed netlist.
set fixed_pins flow/wacke_vpu/a0_pins.tcl
set strip_height 52.11
set channel      8.0
set core_margin  0.54
set macro_halo   1.0
set utilization  0.0
set spare_share  0.02

# ---------------------------------------------------------------- power
# M7 straps in VSS and VDD pairs, each pair centred on a partition's middle line or a whole pitch from one.
set strap_layers {M5 M6 M7}
set supply_pin   M7
set m7_width     0.544
set m7_spacing   0.192
set m7_pitch     10.0

# ---------------------------------------------------------------- spare cells
set spare_pitch  40.0
set spare_dense  20.0
set spare_window 18.0

# ---------------------------------------------------------------- placement
# Nets that the metal-only revision cuts in on, and the setup slack its spare gates need on every path through them.
set reserve_nets  {u_core.u_status_table.regroup_select}
# The scheduler gate will stand in front of the regroup_select register, so the paths into it keep the reserve too.
set reserve_pins  {u_core.u_status_table.regroup_select$_DFF_P_/D}
set reserve_ps    400.0
set signal_layers M2-M7

# The strip's own logic fills about half of its free rows. At a target density of 0.55 global placement spread it
# evenly over the strip, so the issue logic stood well to the side of the cluster pins that it drives and its wires
# overflowed the strip's lowest rows. The higher target lets that logic gather above its pins.
set place_density 0.62

# The partitions carry chains 0 to 5 on their own ports; the top stitches its clk and pclk flops.
set scan_ports {clk {{scan_in[6] scan_out[6]}} pclk {{scan_in[7] scan_out[7]}}}

# ---------------------------------------------------------------- global route
# The stage stops when more gcell edges than route_overflow_limit are left congested, after the route and again after
# its repair.
# At 0.25 the route left one to three gcell edges a track over, in the strip's lowest rows above the north-east
# cluster's operation pins and at the band's north edge, from builds that differed only in the partitions' views;
# the detailed route has closed up to 123 such edges with no violation. At 0.2 the route leaves none.
set route_adjust         0.2
set route_overflow_limit 0

# ---------------------------------------------------------------- clock tree
set port_buffer        BUFx2_ASAP7_75t_R
set clock_layer        M5
set clock_buffers      {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set clock_root         BUFx12_ASAP7_75t_R
set clock_skew         25.0
set clock_cluster_size 20
set macro_clock_pins   {clk}
set macro_clock_buffer BUFx12_ASAP7_75t_R

# Each partition's clock pin has a buffer of its own, fed from the port over wires of at most clock_wire_reach um. The
# partitions' registers and the top's meet to within half the delay of one root_delay_cell, whose first estimate is
# delay_step.
set partition_feed_cell BUFx12_ASAP7_75t_R
set root_delay_cell     BUFx4_ASAP7_75t_R
set delay_step          30.0
set clock_wire_reach    80.0

# ---------------------------------------------------------------- timing repair
set setup_margin       10.0
set hold_margin        20.0

# ---------------------------------------------------------------- fill
set fill_cells         {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
