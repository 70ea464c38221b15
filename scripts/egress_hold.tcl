# -----------------------------------------------------------------------------
# egress_hold.tcl : egress port hold, with and without hold buffers
# -----------------------------------------------------------------------------

proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

set level  [setting LEVEL wacke_vpu]
set scope  [setting SCOPE alone]
set corner [setting CORNER fast]
set out    [setting EGRESS_DIR build/egress_hold]
set platform [setting PLATFORM_DIR [setting FLOW_HOME {}]/platforms/asap7]
set ::env(PLATFORM_DIR) $platform
file mkdir $out

if {$level ne "wacke_vpu" || $scope ni {alone flat route} || $corner ni {slow fast}} {
    puts "egress: FAIL LEVEL $level, SCOPE $scope, CORNER $corner; expected wacke_vpu, alone, flat or route, and\
        slow or fast"
    exit 1
}

set partitions {lane_cluster scratchpad}
set tags {slow SS fast FF}

# ---------------------------------------------------------------- design
# alone: the top's final netlist and SPEF, each partition as its view of the corner.
# flat:  every level's final netlist and SPEF, as the flat timing check reads them.
# route: the top's clock tree database, routed globally at both corners as its global route stage does.
if {$scope eq "flat"} {
    set ::env(MODE) func
    set ::env(CORNER) $corner
    source scripts/flat_timing_load.tcl
    if {$load_failures} {
        puts "egress: FAIL the flat design lacks parasitics"
        exit 1
    }
} elseif {$scope eq "alone"} {
    set_thread_count [setting THREADS 4]
    source scripts/cell_libraries.tcl
    read_cell_libraries $platform [dict get $tags $corner]
    foreach partition $partitions {
        read_lef build/$partition/$partition.lef
        read_liberty build/$partition/${partition}_$corner.lib
    }
    read_verilog build/$level/final.v
    link_design $level
    read_spef build/$level/final.spef
    set ::clock_tree_built 1
    read_sdc constraints/$level/func.sdc
    set_propagated_clock [all_clocks]
    read_spef build/$level/final.spef
} else {
    source flow/$level/setup.tcl
    set_thread_count [setting THREADS 4]
    define_corners slow fast
    set lib_dir $platform/lib/NLDM
    foreach stage_corner {slow fast} {
        set tag [dict get $tags $stage_corner]
        foreach vt {RVT LVT} {
            foreach group {SIMPLE AO OA INVBUF} {
                set file [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib.gz]] 0]
                read_liberty -corner $stage_corner $file
            }
            read_liberty -corner $stage_corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
        }
        read_liberty -corner $stage_corner $lib_dir/fakeram7_256x32.lib
        read_liberty -corner $stage_corner $lib_dir/fakeregfile_64x64.lib
        foreach partition $partitions {
            read_liberty -corner $stage_corner build/$partition/${partition}_$stage_corner.lib
        }
    }
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach library {asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a fakeram7_256x32 fakeregfile_64x64} {
        read_lef $platform/lef/$library.lef
    }
    foreach partition $partitions { read_lef build/$partition/$partition.lef }
    set_dont_use {DFFHQx4_* DFFLQx4_* *x1p*_ASAP7* *xp*_ASAP7*}

    read_db build/$level/cts.odb
    set ::clock_tree_built 1
    read_sdc constraints/$level/func.sdc
    set_propagated_clock [all_clocks]
    source $platform/setRC.tcl

    # Reserve bound of the revision's change nets
    set bound [expr {[get_property [get_clocks clk] period] - $reserve_ps}]
    foreach net $reserve_nets { set_max_delay $bound -through [get_nets $net] }
    foreach pin $reserve_pins { set_max_delay $bound -to [get_pins $pin] }

    set_routing_layers -signal $signal_layers
    set_global_routing_layer_adjustment $signal_layers $route_adjust
    global_route -allow_congestion
    estimate_parasitics -global_routing
}

# ---------------------------------------------------------------- helpers
# The flow's hold margin, which the top's settings also give
set hold_margin [setting HOLD_MARGIN 20.0]
set egress [get_ports {m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tuser[*] m_axis_tvalid}]
set analysis_corner [expr {$scope eq "route" ? [list -corner $corner] : {}}]

