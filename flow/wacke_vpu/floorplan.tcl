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

# ---------------------------------------------------------------- channels
# Every top wire that turns between the strip and the partitions does so in a channel, so the channels' tracks are the
# scarcest of the die. Global placement filled them with issue registers and their logic, and the wires from the strip
# to those cells overflowed the mouth of the channel between the northern clusters. A soft blockage over each channel
# keeps global placement out. The place stage removes it afterwards, so that clock feeds and repair buffers can still
# be legalized there.
set band_box [[$block findInst u_scratchpad] getBBox]
foreach {west east} {u_cluster0 u_cluster1 u_cluster2 u_cluster3} {
    set west_box [[$block findInst $west] getBBox]
    set east_box [[$block findInst $east] getBBox]
    create_blockage -soft -region [list [microns [$west_box xMax]] [microns [$west_box yMin]] \
        [microns [$east_box xMin]] [microns [$west_box yMax]]]
    if {[$west_box yMin] > [$band_box yMax]} {
        set y_low [$band_box yMax]
        set y_high [$west_box yMin]
    } else {
        set y_low [$west_box yMax]
        set y_high [$band_box yMin]
    }
    create_blockage -soft -region [list [microns [$band_box xMin]] [microns $y_low] [microns [$band_box xMax]] [microns $y_high]]
}

# ---------------------------------------------------------------- operation pins
# The issue logic's wires come down to each northern cluster's operation pins through the strip's lowest rows, and
# with the scheduler's entry tests of run lost_turn global placement filled those rows above the north-east cluster's pins
# so that the route left three gcell edges a track or two over there (x 141 to 146 um, y 243 to 247 um). A partial
# blockage at half density over the rows of the lowest 4.32 um above each pin field leaves them their tracks; the
# place stage removes it with the others.
foreach name {u_cluster0 u_cluster1} {
    set inst [$block findInst $name]
    set x_low  {}
    set x_high {}
    foreach iterm [$inst getITerms] {
        if {![string match {issue_op*} [[$iterm getMTerm] getName]]} continue
        set box [$iterm getBBox]
        if {$x_low eq "" || [$box xMin] < $x_low} { set x_low [$box xMin] }
        if {$x_high eq "" || [$box xMax] > $x_high} { set x_high [$box xMax] }
    }
    if {$x_low eq ""} { error "$name has no operation pins" }
    set y_low [microns [[$inst getBBox] yMax]]
    create_blockage -region [list [microns $x_low] $y_low [microns $x_high] [expr {$y_low + 4.32}]] -max_density 50
}

# ---------------------------------------------------------------- instruction buffers
# The four buffers stand in pairs at the two ends of the strip, at its north edge, with every pin edge toward the
# centre. A buffer cuts the strip's horizontal routing down to M6 over it and the rows below it, so none stands between
# the decoders, the issue crossbar and the clusters' operation pins. The outer buffer of a pair reaches past the inner
# one through a slot of rows.
set buffers [instance_of fakeram7_256x32]
set buffer_width  [microns [[[lindex $buffers 0] getMaster] getWidth]]
set buffer_height [microns [[[lindex $buffers 0] getMaster] getHeight]]
set buffer_y [on_rows [expr {$die_height - $core_margin - $buffer_height - $macro_halo}]]
set buffer_slot 6.0
set outer_x [expr {$core_margin + $macro_halo}]
set inner_x [expr {$outer_x + $buffer_width + $buffer_slot}]
set centre [expr {$die_width / 2}]
foreach buffer $buffers x [list $outer_x $inner_x [expr {$die_width - $inner_x - $buffer_width}] \
        [expr {$die_width - $outer_x - $buffer_width}]] orient {MY MY R0 R0} {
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
# A revision that keeps another's pins places them from its table first.
if {[info exists fixed_pins]} { source $fixed_pins }
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 0.096

# ---------------------------------------------------------------- spare regions
# The scheduler at the centre of the strip and the APB registers get denser spare sets. The APB pins stand at 156 to
# 164 um (release 1.0's table) and the APB logic east of them, at 155 to 214 um; on the sets of the coarse lattice there
# the B1 cone of the read data's bit 1 ran eight gates through sets 40 um apart and missed setup at SS by 53.9 ps
# (run lost_turn). The region reaches 96 um east of the centre to cover it.
set spare_regions [list [list [expr {$centre - 40}] [expr {$die_height - $strip_height}] [expr {$centre + 96}] [expr {$die_height - $core_margin}]]]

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
