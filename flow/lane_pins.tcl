# -----------------------------------------------------------------------------
# lane_pins.tcl : lane pins straight across the band channels
# -----------------------------------------------------------------------------

# Sourced by a partition's floorplan before place_pins. The top turns the clusters R0 and MY above the band and MX and
# R180 below it, and leaves its wires M7 alone over the partitions, so a lane wire can only turn in the 8 um channel.
# Each cluster therefore puts its lane pins at its inner corner in a fixed order, and the band puts each of its lane
# pins straight across the channel from the cluster pin that it joins: at the cluster's own x for the clusters on the
# west side, and mirrored for those on the east side. The cluster's decoded operations and outcomes stand on its
# outer edge, near the inner corner, where the top's M7 wires from the strip reach them without turning. The other
# ports are left to place_pins.

set lane_pin_layer      M5
set lane_pin_pitch      0.096
set lane_pin_size       {0.024 0.084}
set lane_pin_track      {0.012 0.048}
set operation_pin_pitch 0.192

# Lane pins of one cluster lane, in the order in which they stand from the inner corner outward.
proc lane_pin_names {lane} {
    set names {}
    foreach {bus width} [list req_valid 1 req_bits $::lane_req_width resp_valid 1 resp_data 32 resp_tag $::lane_tag_width] {
        for {set bit 0} {$bit < $width} {incr bit} { lappend names "$bus\[[expr {$width * $lane + $bit}]\]" }
    }
    return $names
}

# x of the i-th pin of a cluster at the given pitch from its inner corner, on its own M5 tracks, in um.
proc cluster_lane_x {width index {spacing ""}} {
    lassign $::lane_pin_track offset pitch
    if {$spacing eq ""} { set spacing $::lane_pin_pitch }
    set x [expr {$width - 0.3 - $spacing * $index}]
    expr {$offset + $pitch * round(($x - $offset) / $pitch)}
}

# Both levels read the widths of the request and the tag from the cluster's ports or the band's.
proc lane_widths {lanes} {
    set ::lane_req_width [expr {[llength [get_ports {req_bits[*]}]] / $lanes}]
    set ::lane_tag_width [expr {[llength [get_ports {resp_tag[*]}]] / $lanes}]
}

# ---------------------------------------------------------------- placement
# Places the pins of the lane_cluster or the scratchpad level, from the cluster's outline width in um.
proc place_lane_pins {level cluster_width} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set width  [microns [expr {[$die xMax] - [$die xMin]}]]
    set height [microns [expr {[$die yMax] - [$die yMin]}]]
    lassign $::lane_pin_track offset pitch
    set placed 0

    if {$level eq "lane_cluster"} {
        lane_widths 4
        set index 0
        for {set lane 0} {$lane < 4} {incr lane} {
            foreach name [lane_pin_names $lane] {
                place_pin -pin_name $name -layer $::lane_pin_layer -location [list [cluster_lane_x $cluster_width $index] 0.0] \
                    -pin_size $::lane_pin_size -force_to_die_boundary
                incr index
                incr placed
            }
        }
        set index 0
        foreach name [port_names {issue_op* ctl_* st_issued* hold_busy*}] {
            set x [cluster_lane_x $cluster_width $index $::operation_pin_pitch]
            place_pin -pin_name $name -layer $::lane_pin_layer -location [list $x $height] \
                -pin_size $::lane_pin_size -force_to_die_boundary
            incr index
            incr placed
        }
    } else {
        lane_widths 16
        for {set lane 0} {$lane < 16} {incr lane} {
            set cluster [expr {$lane / 4}]
            set index [expr {($lane % 4) * [llength [lane_pin_names 0]]}]
            set y [expr {$cluster < 2 ? $height : 0.0}]
            set cluster_names [lane_pin_names [expr {$lane % 4}]]
            foreach name [lane_pin_names $lane] cluster_name $cluster_names {
                set x [cluster_lane_x $cluster_width $index]
                if {$cluster % 2} { set x [expr {$width - $x}] }
                set x [expr {$offset + $pitch * round(($x - $offset) / $pitch)}]
                place_pin -pin_name $name -layer $::lane_pin_layer -location [list $x $y] \
                    -pin_size $::lane_pin_size -force_to_die_boundary
                incr index
                incr placed
            }
        }
    }
    puts "lane pins: $placed placed on $::lane_pin_layer"
}
