# -----------------------------------------------------------------------------
# fast_grade.tcl : setup timing of the release at a shorter period
# -----------------------------------------------------------------------------

proc setting {name default} {
    expr {[info exists ::env($name)] ? $::env($name) : $default}
}

set scope     [setting SCOPE flat]
set period    [setting PERIOD 1000]
set threshold [setting VT built]
set rounds    [setting SLVT_ROUNDS 4]
set platform  $::env(PLATFORM_DIR)
set out       [setting FAST_DIR build/fast_grade]/${scope}_$threshold
file mkdir $out

set levels {wacke_vpu lane_cluster scratchpad}
if {$scope ni [concat flat $levels] || $threshold ni {built best}} {
    puts "fast: FAIL SCOPE $scope and VT $threshold, expected flat or a level, and built or best"
    exit 1
}

# ---------------------------------------------------------------- constraints
# Each level's released functional SDC, with the period of clk alone replaced. Everything else stays as released,
# so port budgets keep their values in ps and the one-period bounds of the reset and APB crossings keep 1176 ps.
proc derive_sdc {level} {
    set source [open constraints/$level/func.sdc]
    set text [read $source]
    close $source
    set count [regsub -all -line {^(create_clock -name clk -period )\d+} $text "\\1$::period" text]
    if {$count != 1} {
        puts "fast: FAIL constraints/$level/func.sdc has $count clk periods, expected one"
        exit 1
    }
    set file $::out/${level}_func.sdc
    set sdc [open $file w]
    puts -nonewline $sdc $text
    close $sdc
    return $file
}

# ---------------------------------------------------------------- design
if {$scope eq "flat"} {
    set ::env(MODE) func
    set ::env(CORNER) slow
    set ::env(SDC) [derive_sdc wacke_vpu]
    source scripts/flat_timing_load.tcl
    set failures $load_failures
} else {
    set level $scope
    set sdc [derive_sdc $level]
    set netlist [setting NETLIST_$level build/$level/final.v]
    set parasitics [setting SPEF_$level build/$level/final.spef]
    set partitions [expr {$level eq "wacke_vpu" ? {lane_cluster scratchpad} : {}}]
    set views [lmap partition $partitions { setting VIEWS_$partition build/$partition }]
    set inputs [list $netlist $parasitics]
    foreach partition $partitions dir $views {
        lappend inputs $dir/$partition.lef $dir/${partition}_slow.lib
    }
    foreach file $inputs {
        if {![file readable $file]} {
            puts "fast: FAIL missing file $file"
            exit 1
        }
    }
    set_thread_count [setting THREADS 4]

    source scripts/cell_libraries.tcl
    read_cell_libraries $platform SS

    # The top sees each partition as its slow timing view, as in its own layout and sign-off.
    foreach partition $partitions dir $views {
        read_lef $dir/$partition.lef
        read_liberty $dir/${partition}_slow.lib
    }

    read_verilog $netlist
    link_design $level
    read_spef $parasitics
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    read_spef $parasitics

    # The flat session checks every loaded net; a level alone only reports the count.
    sta::with_output_to_variable text { report_parasitic_annotation }
    if {![regexp {Found (\d+) unannotated} $text -> listed]} {
        puts "fast: FAIL the annotation report could not be read"
        exit 1
    }
    puts "fast: $level annotation: $listed drivers without parasitics, unused outputs of spare cells and adders among\
        them"
    set failures 0
}

# ---------------------------------------------------------------- names
set copies [expr {$scope eq "flat" ? {u_cluster0 u_cluster1 u_cluster2 u_cluster3 u_scratchpad} : {}}]
set copy_level {u_cluster0 lane_cluster u_cluster1 lane_cluster u_cluster2 lane_cluster u_cluster3 lane_cluster
                u_scratchpad scratchpad}
set macro_masters {fakeram7_256x32 fakeregfile_64x64}

