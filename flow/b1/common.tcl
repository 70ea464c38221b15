# -----------------------------------------------------------------------------
# common.tcl : B1 metal-only ECO steps shared by the levels
# -----------------------------------------------------------------------------

set level    $::env(LEVEL)
set a0       [expr {[info exists ::env(A0_DIR)] ? $::env(A0_DIR) : "build/$level"}]
set build    [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/b1/$level"}]
set platform $::env(PLATFORM_DIR)
set step     $::env(B1_STEP)

source flow/$level/setup.tcl
source flow/checks.tcl
source flow/corners.tcl

# The patch routes a few dozen nets, so the ECO keeps to a thread count of its own.
set threads 4
set_thread_count $threads

# ---------------------------------------------------------------- libraries
# As the flow's own sessions read them, except that a partition's views come from the folder that B1_VIEWS names for
# it (partition=folder), so that the B1 top is timed against the B1 partitions.
set view_dirs [dict create]
foreach pair [expr {[info exists ::env(B1_VIEWS)] ? $::env(B1_VIEWS) : ""}] {
    lassign [split $pair =] block folder
    dict set view_dirs $block $folder
}

proc read_libraries {corners} {
    global platform partitions view_dirs
    foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef
                 fakeram7_256x32.lef fakeregfile_64x64.lef} {
        read_lef $platform/lef/$lef
    }
    if {[llength $corners]} { define_corners {*}$corners }
    set lib_dir $platform/lib/NLDM
    set tags {slow SS fast FF typical TT}
    foreach corner [expr {[llength $corners] ? $corners : {{}}}] {
        set tag [expr {$corner eq "" ? "SS" : [dict get $tags $corner]}]
        set files {}
        foreach vt {RVT LVT} {
            foreach group {SIMPLE AO OA INVBUF} {
                lappend files [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib.gz]] 0]
            }
            lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
        }
        lappend files $lib_dir/fakeram7_256x32.lib $lib_dir/fakeregfile_64x64.lib
        foreach block $partitions {
            set folder [expr {[dict exists $view_dirs $block] ? [dict get $view_dirs $block] : "build/$block"}]
            lappend files $folder/${block}_[expr {$corner eq "" ? "slow" : $corner}].lib
        }
        foreach file $files {
            if {$corner eq ""} { read_liberty $file } else { read_liberty -corner $corner $file }
        }
    }
    foreach block $partitions {
        set folder [expr {[dict exists $view_dirs $block] ? [dict get $view_dirs $block] : "build/$block"}]
        read_lef $folder/$block.lef
    }
}

# ---------------------------------------------------------------- patch
# Applies the edits that flow/b1/patch.py wrote, on A0's final database, and gives the names of the nets whose pins
# changed. Every edit names the net it expects, so an A0 database that has moved on from the table stops here.
proc apply_edits {file} {
    set block [ord::get_db_block]
    set changed {}
    set table [open $file]
    foreach line [split [read $table] \n] {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        lassign [split $line \t] action name pin net_name
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "patch: no instance $name" }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "patch: no pin $name/$pin" }
        # Spares, the anchor nets and their drivers are dont_touch in A0; the mark is lifted for the edit alone.
        if {$action eq "disconnect"} {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getName] ne $net_name} {
                error "patch: $name/$pin is not on $net_name"
            }
        } else {
            set net [$block findNet $net_name]
            if {$net eq "NULL"} { set net [odb::dbNet_create $block $net_name] }
            if {[$iterm getNet] ne "NULL"} { error "patch: $name/$pin is still connected" }
        }
        set held [list [$inst isDoNotTouch] [$net isDoNotTouch]]
        $inst setDoNotTouch 0
        $net setDoNotTouch 0
        if {$action eq "disconnect"} { $iterm disconnect } else { $iterm connect $net }
        $inst setDoNotTouch [lindex $held 0]
        $net setDoNotTouch [lindex $held 1]
        if {$net_name ni $changed} { lappend changed $net_name }
    }
    close $table
    return $changed
}

