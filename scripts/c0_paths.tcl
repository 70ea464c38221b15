# -----------------------------------------------------------------------------
# c0_paths.tcl : worst paths of a revision C0 level by stage
# -----------------------------------------------------------------------------

proc setting {name default} {
    expr {[info exists ::env($name)] ? $::env($name) : $default}
}

set level    $::env(LEVEL)
set stage    [setting STAGE final]
set platform $::env(PLATFORM_DIR)
set build    [setting BUILD_DIR build/c0/$level]
set sdc      [setting SDC constraints/c0/$level/func.sdc]
set period   1000
set out      [setting PATHS_DIR build/c0_paths]/${level}_$stage
set count    [setting PATH_COUNT 200]
set corner   [setting CORNER slow]
if {$corner ne "slow"} { append out _$corner }
file mkdir $out

set databases {place place.odb groute cts.odb final final.odb}
if {$level ni {lane_cluster scratchpad wacke_vpu} || ![dict exists $databases $stage] || $corner ni {slow fast}} {
    puts "paths: FAIL LEVEL $level, STAGE $stage and CORNER $corner, expected a level, place, groute or final, and\
        slow or fast"
    exit 1
}
set partitions [expr {$level eq "wacke_vpu" ? {lane_cluster scratchpad} : {}}]
set views [lmap partition $partitions { setting VIEWS_$partition build/c0/$partition }]
set inputs [list $build/[dict get $databases $stage] $sdc]
if {$stage eq "final"} { lappend inputs $build/final.spef }
foreach partition $partitions dir $views {
    lappend inputs $dir/$partition.lef $dir/${partition}_$corner.lib
}
foreach file $inputs {
    if {![file readable $file]} {
        puts "paths: FAIL missing file $file"
        exit 1
    }
}
set_thread_count [setting THREADS 4]

# ---------------------------------------------------------------- libraries
source scripts/cell_libraries.tcl
read_cell_libraries $platform [dict get {slow SS fast FF} $corner]
foreach partition $partitions dir $views {
    read_lef $dir/$partition.lef
    read_liberty $dir/${partition}_$corner.lib
}

# The routing layers and their adjustment are the level's own layout settings, read apart from this session.
interp create settings
settings eval [list source flow/c0/$level/setup.tcl]
set signal_layers [settings eval {set signal_layers}]
set route_adjust  [settings eval {set route_adjust}]
interp delete settings

# ---------------------------------------------------------------- design and parasitics
read_db $build/[dict get $databases $stage]
source $platform/setRC.tcl

proc load_parasitics {} {
    switch $::stage {
        place  { estimate_parasitics -placement }
        groute { estimate_parasitics -global_routing }
        final  { read_spef $::build/final.spef }
    }
}
if {$stage ne "groute"} { load_parasitics }

# Placement times ideal clocks; the port budgets count from the registers' mean arrival once the tree is built.
set ::clock_tree_built [expr {$stage ne "place"}]
read_sdc $sdc
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }

# The global route is run in memory on the clock tree stage, after the constraints as at the start of the detailed
# route stage, whose route depends on them. It is never written.
if {$stage eq "groute"} {
    set_routing_layers -signal $signal_layers
    set_global_routing_layer_adjustment $signal_layers $route_adjust
    global_route -congestion_report_file $out/congestion.rpt -verbose
}
load_parasitics

if {$stage eq "final"} {
    sta::with_output_to_variable text { report_parasitic_annotation }
    if {![regexp {Found (\d+) unannotated} $text -> listed]} {
        puts "paths: FAIL the annotation report could not be read"
        exit 1
    }
    puts "paths: $level $stage annotation: $listed drivers without parasitics"
}

# ---------------------------------------------------------------- path rows
# The columns of scripts/fast_grade.tcl, so that scripts/fast_grade_classes.py reads the rows.
set columns {slack allowed kind start end launch clock_to_output capture crpr setup uncertainty cell_ps
             wire_ps macro_ps stages levels cells}
set macro_masters {fakeram7_256x32 fakeregfile_64x64}

proc ps {seconds} { format %.1f [expr {$seconds * 1e12}] }

# Ideal clocks before the tree launch every register at the edge itself.
proc launch_latency {pin} {
    if {[get_property $pin is_port]} { return "" }
    if {!$::clock_tree_built} { return 0.0 }
    set inst [get_property $pin instance]
    set macro [expr {[get_property $inst ref_name] in $::macro_masters}]
    foreach candidate [get_pins -of_objects $inst] {
        set name [get_property $candidate lib_pin_name]
        if {[get_property $candidate is_register_clock] || ($macro && $name in {clk rclk})} {
            return [get_property $candidate arrival_max_rise]
        }
    }
    return ""
}

