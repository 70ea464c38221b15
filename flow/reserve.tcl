# -----------------------------------------------------------------------------
# reserve.tcl : setup reserve on the revision's change nets
# -----------------------------------------------------------------------------

source flow/common.tcl

set stage [expr {[info exists ::env(STAGE)] && $::env(STAGE) ne "" ? $::env(STAGE) : "final"}]
set failures 0
proc verdict {failed} { expr {$failed ? "FAIL" : "PASS"} }

if {![file readable $build/$stage.odb]} {
    puts "reserve: FAIL missing file $build/$stage.odb"
    exit 1
}
set parasitics $build/final.spef
if {$stage eq "final" && ![file readable $parasitics]} {
    puts "reserve: FAIL missing file $parasitics"
    exit 1
}

# ---------------------------------------------------------------- design
# The slow corner alone, in functional mode. The final database is timed with its extracted parasitics, and an earlier
# one with the placement estimate. After the tree the clocks are propagated.
read_db $build/$stage.odb
set tree_built [expr {$stage ni {floorplan place}}]
if {$tree_built} { set ::clock_tree_built 1 }
if {$stage eq "final"} {
    read_spef $parasitics
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
}
read_sdc constraints/$level/func.sdc
if {$tree_built} { set_propagated_clock [all_clocks] }
if {$stage eq "final"} { read_spef $parasitics } else { estimate_parasitics -placement }

# ---------------------------------------------------------------- sides
# The revision's arbitration cone stands between the ingress_ready register and ingress_win, so the reserve covers
# every path out of that register through the net. Its scheduler gate stands in front of the regroup_select register,
# whose paths in and out both keep the reserve.
set sides {ingress_win {out} regroup_select {in out}}

if {![llength $reserve_nets]} {
    puts "reserve: $level has no change net"
    exit 0
}

# ---------------------------------------------------------------- driver
# Follows the net back through buffers and inverters. Gives the register that starts every path through it, or
# nothing when a gate with more than one input drives it.
proc single_input {inst} {
    set inputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { incr inputs }
    }
    expr {$inputs == 1}
}

proc driving_register {net} {
    set stages 0
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return [list "" $stages] }
        set inst [$driver getInst]
        if {[[$inst getMaster] isSequential]} { return [list $inst $stages] }
        if {![single_input $inst]} { return [list "" $stages] }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set net [$iterm getNet] }
        }
        incr stages
    }
}

proc pin_query {name} { string map {[ \\[ ] \\]} $name }

# ---------------------------------------------------------------- report
set block [ord::get_db_block]
foreach name $reserve_nets {
    set tail [lindex [split $name .] end]
    if {![dict exists $sides $tail]} {
        puts "reserve: FAIL no rule says which paths of $name keep the reserve"
        incr failures
        continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        puts "reserve: FAIL net $name is missing from the $stage database"
        incr failures
        continue
    }

    # Driver and fan-in
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        puts "reserve: FAIL net $name has no driver"
        incr failures
        continue
    }
    lassign [driving_register $net] register stages
    set startpoints [get_fanin -to [get_pins [pin_query "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]] \
        -startpoints_only -flat]
    set starts [lmap pin $startpoints { get_full_name $pin }]
    if {$register eq ""} {
        puts "reserve: $name is driven by logic, with [llength $starts] startpoints in its fan-in: [lrange $starts 0 4]"
    } else {
        set between [expr {$stages == 1 ? "one buffer or inverter" : "$stages buffers and inverters"}]
        puts "reserve: $name is driven by the register [$register getName] through $between,\
            with [llength $starts] startpoints in its fan-in: [lrange $starts 0 4]"
    }

    # Paths through the net to every endpoint
    if {"out" in [dict get $sides $tail]} {
        set ends [find_timing_paths -through [get_nets [pin_query $name]] -path_delay max -group_path_count 1000000 \
            -endpoint_path_count 1]
        if {![llength $ends]} {
            puts "reserve: FAIL no timed path through $name"
            incr failures
        } else {
            set worst ""
            set short 0
            foreach end $ends {
                set slack [get_property $end slack]
                if {$worst eq "" || $slack < [get_property $worst slack]} { set worst $end }
                if {$slack < $reserve_ps} { incr short }
            }
            set failed [expr {$short > 0}]
            incr failures $failed
            puts [format "reserve: %s %s out: %d endpoints, worst %+.1f ps (at least %.0f), %d under; %s to %s" \
                [verdict $failed] $name [llength $ends] [get_property $worst slack] $reserve_ps $short \
                [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
        }
    }

    # Paths into the register behind the net
    if {"in" in [dict get $sides $tail]} {
        if {$register eq ""} {
            puts "reserve: FAIL $name has no register behind it to time the paths into"
            incr failures
            continue
        }
        set data [get_pins -quiet [pin_query "[$register getName]/D"]]
        set ends [expr {[llength $data] ? [find_timing_paths -to $data -path_delay max -group_path_count 100000 \
            -endpoint_path_count 100000 -unique_paths_to_endpoint] : {}}]
        if {![llength $ends]} {
            puts "reserve: FAIL no timed path into [$register getName]"
            incr failures
        } else {
            set slacks [lsort -real [lmap end $ends { get_property $end slack }]]
            set worst [lindex $ends [lsearch -exact [lmap end $ends { get_property $end slack }] [lindex $slacks 0]]]
            set short [llength [lmap slack $slacks { if {$slack >= $reserve_ps} continue; set slack }]]
            set failed [expr {$short > 0}]
            incr failures $failed
            puts [format "reserve: %s %s in: %d paths, worst %+.1f ps (at least %.0f), %d under; from %s" \
                [verdict $failed] $name [llength $ends] [lindex $slacks 0] $reserve_ps $short \
                [get_full_name [get_property $worst startpoint]]]
        }
    }
}
puts "reserve: $level $stage [verdict $failures]"
exit [expr {$failures ? 1 : 0}]