proc level_of {name} {
    foreach copy $::copies {
        if {[string match $copy/* $name]} { return [dict get $::copy_level $copy] }
    }
    expr {$::scope eq "flat" ? "wacke_vpu" : $::scope}
}

# A cluster copy's cell under the name it has in the hardened cluster.
proc local_name {name} {
    regsub {^u_cluster[0-3]/} $name {} name
    regsub {^u_scratchpad/} $name {} name
    return $name
}

proc ps {seconds} { format %.1f [expr {$seconds * 1e12}] }

# ---------------------------------------------------------------- threshold voltage
# Standard cells of the data paths change to their SLVT twin in memory, and no database is written. The clock tree
# keeps its cells, and so do the buffers of hold repair, whose delay the hold checks at FF still need. Fill, taps
# and decaps have no timing and no twin.
proc leaf_cells {} {
    get_cells -hierarchical -quiet -filter "is_hierarchical == false" *
}

proc slvt_twin {ref} {
    if {![regexp {^(.*_ASAP7_75t_)[RL]$} $ref -> stem]} { return "" }
    if {[regexp {^(FILLER|TAPCELL|DECAP)} $ref]} { return "" }
    return ${stem}SL
}

proc on_clock_tree {inst} {
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
        if {[sta::is_clock $pin]} { return 1 }
    }
    return 0
}

# SLVT_HOLD_BUFFERS=1 changes the buffers of hold repair too, by the names that repair gives them.
set swap_hold_buffers [setting SLVT_HOLD_BUFFERS 0]
proc kept_hold_buffer {inst} {
    expr {!$::swap_hold_buffers && [regexp {(^|/)hold\d+$} [get_full_name $inst]]}
}

# The clock tree is looked up before any cell changes, because each change has the timer find the clock network again.
proc swap_to_slvt {insts} {
    set changes {}
    foreach inst $insts {
        set twin [slvt_twin [get_property $inst ref_name]]
        if {$twin eq "" || [kept_hold_buffer $inst] || [on_clock_tree $inst]} continue
        lappend changes $inst $twin
    }
    set swapped {}
    foreach {inst twin} $changes {
        replace_cell $inst $twin
        lappend swapped [get_full_name $inst]
    }
    return $swapped
}

# Cells that count toward a level's threshold mix, as the layout targets count them.
proc counted {ref} {
    expr {![regexp {^(FILLER|TAPCELL|DECAP)} $ref] && $ref ni $::macro_masters && $ref ni {lane_cluster scratchpad}}
}

set census [dict create]
foreach inst [leaf_cells] {
    set ref [get_property $inst ref_name]
    if {![counted $ref]} continue
    set name [get_full_name $inst]
    set level [level_of $name]
    if {$level eq "lane_cluster" && ![string match u_cluster0/* $name] && $scope eq "flat"} continue
    dict incr census $level
    if {[string match *_SL $ref]} { dict incr census $level,slvt }
}
dict for {key count} $census {
    if {[string match *,* $key]} continue
    set slvt [expr {[dict exists $census $key,slvt] ? [dict get $census $key,slvt] : 0}]
    puts [format "fast: cells %-12s %7d, SLVT %d as built, 25%% cap %d" $key $count $slvt [expr {$count / 4}]]
}

if {$threshold eq "best"} {
    set swapped [swap_to_slvt [leaf_cells]]
    puts "fast: $scope best Vt: [llength $swapped] cells changed to SLVT in memory"
}

# ---------------------------------------------------------------- path rows
# One line a path: slack and the period it allows, its ends, its clock arrivals, its cell and wire delay, the levels
# it passes and its cells. A bound set by set_max_delay allows no period.
set columns {slack allowed kind start end launch clock_to_output capture crpr setup uncertainty cell_ps
             wire_ps macro_ps stages levels cells}

# Late clock arrival at the register or macro that launches from the pin; empty for a port.
proc launch_latency {pin} {
    if {[get_property $pin is_port]} { return "" }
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

# The points of a path are read through their own methods: past the thousandth path of a query the timer's
# get_property no longer takes them.
proc path_row {end} {
    set slack [get_property $end slack]
    set kind [expr {[$end is_path_delay] ? "bound" : ([$end is_output_delay] ? "output" : "setup")}]
    set capture [ps [$end target_clk_delay]]
    set crpr [ps [$end check_crpr]]
    set setup [ps [$end margin]]
    set uncertainty [format %.1f [expr {([$end target_clk_time] + [$end target_clk_delay] + [$end check_crpr] \
        - [$end margin] - [$end data_required_time]) * 1e12}]]
    set cell 0.0
    set wire 0.0
    set macro 0.0
    set start_delay 0.0
    set stages 0
    set cells {}
    set path_levels {}
    set previous ""
    foreach point [$end points] {
        set pin [$point pin]
        set arrival [expr {[$point arrival] * 1e12}]
        set name [get_full_name $pin]
        set level [level_of $name]
        if {[lindex $path_levels end] ne $level} { lappend path_levels $level }
        if {$previous ne ""} {
            lassign $previous before_pin before_arrival
            set step [expr {$arrival - $before_arrival}]
            set inst [expr {[get_property $pin is_port] ? "" : [get_property $pin instance]}]
            set before_inst [expr {[get_property $before_pin is_port] ? "" : [get_property $before_pin instance]}]
            if {$inst ne "" && $inst eq $before_inst} {
                set ref [get_property $inst ref_name]
                set cell [expr {$cell + $step}]
                incr stages
                lappend cells "[get_full_name $inst]:$ref:[format %.1f $step]"
            } else {
                set wire [expr {$wire + $step}]
            }
        } else {
            set latency [launch_latency $pin]
            if {[string is double -strict $latency]} {
                set launch [format %.1f $latency]
                set start_delay [expr {$arrival - $latency}]
                if {[get_property [get_property $pin instance] ref_name] in $::macro_masters} { set macro $start_delay }
            } else {
                set launch [format %.1f $arrival]
                set start_delay 0.0
            }
        }
        set previous [list $pin $arrival]
    }
    set allowed [expr {$kind eq "bound" ? "-" : [format %.1f [expr {$::period - $slack}]]}]
    list [format %.2f $slack] $allowed $kind [get_full_name [get_property $end startpoint]] \
        [get_full_name [get_property $end endpoint]] $launch [format %.1f $start_delay] $capture $crpr $setup \
        $uncertainty [format %.1f $cell] [format %.1f $wire] [format %.1f $macro] $stages [join $path_levels >] \
        [join $cells " "]
}

proc write_rows {file ends {access w}} {
    set channel [open $file $access]
    if {$access eq "w"} { puts $channel [join $::columns \t] }
    foreach end $ends { puts $channel [join [path_row $end] \t] }
    close $channel
}

proc failing_ends {} {
    find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1 -slack_max 0
}

proc summary {title ends} {
    set worst [worst_slack -max]
    set total [tcl::mathop::+ 0 {*}[lmap end $ends { get_property $end slack }]]
    puts [format "fast: %-26s setup at %d ps: WNS %8.1f ps, TNS %11.1f ps, %6d failing endpoints" $title $::period \
        $worst $total [llength $ends]]
}

# ---------------------------------------------------------------- failing endpoints
# Endpoints a little above zero slack are listed too, so that the period a group of paths allows can be read where
# it meets the new period.
set ends [failing_ends]
summary "$scope $threshold" $ends
set dump_slack [setting DUMP_SLACK 150]
write_rows $out/endpoints.tsv [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1 \
    -slack_max $dump_slack]
puts "fast: hold WNS [format %.1f [worst_slack -min]] ps (the period does not enter it)"

# The reset and APB crossings keep their released bound of 1176 ps. Those that a bound of one new period would fail
# are counted here, apart from the classes.
set bounded [lmap end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max [expr {1176 - $period}]] { if {![$end is_path_delay]} continue; set end }]
set worst [expr {[llength $bounded] ? [tcl::mathfunc::min {*}[lmap end $bounded { get_property $end slack }]] : "none"}]
puts "fast: [llength $bounded] endpoints under set_max_delay 1176 would fail a bound of $period ps, worst slack at\
    1176 ps $worst"

# ---------------------------------------------------------------- worst paths
set report [open $out/worst.rpt w]
sta::with_output_to_variable text {
    report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack \
        -format full_clock_expanded -fields {cap slew fanout} -digits 1
}
puts $report $text
close $report

# ---------------------------------------------------------------- macro stages
# Every endpoint that a macro's read data reaches, with its worst path. Into the macros, each group of launching
# registers, macros or ports is timed on its own, so that every stage keeps its own worst path at each macro pin.
set macros [get_cells -hierarchical -quiet -filter "ref_name == fakeram7_256x32 || ref_name == fakeregfile_64x64" *]
puts "fast: [llength $macros] macros"
if {[llength $macros]} {
    set clock_pins [get_pins -of_objects $macros -filter "name == clk || name == rclk"]
    write_rows $out/macro_out.tsv [find_timing_paths -path_delay max -from $clock_pins -group_path_count 1000000 \
        -endpoint_path_count 1]

    set data_pins [get_pins -of_objects $macros -filter "direction == input"]
    set data_pins [lmap pin $data_pins { if {[get_property $pin lib_pin_name] in {clk rclk wclk}} continue; set pin }]
    set groups [dict create]
    foreach start [get_fanin -to $data_pins -flat -startpoints_only] {
        set key [regsub -all {\[\d+\]} [get_full_name $start] {[*]}]
        dict lappend groups [regsub {^u_cluster[0-3]/} $key {u_cluster*/}] $start
    }
    write_rows $out/macro_in.tsv {}
    dict for {key starts} $groups {
        write_rows $out/macro_in.tsv [find_timing_paths -path_delay max -from $starts -to $data_pins \
            -group_path_count 1000000 -endpoint_path_count 1] a
    }
    puts "fast: paths into the macros from [dict size $groups] groups of startpoints"
}

