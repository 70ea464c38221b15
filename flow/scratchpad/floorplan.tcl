# -----------------------------------------------------------------------------
# floorplan.tcl : scratchpad outline, banks and pins
# -----------------------------------------------------------------------------

# ---------------------------------------------------------------- outline
# The band spans the die from west to east. Its height is set, and the netlist must fit it at the utilization.
lassign [level_area] cell_area macro_area
set core_area [expr {($cell_area * (1.0 + $spare_share) + $macro_area) / $utilization}]
set core_width [expr {$outline_width - 2 * $core_margin}]
set core_height [expr {$outline_height - 2 * $core_margin}]
set bank_height 42.0
set needed_height [on_rows [expr {max($core_area / $core_width, 2 * $bank_height + 10.0)}]]
puts "outline: $outline_width x $outline_height um, cells $cell_area um2, macros $macro_area um2,\
    core $core_height um high against $needed_height um needed"
if {$needed_height > $core_height + 0.001} {
    error "the scratchpad needs a core $needed_height um high, the outline gives $core_height um"
}

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $outline_width $outline_height] \
    -core_area [list $core_margin $core_margin [expr {$outline_width - $core_margin}] [expr {$outline_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# ---------------------------------------------------------------- banks
# Banks 0 to 7 stand west of the centre and 8 to 15 east of it, in two columns a side. A column holds two back-to-back
# pairs stacked at mid-height. In a pair the west macro is R0 and the east one MY, so both pin edges (M4, the macro's
# west side in R0) face a channel.
set banks [macros_of fakeram7_256x32]
if {[llength $banks] != 16} { error "expected 16 bank macros, found [llength $banks]" }
set bank_width 8.36
set pair_width [expr {2 * $bank_width + $pair_gap}]
set low_y [expr {$core_margin + [on_rows [expr {($core_height - 2 * $bank_height - $pair_gap) / 2}]]}]
set outer_west $bank_edge_gap
set inner_west [expr {$bank_edge_gap + $pair_width + $bank_column_gap}]
set inner_east [expr {$outline_width - $inner_west - $pair_width}]
set outer_east [expr {$outline_width - $outer_west - $pair_width}]

set index 0
foreach bank $banks {
    set side   [expr {$index / 8}]
    set column [expr {($index % 8) / 4}]
    set stack  [expr {($index % 4) / 2}]
    set half   [expr {$index % 2}]
    if {$side == 0} {
        set x [expr {$column == 0 ? $outer_west : $inner_west}]
    } else {
        set x [expr {$column == 0 ? $inner_east : $outer_east}]
    }
    set x [expr {$x + $half * ($bank_width + $pair_gap)}]
    set y [expr {$low_y + $stack * [on_rows [expr {$bank_height + $pair_gap}]]}]
    place_macro -macro_name [$bank getName] -location [list $x $y] -orientation [expr {$half ? "MY" : "R0"}]
    $bank setPlacementStatus FIRM
    incr index
}

# ---------------------------------------------------------------- pins
# Ingress enters on the west edge and egress leaves on the east, both spread over the band's height. Each lane pin
# stands on the north or south edge straight across the channel from the cluster pin that it joins, and the ports to
# the top strip lie beside them on the north edge.
set centre [expr {$outline_width / 2}]
set_io_pin_constraint -pin_names [port_names {s_axis_*}] -region left:*
set_io_pin_constraint -pin_names [port_names {m_axis_*}] -region right:*
source flow/lane_pins.tcl
place_lane_pins scratchpad $cluster_width
set_io_pin_constraint -pin_names [port_names {st_done*}] -region top:[expr {$centre - 40}]-[expr {$centre + 40}]
# The clock and the scan enable are fed by large buffers of the top beside their pins, so they stand clear of the
# mouth of the channel between the northern clusters, whose vertical tracks the wires to the strip fill.
set_io_pin_constraint -pin_names [port_names {clk}] -region top:[expr {$centre - 24}]-[expr {$centre - 20}]
set_io_pin_constraint -pin_names [port_names {scan_en}] -region top:[expr {$centre + 20}]-[expr {$centre + 24}]
set_io_pin_constraint -pin_names [port_names {rst_n scan_in* scan_out* test_mode pkt_* late_slot*}] \
    -region top:[expr {$centre - 60}]-[expr {$centre + 60}]
# A revision that keeps another's pins places them from its table first.
if {[info exists fixed_pins]} { source $fixed_pins }
place_pins -hor_layers {M4 M6} -ver_layers {M3 M5} -min_distance 0.096

# ---------------------------------------------------------------- spare regions
# The arbitration control at the centre of the band gets denser spare sets for the revision's arbitration change.
set spare_regions [list [list [expr {$centre - 36}] $core_margin [expr {$centre + 36}] [expr {$outline_height - $core_margin}]]]

# ---------------------------------------------------------------- revision hooks
# The ingress grant is one net from the ingress_ready register that every consumer takes, and the metal-only revision
# cuts in on it. Placement repair would otherwise buffer, clone or absorb it.
set_dont_touch [get_nets ingress_win]
