# -----------------------------------------------------------------------------
# targets.tcl : floorplan, threshold and spare-cell targets of a level
# -----------------------------------------------------------------------------

set level    $::env(LEVEL)
set build    [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$level"}]
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "final"}]
set partitions {lane_cluster scratchpad}

set failures 0
proc verdict {failed} { expr {$failed ? "FAIL" : "PASS"} }
proc report {failed text} {
    incr ::failures [expr {$failed ? 1 : 0}]
    puts "targets: [verdict $failed] $text"
}

if {![file readable $build/$database.odb]} {
    puts "targets: FAIL missing file $build/$database.odb"
    exit 1
}
read_db $build/$database.odb

set block [ord::get_db_block]
proc microns {dbu} { expr {double($dbu) / [$::block getDbUnitsPerMicron]} }
proc box_of {box} { lmap edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { microns $edge } }
lassign [box_of [$block getDieArea]] die_x1 die_y1 die_x2 die_y2
lassign [box_of [$block getCoreArea]] core_x1 core_y1 core_x2 core_y2

# ---------------------------------------------------------------- cells
# Fill, taps and decaps are physical only and count as no cell.
set cells {}
set partition_boxes {}
set macro_boxes {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        if {[$master getName] in $partitions} { lappend partition_boxes [list [$inst getName] {*}[box_of [$inst getBBox]]] }
        lappend macro_boxes [list [$inst getName] {*}[box_of [$inst getBBox]]]
        continue
    }
    if {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP_PRE ENDCAP_POST ENDCAP}} continue
    if {[string match -nocase *DECAP* [$master getName]] || [string match TAPCELL* [$master getName]]} continue
    lappend cells $inst
}
if {![llength $cells]} {
    puts "targets: FAIL $level has no standard cell in $build/$database.odb"
    exit 1
}
proc area {inst} {
    set master [$inst getMaster]
    expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}
set cell_area [tcl::mathop::+ {*}[lmap inst $cells { area $inst }]]

# ---------------------------------------------------------------- threshold voltages
# ASAP7 names its super-low threshold cells with the suffix _SL. SLVT_LIMIT gives the largest share in percent.
set slvt_limit [expr {[info exists ::env(SLVT_LIMIT)] ? $::env(SLVT_LIMIT) : 25}]
if {![string is double -strict $slvt_limit]} {
    puts "targets: FAIL SLVT limit '$slvt_limit' is no number"
    exit 1
}
set slvt [llength [lmap inst $cells { if {![string match *_SL [[$inst getMaster] getName]]} continue; set inst }]]
set share [expr {100.0 * $slvt / [llength $cells]}]
report [expr {$share > $slvt_limit}] [format "SLVT share %s: %.1f%% (at most %s%%), %d of %d cells" $level $share \
    $slvt_limit $slvt [llength $cells]]

