# -----------------------------------------------------------------------------
# spares.tcl : spare cell sets for the metal-only revision
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]
set site  [dbu 0.054]
set row_height [dbu 0.27]

# ---------------------------------------------------------------- set contents
# Each set holds logic gates, an inverter, a buffer and one scan flop, with inputs tied low. The flop is on the clock
# and the scan enable from the start, and the stitch puts it on a chain.
set gates {NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R XOR2x1_ASAP7_75t_R
           INVx1_ASAP7_75t_R BUFx2_ASAP7_75t_R}
proc group_area {names} {
    set area 0.0
    foreach name $names {
        set master [[ord::get_db] findMaster $name]
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    return $area
}
set gate_area [group_area $gates]

# A level can name faster, wider gates for the sets in its spare regions, which take the place of one gate group
# there. A patch that crosses the region in a few levels of logic needs them, since six levels of x1 RVT gates do not
# fit the reserve.
if {![info exists spare_region_gates]} { set spare_region_gates {} }

# ---------------------------------------------------------------- places
# The sets stand at the centres of equal cells of at most the lattice pitch each way, so a 40 um pitch leaves no point
# more than 28 um from a set. The level's busiest control logic gets a second, finer lattice.
proc lattice {llx lly urx ury pitch} {
    set columns [expr {max(1, int(ceil(($urx - $llx) / $pitch)))}]
    set rows    [expr {max(1, int(ceil(($ury - $lly) / $pitch)))}]
    set step_x  [expr {($urx - $llx) / $columns}]
    set step_y  [expr {($ury - $lly) / $rows}]
    set points {}
    for {set j 0} {$j < $rows} {incr j} {
        for {set i 0} {$i < $columns} {incr i} {
            lappend points [list [expr {$llx + ($i + 0.5) * $step_x}] [expr {$lly + ($j + 0.5) * $step_y}]]
        }
    }
    return $points
}

set points [lattice [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]] $spare_pitch]
proc in_region {x y} {
    global spare_regions
    foreach region $spare_regions {
        lassign $region x1 y1 x2 y2
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} { return 1 }
    }
    return 0
}
foreach region $spare_regions {
    foreach point [lattice {*}$region $spare_dense] {
        set near 0
        foreach other $points {
            if {hypot([lindex $point 0] - [lindex $other 0], [lindex $point 1] - [lindex $other 1]) < $spare_dense / 2} { set near 1 }
        }
        if {!$near} { lappend points $point }
    }
}

# A hardened partition carries sets of its own, and its rows are not the level's, and an SRAM has no rows. A point over
# one moves to the nearest free place just beyond its edge, and points that meet there are merged.
set partition_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend partition_boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc over_partition {x y} {
    global partition_boxes
    foreach box $partition_boxes {
        lassign $box x1 y1 x2 y2
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} { return 1 }
    }
    return 0
}

if {[llength $partition_boxes]} {
    set clear [expr {$macro_halo + 1.0}]
    lassign [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]] core_x1 core_y1 core_x2 core_y2
    set moved {}
    foreach point $points {
        lassign $point x y
        if {[over_partition $x $y]} {
            set best {}
            foreach box $partition_boxes {
                lassign $box x1 y1 x2 y2
                if {$x < $x1 || $x > $x2 || $y < $y1 || $y > $y2} continue
                foreach candidate [list [list [expr {$x1 - $clear}] $y] [list [expr {$x2 + $clear}] $y] \
                                        [list $x [expr {$y1 - $clear}]] [list $x [expr {$y2 + $clear}]]] {
                    lassign $candidate cx cy
                    if {$cx < $core_x1 || $cx > $core_x2 || $cy < $core_y1 || $cy > $core_y2 || [over_partition $cx $cy]} continue
                    set distance [expr {hypot($cx - $x, $cy - $y)}]
                    if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance $cx $cy] }
                }
            }
            if {![llength $best]} continue
            set point [lrange $best 1 2]
        }
        set near 0
        foreach other $moved {
            if {hypot([lindex $point 0] - [lindex $other 0], [lindex $point 1] - [lindex $other 1]) < $spare_dense / 2} { set near 1 }
        }
        if {!$near} { lappend moved $point }
    }
    set points $moved
}

lassign [level_area] cell_area
set copies [expr {max(1, round($spare_share * $cell_area / ([llength $points] * $gate_area)))}]
set region_sets [llength [lmap point $points { if {![in_region {*}$point]} continue; set point }]]
puts "spares: [llength $points] sets of $copies gate groups and one scan flop"
if {[llength $spare_region_gates]} {
    puts [format "spares: %d sets in spare regions hold one group of %s (%.3f um2 against %.3f)" \
        $region_sets [join $spare_region_gates] [group_area $spare_region_gates] $gate_area]
}