# ---------------------------------------------------------------- held wires
# The router rips up and moves neighbouring wires even when they are fixed, so every net but the changed ones becomes
# special for the routing session, with its wires and vias as special shapes. The session's database is thrown away:
# only the changed nets' routes are taken from it.
proc hold_wires {changed} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set itr [odb::new_dbWireShapeItr]
    set shape [odb::new_dbShape]
    set held 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getName] in $changed} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set swire [odb::dbSWire_create $net ROUTED]
        $itr begin $wire
        while {[$itr next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                set box [$via getBBox]
                odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
        }
        odb::dbWire_destroy $wire
        $net setSpecial
        incr held
    }
    puts "held: $held nets"
}

# Routes the changed nets and gives the names of the nets that the route holds. The changed nets can meet at
# neighbouring spare pins where held wires leave them too few tracks, and no further iteration resolves that. The held
# signal nets with a wire on the layer of a remaining violation, within 0.1 um of it, are then released and routed
# again with the changed nets, twice at most. Only their wires above M1 and their V1 vias can move.
proc route_changed {changed bottom top} {
    global build
    set block [ord::get_db_block]
    set scale [[ord::get_db_tech] getDbUnitsPerMicron]
    set routed $changed
    for {set round 0} {$round < 3} {incr round} {
        if {$round} { global_route -verbose }
        detailed_route -output_drc $build/route_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
        set report [open $build/route_drc.rpt]
        set text [read $report]
        close $report
        set number {([-\d.]+)}
        set boxes [regexp -all -inline "bbox = \\($number, $number\\) - \\($number, $number\\) on Layer (\\S+)" $text]
        set released {}
        foreach {match x1 y1 x2 y2 layer} $boxes {
            set margin 0.1
            lassign [lmap value [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] \
                                      [expr {$y2 + $margin}]] { expr {round($value * $scale)} }] left low right high
            foreach net [$block getNets] {
                if {![$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getName] in $routed} continue
                foreach swire [$net getSWires] {
                    foreach shape [$swire getWires] {
                        set shape_layer [$shape getTechLayer]
                        if {$shape_layer eq "NULL" || [$shape_layer getName] ne $layer} continue
                        if {[$shape xMax] < $left || [$shape xMin] > $right} continue
                        if {[$shape yMax] < $low || [$shape yMin] > $high} continue
                        if {[$net getName] ni $released} { lappend released [$net getName] }
                    }
                }
            }
        }
        puts "route: round $round, [expr {[llength $boxes] / 6}] violations, [llength $released] held nets released"
        if {![llength $boxes] || ![llength $released]} break
        foreach name $released {
            set net [$block findNet $name]
            foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
            $net clearSpecial
            lappend routed $name
        }
        foreach name $routed {
            set wire [[$block findNet $name] getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
    }
    return $routed
}

# ---------------------------------------------------------------- timing
# Nets that the patch's gates and flops drive, from the spare table.
proc patch_nets {file} {
    set nets {}
    set table [open $file]
    foreach line [split [read $table] \n] {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        lappend nets [lindex [split $line \t] 5]
    }
    close $table
    return $nets
}

proc query_name {name} { string map {[ \\[ ] \\]} $name }

proc report_path {title corner delay paths} {
    foreach path $paths {
        puts [format "patch %-12s %-5s %-4s slack %8.1f  %s -> %s" $title $corner $delay [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}

# Worst slack of each corner, the worst paths through the nets that the patch drives, and the setup slack on the
# level's reserve nets and pins, which A0 kept for the patch.
proc report_patch {title nets} {
    report_corners $title
    set patch [get_nets -quiet [lmap name $nets { query_name $name }]]
    foreach corner $::stage_corners {
        foreach delay {max min} {
            if {[llength $patch]} {
                report_path $title $corner $delay [find_timing_paths -through $patch -path_delay $delay -corner $corner]
            }
        }
        foreach name $::reserve_nets {
            set paths [find_timing_paths -through [get_nets [query_name $name]] -path_delay max -corner $corner]
            puts [format "reserve %-12s %-5s through %s: %+.1f ps" $title $corner $name [get_property [lindex $paths 0] slack]]
        }
        foreach name $::reserve_pins {
            set paths [find_timing_paths -to [get_pins [query_name $name]] -path_delay max -corner $corner]
            puts [format "reserve %-12s %-5s into %s: %+.1f ps" $title $corner $name [get_property [lindex $paths 0] slack]]
        }
    }
}