# ---------------------------------------------------------------- spare cells
# A set is every cell named spare_SET_INDEX, and its place is the mean of its cells' centres. The specification's
# share of about 2% of the cell area is held to 1.5 to 2.5%.
set spare_area 0.0
set sets [dict create]
foreach inst $cells {
    if {![regexp {^spare_(\d+)_\d+$} [$inst getName] -> set_index]} continue
    set spare_area [expr {$spare_area + [area $inst]}]
    lassign [box_of [$inst getBBox]] x1 y1 x2 y2
    dict lappend sets $set_index [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
}
set spare_share [expr {100.0 * $spare_area / $cell_area}]
report [expr {$spare_share < 1.5 || $spare_share > 2.5}] [format \
    "spare area %s: %.2f%% of %.0f um2 of cells (about 2%%, 1.5 to 2.5%%), %d sets, %.1f um2" \
    $level $spare_share $cell_area [dict size $sets] $spare_area]

# Every point of the core where a row stands is sampled on a 1 um grid. A point over a hardened partition is the
# partition's own to cover, and one over an SRAM or in a gap without rows holds no logic that a revision could change.
set row_spans [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    set key [expr {int(floor([microns [$box yMin]] / 0.27 + 0.5))}]
    dict lappend row_spans $key [list [microns [$box xMin]] [microns [$box xMax]] [microns [$box yMin]] [microns [$box yMax]]]
}
proc on_row {x y} {
    set key [expr {int(floor($y / 0.27))}]
    foreach k [list $key [expr {$key - 1}]] {
        if {![dict exists $::row_spans $k]} continue
        foreach span [dict get $::row_spans $k] {
            lassign $span x1 x2 y1 y2
            if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} { return 1 }
        }
    }
    return 0
}
set places {}
dict for {set_index centres} $sets {
    set x [expr {[tcl::mathop::+ {*}[lmap centre $centres { lindex $centre 0 }]] / [llength $centres]}]
    set y [expr {[tcl::mathop::+ {*}[lmap centre $centres { lindex $centre 1 }]] / [llength $centres]}]
    lappend places [list $x $y]
}
proc over_partition {x y} {
    foreach box $::macro_boxes {
        lassign $box name x1 y1 x2 y2
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} { return 1 }
    }
    return 0
}
if {![llength $places]} {
    report 1 "spare distance $level: no spare set found"
} else {
    set farthest -1.0
    set sampled 0
    for {set y [expr {$core_y1 + 0.5}]} {$y < $core_y2} {set y [expr {$y + 1.0}]} {
        for {set x [expr {$core_x1 + 0.5}]} {$x < $core_x2} {set x [expr {$x + 1.0}]} {
            if {[over_partition $x $y] || ![on_row $x $y]} continue
            incr sampled
            set nearest inf
            foreach place $places {
                set distance [expr {hypot($x - [lindex $place 0], $y - [lindex $place 1])}]
                if {$distance < $nearest} { set nearest $distance }
            }
            if {$nearest > $farthest} { set farthest $nearest; set worst [list $x $y] }
        }
    }
    report [expr {$farthest > 30.0}] [format "spare distance %s: %.1f um (at most 30) at (%.1f, %.1f), %d points, %d sets" \
        $level $farthest {*}$worst $sampled [llength $places]]
}

# ---------------------------------------------------------------- utilization
# The specification's utilization is the starting one, which scripts/targets_start.tcl holds. This is the figure after
# layout, for the record. At the top the partitions are left out of both the macros and the core.
set macro_area 0.0
set core_area [expr {($core_x2 - $core_x1) * ($core_y2 - $core_y1)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[[$inst getMaster] getName] in $partitions} {
        set core_area [expr {$core_area - [area $inst]}]
    } else {
        set macro_area [expr {$macro_area + [area $inst]}]
    }
}
puts [format "targets: utilization %s after layout: %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" $level \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]

