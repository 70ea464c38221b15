# -----------------------------------------------------------------------------
# scan_stitch.tcl : chains by location, one clock domain each
# -----------------------------------------------------------------------------

set block [ord::get_db_block]

# The port whose clock reaches a pin, through clock gates and buffers.
proc clock_source {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
        if {$net eq "NULL"} { return "" }
    }
    return ""
}

# ---------------------------------------------------------------- flops by domain
set domains [dict create]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set source [clock_source [[$inst findITerm CLK] getNet]]
    if {$source eq ""} { error "scan flop [$inst getName] has no clock from a port" }
    dict lappend domains $source $inst
}

# ---------------------------------------------------------------- chains
# Flops are taken in rows of 10 um, west to east and back, and each domain's path is cut into equal chains.
proc by_serpentine {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    set band [dbu 10.0]
    set arow [expr {$ay / $band}]
    set brow [expr {$by / $band}]
    if {$arow != $brow} { return [expr {$arow < $brow ? -1 : 1}] }
    if {$ax == $bx} { return [string compare [$a getName] [$b getName]] }
    set forward [expr {$arow % 2 == 0}]
    expr {($ax < $bx) == $forward ? -1 : 1}
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name for a scan chain" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

# A scan output that synthesis tied low gets a net of its own, and loses its tie. Synthesis may have put buffers
# between the tie and the port, so the tie's whole chain goes, up to a net that still has other loads.
proc output_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name for a scan chain" }
    set old [$bterm getNet]
    if {$old ne "NULL"} { $bterm disconnect }
    while {$old ne "NULL" && ![llength [$old getBTerms]]} {
        set loads 0
        set driver ""
        foreach iterm [$old getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
        }
        if {$loads} break
        set upstream "NULL"
        if {$driver ne ""} {
            set master [[$driver getMaster] getName]
            if {![string match TIE* $master] && ![string match BUF* $master]} break
            if {[string match BUF* $master]} { set upstream [[$driver findITerm A] getNet] }
            odb::dbInst_destroy $driver
        }
        odb::dbNet_destroy $old
        set old $upstream
    }
    set net [odb::dbNet_create $block [plain_name $name]_chain]
    $bterm connect $net
    return $net
}

# A name made from a bus port, without brackets: parasitics writers take scan_out[1]_buffer for a bus bit.
proc plain_name {name} {
    string map {[ _ ] {}} $name
}

set chain 0
set report {}
foreach {source ports} $scan_ports {
    if {![dict exists $domains $source]} { error "no scan flops on clock $source" }
    set flops [lsort -command by_serpentine [dict get $domains $source]]
    set count [llength $ports]
    set length [expr {int(ceil(double([llength $flops]) / $count))}]
    foreach port $ports {
        lassign $port scan_in scan_out
        set members [lrange $flops 0 [expr {$length - 1}]]
        set flops [lrange $flops $length end]
        set previous [port_net $scan_in]
        foreach inst $members {
            set pin [$inst findITerm SI]
            $pin disconnect
            $pin connect $previous
            set previous [[$inst findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block [$inst getName]_scan]
                [$inst findITerm QN] connect $previous
            }
        }
        set last [lindex $members end]
        set qn [$last findITerm QN]
        set out [output_net $scan_out]
        if {[llength [[$qn getNet] getITerms]] > 1 || [llength [[$qn getNet] getBTerms]]} {
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] [plain_name $scan_out]_buffer]
            [$buffer findITerm A] connect [$qn getNet]
            [$buffer findITerm Y] connect $out
            lassign [$last getLocation] x y
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
        } else {
            $qn disconnect
            $qn connect $out
        }
        lappend report "$scan_in -> $scan_out: [llength $members] flops on $source"
        incr chain
    }
    if {[llength $flops]} { error "[llength $flops] flops on $source left off the chains" }
}
global_connect
foreach line $report { puts "scan chain $line" }
