# -----------------------------------------------------------------------------
# setup.tcl : scratchpad settings by stage
# -----------------------------------------------------------------------------

set partitions {}

# ---------------------------------------------------------------- threads
# Results repeat exactly only at a fixed thread count.
set threads 8

# ---------------------------------------------------------------- floorplan
# The stream pins stand where release 1.0 put them, so that the top's stream ports, which face them, keep their
# places whatever the pin placer would choose for a changed netlist.
set fixed_pins flow/scratchpad/a0_pins.tcl

set utilization   0.48
set spare_share   0.02
set core_margin   0.54
set macro_halo    1.0

# The die is locked, so the band's height is set rather than derived from the netlist. 138.78 um puts the core on
# 510 rows, the fewest at which the cells, the placed spare sets and the banks stay within 48%.
set outline_width  232.0
set outline_height 138.78

# The lane pins face the clusters' own, so the band needs the cluster's outline width.
set cluster_width 112.0

# Outer bank pairs stand this far in from the west and east edges, leaving the ingress and egress registers a strip
# of their own. The gap between the two columns of one side is 14.5 um, so that its rows get taps.
set bank_edge_gap   24.0
set bank_column_gap 14.5

# Macros that stand back to back or stacked keep this gap, since their facing obstructions and supply pins need
# spacing on M1 to M4.
set pair_gap        1.08

# ---------------------------------------------------------------- power
set strap_layers   {M5 M6}
set supply_pin     M6

# ---------------------------------------------------------------- spare cells
set spare_pitch    40.0
set spare_dense    20.0
set spare_window   18.0

# The sets by the arbitration control hold one group of LVT gates for the revision's arbitration cone, which reduces
# 16 queue heads in two levels of NAND4 and gates the result with the skid count and ingress_ready in one AOI21. The
# x2 inverters drive the wires across the band between the two NAND4 levels.
set spare_region_gates {NAND4xp75_ASAP7_75t_L NAND4xp75_ASAP7_75t_L INVx2_ASAP7_75t_L INVx2_ASAP7_75t_L
                        AOI21x1_ASAP7_75t_L NAND2x1_ASAP7_75t_L}

# ---------------------------------------------------------------- placement
# Nets that the metal-only revision cuts in on, and the setup slack its spare gates need on every path through them.
# The arbitration cone takes about 435 ps at SS in the LVT group, so 480 ps leaves it a margin.
set reserve_nets  {ingress_win}
set reserve_pins  {}
set reserve_ps    480.0
set signal_layers  M2-M6
set place_density  0.60

# Two chains on clk, one per pair of scan ports.
set scan_ports {clk {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]}}}

# ---------------------------------------------------------------- global route
set route_adjust   0.25

# ---------------------------------------------------------------- clock tree
set port_buffer        BUFx2_ASAP7_75t_R
set clock_layer        M5
set clock_buffers      {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set clock_root         BUFx12_ASAP7_75t_R
set clock_skew         25.0
set clock_cluster_size 20
set macro_clock_pins   {clk}
set macro_clock_buffer BUFx12_ASAP7_75t_R

# ---------------------------------------------------------------- timing repair
set setup_margin       10.0
set hold_margin        20.0

# ---------------------------------------------------------------- fill
set fill_cells         {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