# ---------------------------------------------------------------- outline and channels
if {$level eq "wacke_vpu"} {
    set width  [expr {$die_x2 - $die_x1}]
    set height [expr {$die_y2 - $die_y1}]
    set aspect [expr {max($width, $height) / min($width, $height)}]
    report [expr {$aspect > 1.3}] [format "aspect %s: %.3f (at most 1.3), die %.2f x %.2f um" $level $aspect $width $height]

    # Two partitions face each other across a channel when their spans overlap on one axis and no third partition
    # stands in the gap between them.
    if {[llength $partition_boxes] < 2} {
        report 1 "channels $level: [llength $partition_boxes] partitions placed"
    } else {
        set widest -1.0
        set channels 0
        foreach first $partition_boxes {
            foreach second $partition_boxes {
                lassign $first  name_a ax1 ay1 ax2 ay2
                lassign $second name_b bx1 by1 bx2 by2
                if {[string compare $name_a $name_b] >= 0} continue
                set overlap_x [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
                set overlap_y [expr {min($ay2, $by2) - max($ay1, $by1)}]
                if {$overlap_x > 0 && $overlap_y > 0} {
                    report 1 "channels $level: $name_a and $name_b overlap"
                    continue
                }
                if {$overlap_x > 0} {
                    set gap [expr {max($ay1, $by1) - min($ay2, $by2)}]
                    set between [list [expr {max($ax1, $bx1)}] [expr {min($ay2, $by2)}] \
                                      [expr {min($ax2, $bx2)}] [expr {max($ay1, $by1)}]]
                } elseif {$overlap_y > 0} {
                    set gap [expr {max($ax1, $bx1) - min($ax2, $bx2)}]
                    set between [list [expr {min($ax2, $bx2)}] [expr {max($ay1, $by1)}] \
                                      [expr {max($ax1, $bx1)}] [expr {min($ay2, $by2)}]]
                } else {
                    continue
                }
                lassign $between gx1 gy1 gx2 gy2
                set blocked 0
                foreach third $partition_boxes {
                    lassign $third name_c cx1 cy1 cx2 cy2
                    if {$name_c in [list $name_a $name_b]} continue
                    if {$cx1 < $gx2 && $cx2 > $gx1 && $cy1 < $gy2 && $cy2 > $gy1} { set blocked 1 }
                }
                if {$blocked} continue
                incr channels
                puts [format "targets:   channel %-12s %-12s %6.3f um" $name_a $name_b $gap]
                if {$gap > $widest} { set widest $gap; set pair "$name_a and $name_b" }
            }
        }
        if {!$channels} {
            report 1 "channels $level: no two partitions face each other"
        } else {
            report [expr {$widest > 10.0}] [format "channels %s: widest %.3f um (at most 10), %d channels, %s" $level \
                $widest $channels $pair]
        }
    }
}

# ---------------------------------------------------------------- port edges
# Each interface and the edge that its pins stand on. A partition's edges are those of its own frame, with the lane
# cluster drawn as the north-west copy sees it.
set edges [dict create \
    wacke_vpu {
        ingress  west        {s_axis_*}
        egress   east        {m_axis_*}
        apb      north       {apb_*}
        clocks   north       {clk rst_n pclk presetn}
        test     north       {scan_en test_mode scan_in* scan_out*}
    } \
    scratchpad {
        ingress  west        {s_axis_*}
        egress   east        {m_axis_*}
        lanes    {north south} {req_* resp_* st_done*}
        control  north       {clk rst_n scan_en test_mode scan_in* scan_out* pkt_* late_slot*}
    } \
    lane_cluster {
        memory   south       {req_* resp_*}
        issue    north       {issue_op* ctl_* st_issued* hold_busy*}
        control  east        {clk rst_n scan_en test_mode scan_in* scan_out* cluster_id*}
    }]

# Edge that a pin box touches, or none.
proc edge_of {x1 y1 x2 y2} {
    set touching {}
    if {abs($x1 - $::die_x1) < 0.001} { lappend touching west }
    if {abs($x2 - $::die_x2) < 0.001} { lappend touching east }
    if {abs($y1 - $::die_y1) < 0.001} { lappend touching south }
    if {abs($y2 - $::die_y2) < 0.001} { lappend touching north }
    return $touching
}

set matched {}
foreach {interface allowed patterns} [dict get $edges $level] {
    set count 0
    set wrong {}
    set found {}
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        set hit 0
        foreach pattern $patterns { if {[string match $pattern $name]} { set hit 1 } }
        if {!$hit} continue
        lappend matched $name
        incr count
        set pin_edges {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] { lappend pin_edges {*}[edge_of {*}[box_of $box]] }
        }
        set pin_edges [lsort -unique $pin_edges]
        if {![llength $pin_edges]} { lappend wrong "$name on no edge"; continue }
        foreach edge $pin_edges {
            if {$edge ni $allowed} { lappend wrong "$name on the $edge edge" }
            lappend found $edge
        }
    }
    if {!$count} {
        report 1 "port edges $level $interface: no pin matches $patterns"
        continue
    }
    report [llength $wrong] [format "port edges %s %s: %d pins on %s (%s)%s" $level $interface $count \
        [expr {[llength $found] ? [join [lsort -unique $found] " and "] : "no edge"}] [join $allowed " or "] \
        [expr {[llength $wrong] ? ", [llength $wrong] misplaced: [lrange $wrong 0 4]" : ""}]]
}

set stray {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $matched} { lappend stray [$bterm getName] }
}
report [llength $stray] "port edges $level: [llength $stray] pins of no listed interface [lrange $stray 0 4]"

puts "targets: $level $database [verdict $failures]"
exit [expr {$failures ? 1 : 0}]
