# -----------------------------------------------------------------------------
# scan_reorder.tcl : scan chains reordered by clock leaf
# -----------------------------------------------------------------------------

set block [ord::get_db_block]

# ---------------------------------------------------------------- chains as stitched
# Repair may have put buffers or pairs of inverters between a flop and the next scan input. They are followed, and
# removed once they drive nothing.
proc is_repeater {inst} {
    expr {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] && ![string match clk* [$inst getName]]}
}

proc next_scan_input {net visited_name} {
    upvar $visited_name visited
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} { return $iterm }
        if {![is_repeater $inst]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} continue
        set found [next_scan_input $output visited]
        if {$found ne ""} {
            lappend visited $inst
            return $found
        }
    }
    return ""
}

proc reaches_port {net name visited_name} {
    upvar $visited_name visited
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $name} { return 1 }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![is_repeater $inst]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && [reaches_port $output $name visited]} {
            lappend visited $inst
            return 1
        }
    }
    return 0
}

set stitch_buffers {}
set chains {}
foreach {source ports} $scan_ports {
    foreach port $ports {
        lassign $port scan_in scan_out
        set members {}
        set si [next_scan_input [[$block findBTerm $scan_in] getNet] stitch_buffers]
        if {$si eq ""} { error "no scan flop behind $scan_in" }
        set head [$si getNet]
        while {$si ne ""} {
            set inst [$si getInst]
            lappend members $inst
            set qn [[$inst findITerm QN] getNet]
            if {$qn eq "NULL"} { error "scan flop [$inst getName] drives nothing" }
            set si [next_scan_input $qn stitch_buffers]
            if {[llength $members] > 100000} { error "chain from $scan_in does not end" }
        }
        set tail_net [[[lindex $members end] findITerm QN] getNet]
        set path {}
        if {![reaches_port $tail_net $scan_out path]} { error "chain from $scan_in does not reach $scan_out" }
        lappend chains [dict create source $source scan_in $scan_in scan_out $scan_out head $head members $members]
    }
}

# ---------------------------------------------------------------- order by clock leaf
# Flops that share a leaf net stand next to each other on a chain, so a shift path sees only the leaf's own skew, and
# leaves that share a parent net follow each other, so that a step from one leaf to the next sees little more.
# Parents are taken by their centre in rows of 10 um, west to east and back. Within a parent the leaves, and within a
# leaf the flops, are taken from the one nearest the previous flop onward.
proc centre {insts} {
    set x 0.0
    set y 0.0
    foreach inst $insts {
        lassign [$inst getLocation] ix iy
        set x [expr {$x + $ix}]
        set y [expr {$y + $iy}]
    }
    list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

proc distance {inst x y} {
    lassign [$inst getLocation] ix iy
    expr {abs($ix - $x) + abs($iy - $y)}
}

proc chain_wire {insts} {
    set total 0
    foreach a [lrange $insts 0 end-1] b [lrange $insts 1 end] {
        lassign [$b getLocation] x y
        set total [expr {$total + [distance $a $x $y]}]
    }
    microns $total
}

# The net that feeds a leaf's driver: a clock buffer's input, or a clock gate's clock.
proc parent_net {leaf} {
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL"} { return [$leaf getName] }
    set inst [$driver getInst]
    foreach name {A CLK} {
        set input [$inst findITerm $name]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} { return [[$input getNet] getName] }
    }
    return [$leaf getName]
}

# Takes the groups one at a time, next the one with a flop nearest the last flop taken, and the flops of each group
# from the nearest onward. Gives the order and the place of the last flop.
proc nearest_groups {groups here} {
    set order {}
    while {[llength $groups]} {
        lassign $here x y
        set best 0
        set best_distance inf
        for {set i 0} {$i < [llength $groups]} {incr i} {
            foreach inst [lindex $groups $i] {
                set d [distance $inst $x $y]
                if {$d < $best_distance} { set best $i; set best_distance $d }
            }
        }
        set group [lindex $groups $best]
        set groups [lreplace $groups $best $best]
        set left $group
        while {[llength $left]} {
            lassign $here x y
            set pick 0
            set pick_distance inf
            for {set i 0} {$i < [llength $left]} {incr i} {
                set d [distance [lindex $left $i] $x $y]
                if {$d < $pick_distance} { set pick $i; set pick_distance $d }
            }
            set inst [lindex $left $pick]
            set left [lreplace $left $pick $pick]
            lappend order $inst
            set here [$inst getLocation]
        }
    }
    list $order $here
}

proc leaf_order {insts} {
    set leaves [dict create]
    foreach inst $insts {
        dict lappend leaves [[$inst findITerm CLK] getNet] $inst
    }
    set parents [dict create]
    dict for {leaf members} $leaves {
        dict lappend parents [parent_net $leaf] $members
    }
    set band [dbu 10.0]
    set keyed {}
    dict for {parent groups} $parents {
        lassign [centre [concat {*}$groups]] x y
        set row [expr {int($y / $band)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $parent]
    }
    set order {}
    set here {0 0}
    foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
        lassign [nearest_groups [dict get $parents [lindex $entry 2]] $here] part here
        lappend order {*}$part
    }
    return [list $order [dict size $leaves] [dict size $parents]]
}