# ---------------------------------------------------------------- SLVT trial
# Flat and as built only: the cells of every failing path change to SLVT, and the timing is taken again, for a few
# rounds. The cells changed at each level, a cluster counted once for its four copies, estimate what Vt alone costs.
if {$scope eq "flat" && $threshold eq "built"} {
    set changed [dict create]
    set ends [failing_ends]
    for {set round 1} {$round <= $rounds && [llength $ends]} {incr round} {
        set insts {}
        foreach end $ends {
            foreach point [$end points] {
                set pin [$point pin]
                if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
                lappend insts [get_property $pin instance]
            }
        }
        set swapped [swap_to_slvt [lsort -unique $insts]]
        foreach name $swapped { dict set changed [level_of $name] [local_name $name] 1 }
        set ends [failing_ends]
        summary "trial round $round" $ends
        foreach level $levels {
            set count [expr {[dict exists $changed $level] ? [dict size [dict get $changed $level]] : 0}]
            puts [format "fast:   %-12s %6d cells changed so far, %5.1f%% of %d" $level $count \
                [expr {100.0 * $count / [dict get $census $level]}] [dict get $census $level]]
        }
        if {![llength $swapped]} break
    }
    write_rows $out/trial_failing.tsv $ends
    puts "fast: trial hold WNS [format %.1f [worst_slack -min]] ps at this corner"
}

puts "fast: $scope $threshold done"
exit [expr {$failures ? 1 : 0}]