# Path points are read through their own methods, since get_property stops taking them past a thousand paths.
proc path_row {end} {
    set slack [get_property $end slack]
    set kind [expr {[$end is_path_delay] ? "bound" : ([$end is_output_delay] ? "output" : "setup")}]
    set uncertainty [format %.1f [expr {([$end target_clk_time] + [$end target_clk_delay] + [$end check_crpr] \
        - [$end margin] - [$end data_required_time]) * 1e12}]]
    set cell 0.0
    set wire 0.0
    set macro 0.0
    set start_delay 0.0
    set launch 0.0
    set stages 0
    set cells {}
    set previous ""
    foreach point [$end points] {
        set pin [$point pin]
        set arrival [expr {[$point arrival] * 1e12}]
        if {$previous eq ""} {
            set latency [launch_latency $pin]
            set launch [format %.1f [expr {[string is double -strict $latency] ? $latency : $arrival}]]
            if {[string is double -strict $latency]} {
                set start_delay [expr {$arrival - $latency}]
                if {[get_property [get_property $pin instance] ref_name] in $::macro_masters} {
                    set macro $start_delay
                }
            }
        } else {
            lassign $previous before_pin before_arrival
            set step [expr {$arrival - $before_arrival}]
            set inst [expr {[get_property $pin is_port] ? "" : [get_property $pin instance]}]
            set before [expr {[get_property $before_pin is_port] ? "" : [get_property $before_pin instance]}]
            if {$inst ne "" && $inst eq $before} {
                set cell [expr {$cell + $step}]
                incr stages
                lappend cells "[get_full_name $inst]:[get_property $inst ref_name]:[format %.1f $step]"
            } else {
                set wire [expr {$wire + $step}]
            }
        }
        set previous [list $pin $arrival]
    }
    set allowed [expr {$kind eq "bound" ? "-" : [format %.1f [expr {$::period - $slack}]]}]
    list [format %.2f $slack] $allowed $kind [get_full_name [get_property $end startpoint]] \
        [get_full_name [get_property $end endpoint]] $launch [format %.1f $start_delay] \
        [ps [$end target_clk_delay]] [ps [$end check_crpr]] [ps [$end margin]] $uncertainty \
        [format %.1f $cell] [format %.1f $wire] [format %.1f $macro] $stages $::level [join $cells " "]
}

proc write_rows {file ends} {
    set channel [open $file w]
    puts $channel [join $::columns \t]
    foreach end $ends { puts $channel [join [path_row $end] \t] }
    close $channel
}

# ---------------------------------------------------------------- worst endpoints
# Each path group gives its worst endpoints, and the worst of them all are kept.
set found [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
set ranked [lsort -real -index 0 [lmap end $found { list [get_property $end slack] $end }]]
set worst [lmap pair [lrange $ranked 0 [expr {$count - 1}]] { lindex $pair 1 }]
write_rows $out/endpoints.tsv $worst

set failing [llength [lmap pair $ranked { if {[lindex $pair 0] >= 0} continue; set pair }]]
puts [format "paths: %s %s $corner setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, %d of the worst %d failing" $level \
    $stage [worst_slack -max] [total_negative_slack -max] [worst_slack -min] $failing [llength $worst]]

set report [open $out/worst.rpt w]
sta::with_output_to_variable text {
    report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
        -format full_clock_expanded -fields {cap slew fanout} -digits 1
}
puts $report $text
close $report

# ---------------------------------------------------------------- macro stages
# The worst path out of every macro clock pin to each endpoint, and the worst path into each macro data pin.
set macros [get_cells -hierarchical -quiet -filter "ref_name == fakeram7_256x32 || ref_name == fakeregfile_64x64" *]
puts "paths: $level $stage [llength $macros] macros"
if {[llength $macros]} {
    set clock_pins [get_pins -of_objects $macros -filter "name == clk || name == rclk"]
    write_rows $out/macro_out.tsv [find_timing_paths -path_delay max -from $clock_pins -group_path_count 1000000 \
        -endpoint_path_count 1]

    set data_pins [get_pins -of_objects $macros -filter "direction == input"]
    set data_pins [lmap pin $data_pins { if {[get_property $pin lib_pin_name] in {clk rclk wclk}} continue; set pin }]
    write_rows $out/macro_in.tsv [find_timing_paths -path_delay max -to $data_pins -group_path_count 1000000 \
        -endpoint_path_count 1]

    # Hold on both sides of the macros, since a moved macro clock trades it too. Each macro pin's own hold slack is
    # kept, to set against its setup slack.
    write_rows $out/macro_in_hold.tsv [find_timing_paths -path_delay min -to $data_pins -group_path_count 1000000 \
        -endpoint_path_count 1]
    foreach {side option pins} [list into -to $data_pins "out of" -from $clock_pins] {
        set path [find_timing_paths -path_delay min $option $pins -group_path_count 1 -endpoint_path_count 1]
        puts [format "paths: %s %s hold %s the macros %.1f ps at $corner" $level $stage $side [get_property $path slack]]
    }
}

puts "paths: $level $stage done"
