# -----------------------------------------------------------------------------
# flat_timing.tcl : timing across the levels, one mode and corner
# -----------------------------------------------------------------------------

source scripts/flat_timing_load.tcl

set failures $load_failures
proc verdict {failed} { expr {$failed ? "FAIL" : "PASS"} }

# ---------------------------------------------------------------- worst slack
foreach {side delay} {setup max hold min} {
    set slack [worst_slack -$delay]
    set ends [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
        puts "flat: FAIL $side $mode $corner: no timed path"
        incr failures
        continue
    }
    set end [lindex [lsort -real -index 0 [lmap end $ends { list [get_property $end slack] $end }]] 0 1]
    set failed [expr {$slack < 0}]
    incr failures $failed
    puts [format "flat: %s %-5s %-5s %-4s %9.1f ps (at least 0)   %s to %s" [verdict $failed] $side $mode $corner $slack \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}

# ---------------------------------------------------------------- paths across the boundaries
# Every path through a pin of a partition copy crosses its boundary. Paths between two copies pass two boundaries and
# are listed once.
set crossing_count [setting CROSSING_PATHS 5]

proc level_of {pin} {
    set name [get_full_name $pin]
    foreach instance [dict keys $::copies] {
        if {[string match $instance/* $name]} { return $instance }
    }
    return wacke_vpu
}

# Clock pin of the register that starts or ends a path; none for a port or a macro.
proc register_clock {pin} {
    if {[get_property $pin is_port]} { return "" }
    set cell [get_property $pin instance]
    # The timer does not take the register-file macro for a macro, so the memories are also named.
    if {[get_property $cell is_macro] || [get_property $cell ref_name] in {fakeram7_256x32 fakeregfile_64x64}} {
        return ""
    }
    foreach candidate [get_pins -of_objects $cell] {
        if {[get_property $candidate is_register_clock]} { return $candidate }
    }
    return ""
}

set port_registers [dict create]
foreach {side delay} {setup max hold min} {
    set crossing {}
    foreach instance [dict keys $copies] {
        set boundary [get_pins $instance/*]
        foreach end [find_timing_paths -through $boundary -path_delay $delay -group_path_count 100000 -endpoint_path_count 1] {
            set start  [get_property $end startpoint]
            set finish [get_property $end endpoint]
            set from [level_of $start]
            set to   [level_of $finish]
            lappend crossing [list [get_property $end slack] $from $to [get_full_name $start] [get_full_name $finish]]
            foreach pin [list $start $finish] level [list $from $to] {
                set clock_pin [register_clock $pin]
                if {$clock_pin ne ""} { dict set port_registers [get_full_name $clock_pin] [list $level $clock_pin] }
            }
        }
    }
    set crossing [lsort -unique $crossing]
    if {![llength $crossing]} {
        puts "flat: FAIL $side $mode $corner: no path crosses a partition boundary"
        incr failures
        continue
    }
    set crossing [lsort -real -index 0 $crossing]
    set worst [lindex $crossing 0 0]
    set failed [expr {$worst < 0}]
    incr failures $failed
    puts [format "flat: %s %-5s %-5s %-4s %9.1f ps (at least 0) across the boundaries, %d paths" [verdict $failed] $side \
        $mode $corner $worst [llength $crossing]]
    foreach path [lrange $crossing 0 [expr {$crossing_count - 1}]] {
        lassign $path slack from to start finish
        puts [format "flat:   %9.1f ps  %-12s -> %-12s  %s to %s" $slack $from $to $start $finish]
    }
}

# ---------------------------------------------------------------- port registers
# The registers at both ends of every crossing path, in the copies and in the top. Each register's arrival is taken
# midway between its early and late clock edge, and every one must lie within 5% of the clock period of their common
# mean, the bound that sign-off holds each level to on its own. PORT_SKEW_SHARE sets another share of the period.
set arrivals {}
dict for {name entry} $port_registers {
    lassign $entry level pin
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        puts "flat: FAIL port registers $mode $corner: $name has no clock arrival"
        incr failures
        continue
    }
    lappend arrivals [list [expr {($early + $late) / 2.0}] $level $name]
}
if {![llength $arrivals]} {
    puts "flat: FAIL port registers $mode $corner: no register found on a crossing path"
    incr failures
} else {
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals { lindex $entry 0 }]] / [llength $arrivals]}]
    set limit [expr {[setting PORT_SKEW_SHARE 0.05] * [get_property [get_clocks clk] period]}]
    foreach group [concat wacke_vpu [dict keys $copies]] {
        set times [lmap entry $arrivals { if {[lindex $entry 1] ne $group} continue; lindex $entry 0 }]
        if {![llength $times]} continue
        puts [format "flat:   insertion %-12s %5d registers  %7.1f to %7.1f ps, mean %7.1f ps" $group [llength $times] \
            [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
    }
    set offsets [lmap entry $arrivals { list [expr {abs([lindex $entry 0] - $mean)}] {*}$entry }]
    set worst [lindex [lsort -real -decreasing -index 0 $offsets] 0]
    lassign $worst offset arrival level name
    set failed [expr {$offset > $limit}]
    incr failures $failed
    puts [format "flat: %s port skew %-5s %-4s %7.1f ps (at most %.1f) from the mean %.1f ps of %d registers, %s at %.1f ps" \
        [verdict $failed] $mode $corner $offset $limit $mean [llength $arrivals] $name $arrival]
}

puts "flat: $mode $corner [verdict $failures]"
exit [expr {$failures ? 1 : 0}]
