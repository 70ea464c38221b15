# -----------------------------------------------------------------------------
# targets_leakage.tcl : threshold mix and leakage of a level at TT
# -----------------------------------------------------------------------------

set level    $::env(LEVEL)
set build    [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$level"}]
set revision [expr {[info exists ::env(REVISION)] ? $::env(REVISION) : "A0"}]
set platform $::env(PLATFORM_DIR)
set partitions {lane_cluster scratchpad}

# ---------------------------------------------------------------- inputs
# The top links its partitions as their abstracts and typical views, read from VIEWS_PARTITION where it is set.
set views {}
if {$level eq "wacke_vpu"} {
    foreach block $partitions {
        set folder [expr {[info exists ::env(VIEWS_$block)] ? $::env(VIEWS_$block) : "build/$block"}]
        lappend views $folder/$block.lef $folder/${block}_typical.lib
    }
}
foreach file [concat $build/final.v $build/final.spef $views] {
    if {![file readable $file]} {
        puts "targets: FAIL missing file $file"
        exit 1
    }
}

source scripts/cell_libraries.tcl
read_cell_libraries $platform TT
foreach {abstract view} $views {
    read_lef $abstract
    read_liberty $view
}
read_verilog $build/final.v
if {![link_design -no_black_boxes $level]} {
    puts "targets: FAIL a cell of $build/final.v is in no library"
    exit 1
}
read_spef $build/final.spef

# ---------------------------------------------------------------- cells by threshold
# Counted as scripts/targets.tcl counts them: fill, taps and decaps are no cells, and the partitions are their own
# levels. Leakage comes from the libraries' state tables, so it needs no activity.
set corner [sta::cmd_corner]
set flavours {R RVT L LVT SL SLVT}
foreach vt [dict values $flavours] {
    dict set count $vt 0
    dict set leakage $vt 0.0
}
set macros 0
set macro_leakage 0.0
set unknown {}
foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    if {$master in $partitions} continue
    if {[string match FILLER* $master] || [string match TAPCELL* $master] || [string match -nocase *DECAP* $master]} continue
    set power [lindex [sta::instance_power $inst $corner] 2]
    if {![string is double -strict $power]} {
        puts "targets: FAIL no leakage figure for [get_full_name $inst] ($master)"
        exit 1
    }
    if {![regexp {_ASAP7_75t_([A-Z]+)$} $master -> suffix]} {
        incr macros
        set macro_leakage [expr {$macro_leakage + $power}]
        continue
    }
    if {![dict exists $flavours $suffix]} {
        lappend unknown $master
        continue
    }
    set vt [dict get $flavours $suffix]
    dict incr count $vt
    dict set leakage $vt [expr {[dict get $leakage $vt] + $power}]
}
if {[llength $unknown]} {
    puts "targets: FAIL [llength $unknown] cells of no known threshold flavour, [lrange [lsort -unique $unknown] 0 4]"
    exit 1
}
set cells [tcl::mathop::+ {*}[dict values $count]]
if {!$cells} {
    puts "targets: FAIL $level has no standard cell in $build/final.v"
    exit 1
}

# ---------------------------------------------------------------- report
proc microwatts {watts} { format %.3f [expr {$watts * 1e6}] }
set cell_leakage [tcl::mathop::+ {*}[dict values $leakage]]
puts [format "targets: vt mix %s %s: %s of %d cells" $revision $level \
    [join [lmap vt [dict values $flavours] { format "%s %d (%.1f%%)" $vt [dict get $count $vt] \
        [expr {100.0 * [dict get $count $vt] / $cells}] }] ", "] $cells]
puts [format "targets: leakage at TT %s %s: cells %s uW (%s), %d macros %s uW, level %s uW" $revision $level \
    [microwatts $cell_leakage] [join [lmap vt [dict values $flavours] { format "%s %s" $vt [microwatts [dict get $leakage $vt]] }] ", "] \
    $macros [microwatts $macro_leakage] [microwatts [expr {$cell_leakage + $macro_leakage}]]]
