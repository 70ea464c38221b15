# -----------------------------------------------------------------------------
# floorplan_check.tcl : placed design against floorplan and scan targets
# -----------------------------------------------------------------------------
# Run by make check-floorplan with LEVEL=NAME and optionally DATABASE=FILE

set level $::env(LEVEL)
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/$level/place.odb"}]
source flow/$level/setup.tcl
read_db $database
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set unit  [$tech getDbUnitsPerMicron]
set faults 0

proc fault {text} {
    global faults
    puts "FAIL $text"
    incr faults
}
proc um {dbu} {
    global unit
    expr {double($dbu) / $unit}
}

# ---------------------------------------------------------------- targets
# Pin edges, macro orientations and top routing layers of each level, from the floorplan.
set targets {
    scratchpad {
        edges {s_axis_* left m_axis_* right {clk rst_n scan_* test_mode pkt_* late_slot*} top
               {req_* resp_* st_done*} {top bottom}}
        orient {R0 MY}
        layer M6
        chains 2
    }
    lane_cluster {
        edges {{req_* resp_*} bottom {issue_op* ctl_* st_issued* hold_busy*} top
               {cluster_id* clk rst_n scan_* test_mode} right}
        orient {MY}
        layer M6
        chains 1
    }
    wacke_vpu {
        edges {s_axis_* left m_axis_* right {apb_* clk pclk rst_n presetn scan_* test_mode} top}
        orient {R0 MY}
        layer M7
        chains 2
        placed {u_cluster0 R0 u_cluster1 MY u_cluster2 MX u_cluster3 R180 u_scratchpad R0}
        aspect 1.3
    }
}
set target [dict get $targets $level]

# ---------------------------------------------------------------- utilization
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set percent [expr {100.0 * $used / $core_area}]
set goal [expr {100.0 * $utilization}]
if {$goal > 0} {
    puts [format "utilization  %.1f%% (target %.0f%%)" $percent $goal]
    if {$percent < $goal - 3.0 || $percent > $goal + 6.0} { fault "utilization [format %.1f $percent]% is not near $goal%" }
} else {
    puts [format "utilization  %.1f%% counting the partitions (no target at this level)" $percent]
}

# ---------------------------------------------------------------- outline
set die [$block getDieArea]
if {[dict exists $target aspect]} {
    set aspect [expr {max([$die dx], [$die dy]) / double(min([$die dx], [$die dy]))}]
    puts [format "outline      %.1f x %.1f um, aspect %.2f" [um [$die dx]] [um [$die dy]] $aspect]
    if {$aspect > [dict get $target aspect]} { fault "die aspect [format %.2f $aspect] is over [dict get $target aspect]" }
}

# ---------------------------------------------------------------- macros and keep-outs
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
# Hardened partitions stand where the floorplan puts each copy; the pin-edge rule below is for the kit's memories.
set placed [expr {[dict exists $target placed] ? [dict get $target placed] : {}}]
foreach {name orient} $placed {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { fault "partition $name is missing"; continue }
    if {[$inst getOrient] ne $orient} { fault "partition $name is [$inst getOrient], planned $orient" }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { fault "partition $name is not fixed" }
}
foreach macro $macros {
    set name [$macro getName]
    if {[dict exists $placed $name]} continue
    if {[$macro getOrient] ni [dict get $target orient]} { fault "macro $name is [$macro getOrient]" }
    if {[$macro getPlacementStatus] ni {FIRM LOCKED}} { fault "macro $name is not fixed" }

    # The pin edge is the west side in R0 and MX, the east side when mirrored about Y.
    set box [$macro getBBox]
    if {[$macro getOrient] in {R0 MX}} {
        set front [list [expr {[$box xMin] - round(2.0 * $unit)}] [$box yMin] [$box xMin] [$box yMax]]
    } else {
        set front [list [$box xMax] [$box yMin] [expr {[$box xMax] + round(2.0 * $unit)}] [$box yMax]]
    }
    lassign $front fx1 fy1 fx2 fy2
    if {$fx1 < [$core xMin] || $fx2 > [$core xMax]} { fault "macro $name faces the core edge" }
    foreach other $macros {
        if {$other eq $macro || [dict exists $placed [$other getName]]} continue
        set obox [$other getBBox]
        if {$fx1 < [$obox xMax] && $fx2 > [$obox xMin] && $fy1 < [$obox yMax] && $fy2 > [$obox yMin]} {
            fault "macro $name faces [$other getName] within 2 um of its pins"
        }
    }
}

set inside 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    lassign [$inst getLocation] x y
    foreach macro $macros {
        set box [$macro getBBox]
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} { incr inside }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} { incr inside }
    }
}
puts "keep-outs    $inside cells inside macros or blockages"
if {$inside} { fault "$inside cells stand inside macros or placement blockages" }

