# -----------------------------------------------------------------------------
# crossings.tcl : slack of the paths between partitions and top
# -----------------------------------------------------------------------------

# One line per corner, check and kind of crossing: the worst slack, the failing endpoints and all endpoints. A path
# that leaves a partition starts at the partition's clock pin, and one that enters it ends at an input pin, so a path
# between two partitions is counted from its start.
proc side_of {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} { return "port" }
    set master [[[$iterm getInst] getMaster] getName]
    expr {$master in $::partitions ? $master : "top"}
}

proc report_crossings {title} {
    set ends {}
    dict for {inst iterm} $::partition_pins {
        set name [$inst getName]
        set inputs {}
        foreach pin [get_pins $name/*] {
            if {[get_property $pin direction] eq "input" && [get_full_name $pin] ne "$name/clk"} { lappend inputs $pin }
        }
        lappend ends [get_pins $name/clk] {} {} $inputs
    }
    foreach corner $::stage_corners {
        foreach check {max min} {
            set found {}
            foreach {from to} $ends {
                set range [expr {$from ne "" ? [list -from $from] : [list -to $to]}]
                foreach path [find_timing_paths -path_delay $check -corner $corner {*}$range \
                                  -group_path_count 100000 -endpoint_path_count 1] {
                    set start [side_of [[$path startpoint] pin]]
                    if {$from eq "" && $start in $::partitions} continue
                    dict lappend found "$start to [side_of [$path pin]]" [expr {[$path slack] * 1e12}]
                }
            }
            dict for {kind slacks} $found {
                set failing 0
                foreach slack $slacks { if {$slack < 0} { incr failing } }
                puts [format "crossing %-10s %-5s %-5s %-27s worst %8.1f  failing %5d of %5d" $title $corner \
                    [dict get {max setup min hold} $check] $kind [tcl::mathfunc::min {*}$slacks] $failing [llength $slacks]]
            }
        }
    }
}

report_crossings [expr {[info exists crossing_title] ? $crossing_title : "repaired"}]
