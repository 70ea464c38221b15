# -----------------------------------------------------------------------------
# floorplan.tcl : top outline, partitions, buffers and pins
# -----------------------------------------------------------------------------

set block [ord::get_db_block]

proc instance_of {master_name} {
    set found [macros_of $master_name]
    if {![llength $found]} { error "no instance of $master_name" }
    return $found
}

# ---------------------------------------------------------------- outline
# From the south: two clusters, a channel, the band, a channel, two clusters and the top strip.
set cluster [[ord::get_db] findMaster lane_cluster]
set band    [[ord::get_db] findMaster scratchpad]
set cluster_width  [microns [$cluster getWidth]]
set cluster_height [microns [$cluster getHeight]]
set band_height    [microns [$band getHeight]]

# The partitions' outlines are set in their own flows and must follow the die: the band spans it, and two clusters
# and a channel span it.
set band_width [microns [$band getWidth]]
if {abs($band_width - ($die_width - 2 * $edge_gap)) > 0.001} {
    error "scratchpad outline is $band_width um wide, [expr {$die_width - 2 * $edge_gap}] um planned"
}
if {abs($cluster_width - ($die_width - 2 * $edge_gap - $channel) / 2) > 0.001} {
    error "lane_cluster outline is $cluster_width um wide, [expr {($die_width - 2 * $edge_gap - $channel) / 2}] um planned"
}

set south_y [on_rows $edge_gap]
set band_y  [on_rows [expr {$south_y + $cluster_height + $channel}]]
set north_y [on_rows [expr {$band_y + $band_height + $channel}]]
set die_height [on_rows [expr {$north_y + $cluster_height + $strip_height}]]
puts "outline: $die_width x $die_height um, aspect [format %.2f [expr {$die_height / $die_width}]]"
if {$die_height > 1.3 * $die_width} { error "die aspect [expr {$die_height / $die_width}] is over 1.3" }

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# ---------------------------------------------------------------- partitions
# Each cluster copy is turned so that its ports, drawn at the south-east corner, face the centre of the band.
set east_x [expr {$die_width - $edge_gap - $cluster_width}]
foreach {name x y orient} [list \
        u_cluster0 $edge_gap $north_y R0 \
        u_cluster1 $east_x   $north_y MY \
        u_cluster2 $edge_gap $south_y MX \
        u_cluster3 $east_x   $south_y R180 \
        u_scratchpad $edge_gap $band_y R0] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "no partition $name" }
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
}

# ---------------------------------------------------------------- instruction buffers
# The four buffers stand in the strip, two each side of the APB block at the centre of the north edge, with their
# pin edges facing the decoders between them.
set buffers [instance_of fakeram7_256x32]
set buffer_y [on_rows [expr {$die_height - $core_margin - 42.0 - 1.0}]]
set centre [expr {$die_width / 2}]
foreach buffer $buffers x [list 30.0 60.0 [expr {$die_width - 68.36}] [expr {$die_width - 38.36}]] orient {MY MY R0 R0} {
    place_macro -macro_name [$buffer getName] -location [list $x $buffer_y] -orientation $orient
    $buffer setPlacementStatus FIRM
}

# ---------------------------------------------------------------- pins
# Each stream port stands on the die edge level with the band's pin of the same name and on its layer, so that its
# wire and its port buffer run straight across the edge gap. The edge gap has too few vertical tracks for wires that
# would have to move along it.
set band [$block findInst u_scratchpad]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match {[sm]_axis_*} $name]} continue
    set iterm [$band findITerm $name]
    if {$iterm eq "NULL"} { error "the band has no pin $name" }
    lassign [$iterm getAvgXY] found x y
    set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    set edge_x [expr {[microns $x] < $die_width / 2 ? 0.0 : $die_width}]
    place_pin -pin_name $name -layer [[$shape getTechLayer] getName] -location [list $edge_x [microns $y]] \
        -force_to_die_boundary
}

set_io_pin_constraint -pin_names [port_names {apb_* clk pclk rst_n presetn scan_* test_mode}] \
    -region top:[expr {$centre - 40}]-[expr {$centre + 40}]
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 0.096

# ---------------------------------------------------------------- spare regions
# The scheduler and APB registers at the centre of the strip get denser spare sets.
set spare_regions [list [list [expr {$centre - 40}] [expr {$die_height - $strip_height}] [expr {$centre + 40}] [expr {$die_height - $core_margin}]]]

# ---------------------------------------------------------------- nets between partitions
# A net from one partition to another crosses one channel and is driven by a partition's output register. Placement
# repair would buffer it for its length and put the buffers in the channel, whose horizontal tracks are the scarcest
# of the die, so these nets are kept whole.
set kept 0
foreach net [$block getNets] {
    if {[llength [$net getBTerms]]} continue
    set ends 0
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] ni $partitions} { set ends 0; break }
        incr ends
    }
    if {$ends > 1} {
        $net setDoNotTouch 1
        incr kept
    }
}
puts "floorplan: $kept nets between partitions kept whole"

# ---------------------------------------------------------------- revision hooks
# The regroup select is one net that drives every consumer of the row choice, and the metal-only revision cuts in on
# it. Placement repair would otherwise buffer, clone or absorb it.
set_dont_touch [get_nets {u_core.u_status_table.regroup_select}]