proc inside_partition {name} { string match u_scratchpad/* $name }
proc hold_cell {name} { regexp {^hold\d+$} $name }
proc exact {name} { string map {[ \\[ ] \\] * \\* ? \\?} $name }
proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

proc spread {values} {
    set sorted [lsort -real $values]
    format "min %7.1f  median %7.1f  mean %7.1f  max %7.1f" [lindex $sorted 0] \
        [lindex $sorted [expr {[llength $sorted] / 2}]] [mean $sorted] [lindex $sorted end]
}

# With both corners loaded, a pin's early arrival is the fast corner's and its late arrival the slow corner's.
proc pin_arrivals {pin} {
    list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]
}

# One row a port, from its worst path of the given delay: slack, launch clock pin, reference pin, the capture arrival
# and reconvergence credit of the check, arrival at the first top cell after the partition, and the hold cells on the
# path with their delay. The points are read from the path's report, because the timer's own point objects did not
# stay valid across searches of both delays in one session.
proc port_row {port delay} {
    sta::with_output_to_variable text { report_checks -to $port -path_delay $delay -format json {*}$::analysis_corner }
    set first [string first {"source_path"} $text]
    set last [string first {"target_clock"} $text $first]
    if {$first < 0 || $last < 0} {
        puts "egress: FAIL the report of [get_full_name $port] has no data path"
        exit 1
    }
    set trail {}
    foreach point [regexp -all -inline {\{[^{}]*\}} [string range $text $first $last]] {
        if {![regexp {"pin": "([^"]*)"} $point -> name] || ![regexp {"arrival": ([-+0-9.eE]+)} $point -> arrival]} {
            puts "egress: FAIL a point of the report of [get_full_name $port] could not be read"
            exit 1
        }
        lappend trail [get_pins -quiet [exact $name]] [expr {$arrival * 1e12}]
    }
    set end [lindex [find_timing_paths -to $port -path_delay $delay {*}$::analysis_corner] 0]
    set slack [get_property $end slack]
    set reference [get_property $end endpoint_clock_pin]
    set captured [expr {[$end target_clk_arrival] * 1e12}]
    set crpr [expr {[$end crpr] * 1e12}]

    set launch [get_pins u_scratchpad/clk]
    if {$::scope eq "flat"} {
        foreach candidate [get_pins -of_objects [get_property [lindex $trail 0] instance]] {
            if {[get_property $candidate is_register_clock]} { set launch $candidate }
        }
    }
    set boundary ""
    set cells {}
    set padding 0.0
    set previous ""
    foreach {pin arrival} $trail {
        if {![llength $pin]} continue
        if {$boundary eq "" && ![inside_partition [get_full_name $pin]]} { set boundary $arrival }
        set inst [get_full_name [get_property $pin instance]]
        if {[hold_cell $inst] && [get_property $pin direction] eq "output"} {
            lappend cells $inst
            set padding [expr {$padding + $arrival - $previous}]
        }
        set previous $arrival
    }
    dict create port [get_full_name $port] slack $slack launch [get_full_name $launch] \
        launch_at [pin_arrivals $launch] reference [get_full_name $reference] reference_at [pin_arrivals $reference] \
        captured $captured crpr $crpr boundary $boundary cells $cells padding $padding
}

set columns {port slack_ps launch launch_early_ps launch_late_ps reference reference_early_ps reference_late_ps
             captured_ps crpr_ps boundary_ps hold_cells hold_cell_ps}

proc egress_rows {title {delay min}} {
    set rows [lmap port $::egress { port_row $port $delay }]
    set file [open $::out/${::scope}_${::corner}_$title.csv w]
    puts $file [join $::columns ,]
    foreach row $rows {
        puts $file [join [list [dict get $row port] [dict get $row slack] [dict get $row launch] \
            {*}[dict get $row launch_at] [dict get $row reference] {*}[dict get $row reference_at] \
            [dict get $row captured] [dict get $row crpr] [dict get $row boundary] [llength [dict get $row cells]] \
            [dict get $row padding]] ,]
    }
    close $file
    return $rows
}

# Slack and arrival at the first top cell of each port, from the other scope's file of the same corner.
proc other_rows {title} {
    set file $::out/${::other}_${::corner}_$title.csv
    if {$::scope eq "route" || ![file readable $file]} { return {} }
    set channel [open $file]
    gets $channel
    set found [dict create]
    while {[gets $channel line] >= 0} {
        set fields [split $line ,]
        dict set found [lindex $fields 0] [list [lindex $fields 1] [lindex $fields 10]]
    }
    close $channel
    return $found
}

proc report_rows {title rows} {
    set slacks [lmap row $rows { dict get $row slack }]
    set under [llength [lmap slack $slacks { if {$slack >= $::hold_margin} continue; set slack }]]
    set failing [llength [lmap slack $slacks { if {$slack >= 0} continue; set slack }]]
    puts [format "egress: %-6s %-4s %-14s hold slack %s ps, %d under %.0f ps, %d failing, of %d ports" $::scope \
        $::corner $title [spread $slacks] $under $::hold_margin $failing [llength $slacks]]
    set padding [lmap row $rows { dict get $row padding }]
    set counts [lmap row $rows { llength [dict get $row cells] }]
    puts [format "egress: %-6s %-4s %-14s hold cells on the early path %s ps" $::scope $::corner $title [spread $padding]]
    puts [format "egress: %-6s %-4s %-14s hold cells a path %s" $::scope $::corner $title [spread $counts]]
}

set other [expr {$scope eq "alone" ? "flat" : "alone"}]

# ---------------------------------------------------------------- launch and reference
set shown [get_ports [exact [setting REPORT_PORT {m_axis_tdata[0]}]]]
set rows [egress_rows buffers_in]
report_rows "buffers in" $rows
report_checks -path_delay min -to $shown -format full_clock_expanded -digits 1 {*}$analysis_corner

set launches [dict create]
set references [dict create]
foreach row $rows {
    dict set launches [dict get $row launch] [dict get $row launch_at]
    dict set references [dict get $row reference] [dict get $row reference_at]
}
set kinds [lsort -unique [lmap name [dict keys $launches] { regsub {\[\d+\]} [regsub {^u_scratchpad/} $name {}] {[*]} }]]
puts "egress: $scope $corner launch pins: [dict size $launches] ([join $kinds {, }])"
if {$scope ne "route"} {
    foreach {what index} {early 0 late 1} {
        set times [lmap {name at} $launches { lindex $at $index }]
        puts [format "egress: %-6s %-4s launch clock arrival %-5s %s ps" $scope $corner $what [spread $times]]
    }
}
dict for {name at} $references {
    lassign $at early late
    if {$scope eq "route"} {
        puts "egress: $scope $corner reference $name"
    } else {
        puts [format "egress: %-6s %-4s reference %s early %.1f late %.1f ps" $scope $corner $name $early $late]
    }
}
set captured [lmap row $rows { dict get $row captured }]
set credit [lmap row $rows { dict get $row crpr }]
puts [format "egress: %-6s %-4s hold check capture arrival %s ps" $scope $corner [spread $captured]]
puts [format "egress: %-6s %-4s hold check reconvergence credit %s ps" $scope $corner [spread $credit]]

# In the view the launching registers stand behind the partition's clock pin, so their arrival is the pin's plus the
# view's own clock tree paths, read at the pin's slew.
if {$scope eq "alone"} {
    set view build/scratchpad/scratchpad_$corner.lib
    set channel [open $view]
    set text [read $channel]
    close $channel
    set slew [get_property [get_pins u_scratchpad/clk] slew_min_rise]
    foreach kind {min max} {
        set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)} $kind]
        if {![regexp $pattern $text -> template values]} {
            puts "egress: FAIL $view gives no $kind clock tree path"
            exit 1
        }
        regexp [format {lu_table_template\(%s\) \{[^\}]*index_1\("([^"]+)"\)} $template] $text -> slews
        set slews [split $slews ,]
        set values [split $values ,]
        set i 0
        while {$i < [llength $slews] - 2 && $slew > [lindex $slews [expr {$i + 1}]]} { incr i }
        lassign [lrange $slews $i [expr {$i + 1}]] x0 x1
        lassign [lrange $values $i [expr {$i + 1}]] y0 y1
        dict set insertion $kind [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
    }
    lassign [pin_arrivals [get_pins u_scratchpad/clk]] pin_early pin_late
    puts [format "egress: %-6s %-4s view clock tree path min %.1f max %.1f ps at %.1f ps slew, registers at %.1f to\
        %.1f ps" $scope $corner [dict get $insertion min] [dict get $insertion max] $slew \
        [expr {$pin_early + [dict get $insertion min]}] [expr {$pin_late + [dict get $insertion max]}]]
}

# ---------------------------------------------------------------- arrival at the top
set arrivals [lmap row $rows { dict get $row boundary }]
puts [format "egress: %-6s %-4s arrival at the first top cell %s ps" $scope $corner [spread $arrivals]]
set theirs [other_rows buffers_in]
if {[dict size $theirs]} {
    set arrival_gap {}
    set slack_gap {}
    foreach row $rows {
        lassign [dict get $theirs [dict get $row port]] slack boundary
        lappend arrival_gap [expr {[dict get $row boundary] - $boundary}]
        lappend slack_gap [expr {[dict get $row slack] - $slack}]
    }
    puts [format "egress: %-6s %-4s less %s, arrival at the first top cell %s ps" $scope $corner $other \
        [spread $arrival_gap]]
    puts [format "egress: %-6s %-4s less %s, hold slack, buffers in %s ps" $scope $corner $other [spread $slack_gap]]
}

# ---------------------------------------------------------------- late paths
# The hold cells also stand on the late paths, where the setup budget pays for them.
set late_padding [lmap row [egress_rows late max] { dict get $row padding }]
puts [format "egress: %-6s %-4s hold cells on the late path %s ps" $scope $corner [spread $late_padding]]

# ---------------------------------------------------------------- repair of the stage
# The stage's own repairs, in memory. HOLD_OPTIONS adds options to the hold repair.
proc setup_slacks {} {
    lmap port $::egress { get_property [lindex [find_timing_paths -to $port -path_delay max -corner slow] 0] slack }
}

if {$scope eq "route"} {
    puts [format "egress: %-6s %-4s %-14s setup slack at slow %s ps" $scope $corner "before repair" [spread [setup_slacks]]]
    repair_design
    repair_timing -setup -setup_margin $setup_margin
    set hold_cells [get_lib_cells HB*xp67_ASAP7_75t_R]
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $hold_margin {*}[setting HOLD_OPTIONS {}]
    set_dont_use $hold_cells

    set repaired [egress_rows repaired]
    report_rows "after repair" $repaired
    report_checks -path_delay min -to $shown -format full_clock_expanded -digits 1 {*}$analysis_corner
    set gain {}
    foreach before $rows after $repaired { lappend gain [expr {[dict get $after slack] - [dict get $before slack]}] }
    puts [format "egress: %-6s %-4s %-14s hold slack gained %s ps" $scope $corner "by the repair" [spread $gain]]
    set late_padding [lmap row [egress_rows repaired_late max] { dict get $row padding }]
    puts [format "egress: %-6s %-4s %-14s hold cells on the late path %s ps" $scope $corner "after repair" \
        [spread $late_padding]]
    puts [format "egress: %-6s %-4s %-14s setup slack at slow %s ps" $scope $corner "after repair" [spread [setup_slacks]]]
    puts "egress: $scope $corner done"
    exit 0
}

# ---------------------------------------------------------------- buffers out
# The hold cells of the egress paths come out in memory, and nothing is written. Each must feed one load, so that
# no other path changes. The wires of the removed nets go with them, and the remaining net keeps its parasitics.
set removed [dict create]
set shared {}
foreach row $rows {
    foreach name [dict get $row cells] {
        set net [get_nets -of_objects [get_pins $name/Y]]
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        set ports [get_ports -quiet -of_objects $net]
        if {[llength $loads] + [llength $ports] != 1} {
            lappend shared $name
        } else {
            dict set removed $name 1
        }
    }
}
if {[llength $shared]} {
    puts "egress: FAIL [llength $shared] hold cells on the egress paths feed more than one load: [lrange $shared 0 4]"
    exit 1
}
set before [llength [get_cells -quiet hold*]]
remove_buffers [get_cells [dict keys $removed]]
set after [llength [get_cells -quiet hold*]]
puts "egress: $scope $corner hold cells on the egress paths: [dict size $removed], removed [expr {$before - $after}]"
if {$before - $after != [dict size $removed]} {
    puts "egress: FAIL not every hold cell of the egress paths was removed"
    exit 1
}

set bare [egress_rows buffers_out]
report_rows "buffers out" $bare
report_checks -path_delay min -to $shown -format full_clock_expanded -digits 1 {*}$analysis_corner
set gap {}
foreach with $rows without $bare {
    lappend gap [expr {[dict get $with slack] - [dict get $without slack] - [dict get $with padding]}]
}
puts [format "egress: %-6s %-4s slack lost beyond the hold cells' own delay %s ps" $scope $corner [spread $gap]]

set theirs [other_rows buffers_out]
if {[dict size $theirs]} {
    set slack_gap [lmap row $bare { expr {[dict get $row slack] - [lindex [dict get $theirs [dict get $row port]] 0]} }]
    puts [format "egress: %-6s %-4s less %s, hold slack, buffers out %s ps" $scope $corner $other [spread $slack_gap]]
}
puts "egress: $scope $corner done"
