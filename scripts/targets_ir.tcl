#!/usr/bin/env tclsh
# -----------------------------------------------------------------------------
# targets_ir.tcl : static drop of each level and of the levels together
# -----------------------------------------------------------------------------

package require json

set level   [lindex $argv 0]
set signoff [expr {[info exists ::env(SIGNOFF_DIR)] ? $::env(SIGNOFF_DIR) : "build/signoff"}]
set build   [expr {[info exists ::env(BUILD_ROOT)] ? $::env(BUILD_ROOT) : "build"}]
set partitions {lane_cluster scratchpad}

proc setting {name default} {
    expr {[info exists ::env($name)] ? $::env($name) : $default}
}

# The specification's 3% per rail is split into 1.5% for each level, because a partition's drop adds to the top's. A
# revision with another split gives each level's share as DROP_LIMIT_LEVEL, and names its sign-off runs LEVEL and
# SIGNOFF_SUFFIX.
set suffix      [setting SIGNOFF_SUFFIX ""]
set total_limit [setting DROP_LIMIT_TOTAL 3.0]
foreach name [concat $partitions wacke_vpu] {
    dict set level_limits $name [setting DROP_LIMIT_$name 1.5]
}
foreach limit [concat $total_limit [dict values $level_limits]] {
    if {![string is double -strict $limit]} {
        puts "targets: FAIL drop limit '$limit' is no number"
        exit 1
    }
}

set failures 0
proc report {failed text} {
    incr ::failures [expr {$failed ? 1 : 0}]
    puts "targets: [expr {$failed ? "FAIL" : "PASS"}] $text"
}

# ---------------------------------------------------------------- drop of one level
# Drop on each supply net in percent of the supply, from the level's whole sign-off run, which must have judged the
# final DEF that the level's build holds now.
proc level_drops {name} {
    set file $::signoff/$name$::suffix/report.json
    if {![file readable $file]} {
        report 1 "ir drop $name: missing file $file"
        return {}
    }
    set channel [open $file]
    set report [json::json2dict [read $channel]]
    close $channel

    set def $::build/$name/final.def
    if {![file readable $def]} {
        report 1 "ir drop $name: missing file $def"
        return {}
    }
    set digest [lindex [exec sha256sum $def] 0]
    set key $::build/$name/final.def
    if {![dict exists $report inputs $key] || [dict get $report inputs $key] ne $digest} {
        report 1 "ir drop $name: $file was run on another $def"
        return {}
    }

    if {![dict exists $report checks ir items]} {
        report 1 "ir drop $name: $file has no ir result"
        return {}
    }
    set drops {}
    foreach item [dict get $report checks ir items] {
        if {![regexp {^drop/(.+)$} [dict get $item name] -> net]} continue
        if {![regexp {^([0-9.]+) %} [dict get $item text] -> percent]} {
            report 1 "ir drop $name: unread result for $net: [dict get $item text]"
            return {}
        }
        dict set drops $net $percent
    }
    if {![dict size $drops]} {
        report 1 "ir drop $name: the ir check of $file gave no drop ([dict get $report checks ir status])"
    }
    return $drops
}

# ---------------------------------------------------------------- report
set levels [expr {$level eq "wacke_vpu" ? [concat $partitions wacke_vpu] : [list $level]}]
set drops [dict create]
foreach name $levels {
    set nets [level_drops $name]
    if {![dict size $nets]} continue
    dict set drops $name $nets
    if {$name ne $level} continue
    set level_limit [dict get $level_limits $name]
    dict for {net percent} $nets {
        report [expr {$percent > $level_limit}] [format "ir drop %s %s: %.3f%% (at most %.1f%%)" $name $net $percent $level_limit]
    }
}

# A cell of a partition sees the top's drop at the partition's supply pins and the partition's own, on each rail.
if {$level eq "wacke_vpu"} {
    if {[dict size $drops] != [llength $levels]} {
        report 1 "ir drop together: [expr {[llength $levels] - [dict size $drops]}] levels have no drop"
    } else {
        dict for {net top} [dict get $drops wacke_vpu] {
            set worst 0.0
            set worst_level ""
            foreach name $partitions {
                if {![dict exists $drops $name $net]} {
                    report 1 "ir drop together $net: $name has no drop on $net"
                    continue
                }
                if {[dict get $drops $name $net] >= $worst} { set worst [dict get $drops $name $net]; set worst_level $name }
            }
            set total [expr {$top + $worst}]
            report [expr {$total > $total_limit}] [format \
                "ir drop together %s: %.3f%% (at most %.1f%%), top %.3f%% and %s %.3f%%" \
                $net $total $total_limit $top $worst_level $worst]
        }
    }
}

exit [expr {$failures ? 1 : 0}]