# ---------------------------------------------------------------- restitch
# A flop whose output had no reader before the chains keeps a net of its own for the scan path.
proc scan_net {inst} {
    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if {$net ne "NULL"} { return $net }
    set block [ord::get_db_block]
    set net [$block findNet [$inst getName]_scan]
    if {$net eq "NULL"} { set net [odb::dbNet_create $block [$inst getName]_scan] }
    $qn connect $net
    return $net
}

# The last flop of a chain reaches its scan output straight or through repeaters, which repair may share with the
# flop's functional readers. The chain is cut where the path to the port stops carrying anything else, so that no
# functional reader moves to the new last flop with it.
proc only_path {net next} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && $iterm ne $next} { return 0 }
    }
    expr {![llength [$net getBTerms]]}
}

proc detach_tail {inst scan_out} {
    set block [ord::get_db_block]
    set port [$block findBTerm $scan_out]
    set net [[$inst findITerm QN] getNet]
    set path {}
    while {[$port getNet] ne $net} {
        set step ""
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || ![is_repeater [$iterm getInst]]} continue
            set output [[[$iterm getInst] findITerm Y] getNet]
            set visited {}
            if {$output ne "NULL" && [reaches_port $output $scan_out visited]} { set step $iterm; break }
        }
        if {$step eq ""} { error "no path from [$inst getName] to $scan_out" }
        lappend path [list $net $step]
        set net [[[$step getInst] findITerm Y] getNet]
    }

    # The port's net carries other readers: the port leaves it.
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 1} {
        $port disconnect
        return [list port $port]
    }

    # Otherwise the repeater nearest the flop behind which every net carries the path alone is cut from its input.
    set cut -1
    for {set i [expr {[llength $path] - 1}]} {$i >= 0} {incr i -1} {
        set cut $i
        lassign [lindex $path $i] net step
        if {![only_path $net $step]} break
    }
    if {$cut < 0} {
        [$inst findITerm QN] disconnect
        return [list net $net]
    }
    set step [lindex $path $cut 1]
    $step disconnect
    return [list buffer $step]
}

proc attach_tail {inst tail scan_out} {
    lassign $tail kind object
    if {$kind eq "buffer"} {
        $object connect [scan_net $inst]
        return
    }
    set block [ord::get_db_block]
    if {$kind eq "port"} {
        set name [string map {[ _ ] {}} $scan_out]_chain_end
        set net [$block findNet $name]
        if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
        $object connect $net
        set object $net
    }
    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && ![llength [$net getBTerms]])} {
        if {$net ne "NULL"} {
            $qn disconnect
            odb::dbNet_destroy $net
        }
        $qn connect $object
        return
    }
    set name [string map {[ _ ] {}} $scan_out]_buffer
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $object
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

# Each domain keeps its chains and their lengths, and only the order of the flops along them changes.
set domains [dict create]
foreach chain $chains { dict lappend domains [dict get $chain source] $chain }

dict for {source domain_chains} $domains {
    set flops {}
    set before 0.0
    foreach chain $domain_chains {
        lappend flops {*}[dict get $chain members]
        set before [expr {$before + [chain_wire [dict get $chain members]]}]
    }
    lassign [leaf_order $flops] order leaves parents

    set tails {}
    foreach chain $domain_chains {
        lappend tails [detach_tail [lindex [dict get $chain members] end] [dict get $chain scan_out]]
    }
    foreach inst $flops { [$inst findITerm SI] disconnect }

    set after 0.0
    foreach chain $domain_chains tail $tails {
        set length [llength [dict get $chain members]]
        set members [lrange $order 0 [expr {$length - 1}]]
        set order [lrange $order $length end]
        set previous [dict get $chain head]
        foreach inst $members {
            [$inst findITerm SI] connect $previous
            if {$inst ne [lindex $members end]} { set previous [scan_net $inst] }
        }
        attach_tail [lindex $members end] $tail [dict get $chain scan_out]
        set after [expr {$after + [chain_wire $members]}]
        puts [format "scan reorder: %s -> %s: %d flops on %s" [dict get $chain scan_in] [dict get $chain scan_out] \
            $length $source]
    }
    puts [format "scan reorder: %s: %d leaves on %d parents, flop to flop %.0f um before and %.0f um after" $source \
        $leaves $parents $before $after]
}

# ---------------------------------------------------------------- buffers left idle
set removed 0
set left [lsort -unique $stitch_buffers]
set changed 1
while {$changed} {
    set changed 0
    set kept {}
    foreach inst $left {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && ([llength [$output getBTerms]] || [llength [$output getITerms]] > 1)} {
            lappend kept $inst
            continue
        }
        if {$output ne "NULL"} { odb::dbNet_destroy $output }
        odb::dbInst_destroy $inst
        incr removed
        set changed 1
    }
    set left $kept
}
puts "scan reorder: $removed buffers between flops removed"
