# -----------------------------------------------------------------------------
# targets_start.tcl : starting utilization of a partition
# -----------------------------------------------------------------------------

set level $::env(LEVEL)
set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$level"}]

# The specification's starting utilization of each partition, given to the whole percent. The top has none.
set limits {lane_cluster 56.0 scratchpad 48.0}
if {![dict exists $limits $level]} {
    puts "targets: $level has no starting utilization"
    exit 0
}
set limit [dict get $limits $level]

# ---------------------------------------------------------------- floorplan
# The floorplan holds the synthesized cells as scan flops, the spare sets and the taps, before any layout buffer. Its
# outline must be the one that the final database has.
foreach stage {floorplan final} {
    if {![file readable $build/$stage.def]} {
        puts "targets: FAIL missing file $build/$stage.def"
        exit 1
    }
}
proc die_line {file} {
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {[string match "DIEAREA *" $line]} { close $channel; return [string trim $line] }
    }
    close $channel
    return ""
}
set outline [die_line $build/floorplan.def]
if {$outline eq "" || $outline ne [die_line $build/final.def]} {
    puts "targets: FAIL the floorplan's outline ($outline) is not the final database's"
    exit 1
}

read_db $build/floorplan.odb
set block [ord::get_db_block]
proc microns {dbu} { expr {double($dbu) / [$::block getDbUnitsPerMicron]} }
proc area {box} { expr {[microns [expr {[$box xMax] - [$box xMin]}]] * [microns [expr {[$box yMax] - [$box yMin]}]]} }

# ---------------------------------------------------------------- utilization
# Counted as the floorplan script sizes the outline: cells, spare sets and macros, without taps.
set cells 0.0
set macros 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} continue
    if {[$master isBlock]} {
        set macros [expr {$macros + [area [$inst getBBox]]}]
    } else {
        set cells [expr {$cells + [area [$inst getBBox]]}]
    }
}
set core [area [$block getCoreArea]]
set utilization [expr {100.0 * ($cells + $macros) / $core}]
set failed [expr {round($utilization) > $limit}]
puts [format "targets: %s starting utilization %s: %.1f%% (at most %.0f%% to the whole percent),\
    cells %.0f um2, macros %.0f um2, core %.0f um2" \
    [expr {$failed ? "FAIL" : "PASS"}] $level $utilization $limit $cells $macros $core]
exit $failed