# ---------------------------------------------------------------- channels
# Partitions abut with channels of at most 10 um, measured between facing edges.
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in {lane_cluster scratchpad}} { lappend partitions $inst }
}
foreach a $partitions {
    set abox [$a getBBox]
    set nearest 1e9
    foreach b $partitions {
        if {$a eq $b} continue
        set bbox [$b getBBox]
        set dx [expr {max(0, max([$bbox xMin] - [$abox xMax], [$abox xMin] - [$bbox xMax]))}]
        set dy [expr {max(0, max([$bbox yMin] - [$abox yMax], [$abox yMin] - [$bbox yMax]))}]
        if {$dx == 0 || $dy == 0} { set nearest [expr {min($nearest, max($dx, $dy))}] }
    }
    if {[llength $partitions] > 1 && [um $nearest] > 10.0} { fault "[$a getName] stands [um $nearest] um from its neighbour" }
    if {[llength $partitions] > 1} { puts [format "channel      %s: %.2f um to its nearest neighbour" [$a getName] [um $nearest]] }
}

# ---------------------------------------------------------------- pin edges and layers
set top_level [[$tech findLayer [dict get $target layer]] getRoutingLevel]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set edges {}
    foreach {patterns sides} [dict get $target edges] {
        foreach pattern $patterns { if {[string match $pattern $name]} { set edges $sides } }
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} { fault "pin $name is above [dict get $target layer]" }
            set at [dict create left [expr {[$box xMin] <= [$die xMin]}] right [expr {[$box xMax] >= [$die xMax]}] \
                                bottom [expr {[$box yMin] <= [$die yMin]}] top [expr {[$box yMax] >= [$die yMax]}]]
            if {[llength $edges] && ![tcl::mathop::+ {*}[lmap side $edges { dict get $at $side }]]} {
                fault "pin $name is not on the [join $edges { or }] edge"
            }
        }
    }
}
if {![regexp {M(\d+)-M(\d+)} $signal_layers -> low high] || "M$high" ne [dict get $target layer]} {
    fault "signal layers $signal_layers do not end at [dict get $target layer]"
}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire getTechLayer] ne "NULL" && [[$wire getTechLayer] getRoutingLevel] > $top_level} {
                fault "supply net [$net getName] has wires above [dict get $target layer]"
                break
            }
        }
    }
}

# ---------------------------------------------------------------- scan chains
# The port whose clock reaches a net, through clock gates and buffers.
proc clock_source {net} {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq ""} break
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} { set input [$driver findITerm A] }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

# The pins and output ports that a net reaches, through the buffers and inverters that repair puts on it.
proc through_buffers {net} {
    set iterms {}
    set ports {}
    set pending [list $net]
    set seen [dict create]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend ports [$bterm getName] }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
                lappend pending [[$inst findITerm Y] getNet]
            } else {
                lappend iterms $iterm
            }
        }
    }
    list $iterms $ports
}

# Each chain runs from its scan input through scan flops, QN to SI, to its scan output, on one clock.
set on_chain [dict create]
set chains 0
foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} continue
    set net [$bterm getNet]
    set length 0
    set clocks {}
    while {$net ne "NULL"} {
        lassign [through_buffers $net] iterms ports
        set next "NULL"
        set into ""
        foreach iterm $iterms {
            set inst [$iterm getInst]
            if {[dict exists $placed [$inst getName]] && [string match scan_in* [[$iterm getMTerm] getName]]} {
                set into [$inst getName]
            }
            if {[[$iterm getMTerm] getName] ne "SI"} continue
            if {[dict exists $on_chain [$inst getName]]} { fault "flop [$inst getName] is on two chains"; break }
            dict set on_chain [$inst getName] 1
            lappend clocks [clock_source [[$inst findITerm CLK] getNet]]
            incr length
            set next [[$inst findITerm QN] getNet]
        }
        if {$next eq "NULL"} {
            # A chain that enters a hardened partition is stitched at that level.
            if {$into ne ""} {
                set length -1
                puts "chain        [$bterm getName]: enters $into"
                break
            }
            # The last flop's output may also feed logic that reaches other ports, so any scan output counts.
            if {![llength [lsearch -all -inline $ports scan_out*]]} { fault "chain from [$bterm getName] ends without a scan output" }
        }
        set net $next
    }
    if {[llength [lsort -unique $clocks]] > 1} { fault "chain from [$bterm getName] mixes clocks [lsort -unique $clocks]" }
    if {$length < 0} continue
    puts "chain        [$bterm getName]: $length flops"
    if {$length} { incr chains }
}
set missing 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $on_chain [$inst getName]]} { incr missing }
}
if {$missing} { fault "$missing scan flops are on no chain" }
if {$chains != [dict get $target chains]} { fault "$chains chains stitched, [dict get $target chains] planned" }

if {$faults} {
    puts "floorplan check: $faults faults"
    exit 1
}
puts "floorplan check: pass"
