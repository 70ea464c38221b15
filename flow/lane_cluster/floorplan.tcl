# -----------------------------------------------------------------------------
# floorplan.tcl : lane cluster outline, register macros and pins
# -----------------------------------------------------------------------------

# The cluster is drawn as u_cluster0 sees it: the band to the south, the other cluster to the east, and the inner
# corner at the south-east. The top mirrors the other three copies.

# ---------------------------------------------------------------- outline
lassign [level_area] cell_area macro_area
set core_area [expr {($cell_area * (1.0 + $spare_share) + $macro_area) / $utilization}]
set core_width [expr {$outline_width - 2 * $core_margin}]
set macro_height 28.0
set core_height [on_rows [expr {max($core_area / $core_width, $macro_height + 10.0)}]]
set outline_height [expr {$core_height + 2 * $core_margin}]
puts "outline: $outline_width x $outline_height um, cells $cell_area um2, macros $macro_area um2"

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $outline_width $outline_height] \
    -core_area [list $core_margin $core_margin [expr {$outline_width - $core_margin}] [expr {$outline_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# ---------------------------------------------------------------- register macros
# The four macros stand in a row at the outer (north-west) corner, each mirrored so that its pin edge faces east,
# toward the lanes. Pair 0's macros come first. The gaps between them carry the pin escapes and hold no cells,
# because rows that short get no taps: the macro halo is half the gap, so the rows there are cut away.
set macros [macros_of fakeregfile_64x64]
if {[llength $macros] != 4} { error "expected 4 register macros, found [llength $macros]" }
set macro_width 8.36
set top_y [expr {$core_margin + $core_height - [on_rows $macro_height]}]
set x $core_margin
foreach macro $macros {
    place_macro -macro_name [$macro getName] -location [list $x $top_y] -orientation MY
    $macro setPlacementStatus FIRM
    set x [expr {$x + $macro_width + $macro_gap}]
}

# ---------------------------------------------------------------- pins
# Memory requests and responses leave on the band-facing (south) edge at the inner corner, straight across the channel
# from the band's pins, and decoded operations and outcomes stand on the outer (north) edge near that corner. Clock,
# reset and scan come in on the inner (east) edge.
source flow/lane_pins.tcl
place_lane_pins lane_cluster $outline_width
set inner_side [port_names {cluster_id* clk rst_n scan_* test_mode}]
set_io_pin_constraint -pin_names $inner_side -region right:*
place_pins -hor_layers {M4} -ver_layers {M5} -min_distance 0.096

set spare_regions {}