# ---------------------------------------------------------------- occupied sites
# Rows are indexed from the core's bottom; each holds a list of taken intervals in dbu.
set taken [dict create]
proc take {row x1 x2} {
    global taken
    dict lappend taken $row [list $x1 $x2]
}
proc is_free {row x1 x2} {
    global taken
    if {![dict exists $taken $row]} { return 1 }
    foreach span [dict get $taken $row] {
        if {$x1 < [lindex $span 1] && $x2 > [lindex $span 0]} { return 0 }
    }
    return 1
}

set halo [dbu $macro_halo]
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    set extra [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
    set first [expr {int(floor(double([$box yMin] - $extra - [$core yMin]) / $row_height))}]
    set last  [expr {int(ceil(double([$box yMax] + $extra - [$core yMin]) / $row_height)) - 1}]
    for {set row $first} {$row <= $last} {incr row} {
        take $row [expr {[$box xMin] - $extra}] [expr {[$box xMax] + $extra}]
    }
}

# Macros cut the rows into segments; a row here is one line of sites across the core.
set rows {}
foreach row [$block getRows] { lappend rows [list [[$row getBBox] yMin] [$row getOrient]] }
set rows [lsort -unique -integer -index 0 $rows]

# ---------------------------------------------------------------- sets
set clock_net  [[$block findBTerm clk] getNet]
set enable_net [[$block findBTerm scan_en] getNet]

proc place_spare {inst row_index x} {
    global rows core row_height
    lassign [lindex $rows $row_index] y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
}

set index 0
foreach point $points {
    lassign $point px py
    set row [expr {int(([dbu $py] - [$core yMin]) / $row_height)}]
    set x [expr {[$core xMin] + (([dbu $px] - [$core xMin]) / $site) * $site}]

    set cells {TIELOx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R}
    set general $copies
    if {[llength $spare_region_gates] && [in_region $px $py]} {
        lappend cells {*}$spare_region_gates
        set general [expr {max(1, $copies - 1)}]
    }
    for {set copy 0} {$copy < $general} {incr copy} { lappend cells {*}$gates }

    # Cells are laid side by side from the lattice point, stepping over taps and macros within a window around it, and
    # continue on the nearest rows above and below it when a row's window is full. A set therefore stays near its
    # point even where an SRAM or a narrow gap takes the point's own row.
    set tie_net [odb::dbNet_create $block spare_${index}_tie]
    set first [expr {max([$core xMin], min($x - [dbu 6.0], [$core xMax] - [dbu 12.0]))}]
    set first [expr {[$core xMin] + (($first - [$core xMin]) / $site) * $site}]
    set last  [expr {min([$core xMax], $first + [dbu $spare_window])}]
    set home  $row
    set order {}
    for {set step 0} {$step < [llength $rows]} {incr step} {
        foreach candidate [list [expr {$home + $step}] [expr {$home - $step}]] {
            if {$candidate >= 0 && $candidate < [llength $rows] && $candidate ni $order} { lappend order $candidate }
        }
    }
    set slot 0
    set row [lindex $order $slot]
    set x $first
    set count 0
    foreach name $cells {
        set master [[ord::get_db] findMaster $name]
        set width [$master getWidth]
        while {![is_free $row $x [expr {$x + $width}]] || $x + $width > $last} {
            incr x $site
            if {$x + $width > $last} {
                incr slot
                if {$slot >= [llength $order]} { error "no room for spare set $index near $px $py" }
                set row [lindex $order $slot]
                set x $first
            }
        }
        take $row $x [expr {$x + $width}]
        set inst [odb::dbInst_create $block $master spare_${index}_$count]
        place_spare $inst $row $x
        set x [expr {$x + $width}]
        foreach iterm [$inst getITerms] {
            set term [$iterm getMTerm]
            if {[$term getSigType] in {POWER GROUND}} continue
            set pin [$term getName]
            if {$name eq "TIELOx1_ASAP7_75t_R"} {
                $iterm connect $tie_net
            } elseif {$pin eq "CLK"} {
                $iterm connect $clock_net
            } elseif {$pin eq "SE"} {
                $iterm connect $enable_net
            } elseif {[$term getIoType] eq "INPUT"} {
                $iterm connect $tie_net
            }
        }
        incr count
    }
    incr index
}
global_connect
# A spare flop under dont_touch stops the clock tree builder, so only the gates and ties are held.
set_dont_touch [get_cells -filter "ref_name != SDFHx1_ASAP7_75t_R" spare_*]
