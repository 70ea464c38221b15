# -----------------------------------------------------------------------------
# common.tcl : libraries and settings of a level
# -----------------------------------------------------------------------------

set level    $::env(LEVEL)
set build    [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$level"}]
set platform $::env(PLATFORM_DIR)

# ---------------------------------------------------------------- revision folders
# A revision laid out in full has settings and constraints of its own, in the folders that FLOW_DIR and
# CONSTRAINTS_DIR name. A level script that the revision leaves out is A0's.
set flow_dir        [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "flow"}]
set constraints_dir [expr {[info exists ::env(CONSTRAINTS_DIR)] ? $::env(CONSTRAINTS_DIR) : "constraints"}]
set sdc_file        $constraints_dir/$level/func.sdc

proc level_file {name} {
    set own $::flow_dir/$::level/$name
    expr {[file exists $own] ? $own : "flow/$::level/$name"}
}

# Threshold flavours read, those barred from every repair, and those that only a late swap may take.
set vt_flavours   {RVT LVT}
set vt_barred     {}
set vt_swap_cells {}

# Options of timing-driven placement, the macros' clock arrival against their registers' mean, and the hold slack
# under which the routed ECO repairs.
set place_options      {}
set macro_clock_offset 0.0
set routed_hold_floor  0.0

# Hold repair may keep slack in hand at ends that already meet the margin; a revision can turn that off.
set hold_at_margin   0

source $flow_dir/$level/setup.tcl
set_thread_count $threads

# ---------------------------------------------------------------- libraries
set vt_lef {RVT R LVT L SLVT SL}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavours {
    read_lef $platform/lef/asap7sc7p5t_28_[dict get $vt_lef $vt]_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x32.lef
read_lef $platform/lef/fakeregfile_64x64.lef

# Stages up to placement time the slow corner alone. A stage that sets stage_corners before this file is sourced
# reads each corner's own libraries, and the macros' single views in every corner. Where a group ships in two
# releases (SIMPLE RVT at FF), the older one is read, as in the platform's own lists.
set lib_dir $platform/lib/NLDM
set corner_tags {slow SS fast FF typical TT}
set corners [expr {[info exists stage_corners] ? $stage_corners : {}}]
if {[llength $corners]} { define_corners {*}$corners }

proc read_corner_liberty {corner file} {
    if {$corner eq ""} { read_liberty $file } else { read_liberty -corner $corner $file }
}

foreach corner [expr {[llength $corners] ? $corners : {{}}}] {
    set tag [expr {$corner eq "" ? "SS" : [dict get $corner_tags $corner]}]
    foreach vt $vt_flavours {
        foreach group {SIMPLE AO OA INVBUF} {
            read_corner_liberty $corner [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib.gz]] 0]
        }
        read_corner_liberty $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    read_corner_liberty $corner $lib_dir/fakeram7_256x32.lib
    read_corner_liberty $corner $lib_dir/fakeregfile_64x64.lib
}

# Hardened partitions stand in the top as their abstracts and timing views, read from VIEWS_PARTITION where it is set.
foreach block $partitions {
    set views [expr {[info exists ::env(VIEWS_$block)] ? $::env(VIEWS_$block) : "build/$block"}]
    read_lef $views/$block.lef
    foreach corner [expr {[llength $corners] ? $corners : {{}}}] {
        read_corner_liberty $corner $views/${block}_[expr {$corner eq "" ? "slow" : $corner}].lib
    }
}

set_dont_use {DFFHQx4_* DFFLQx4_* *x1p*_ASAP7* *xp*_ASAP7*}
if {[llength $vt_barred]} { set_dont_use $vt_barred }

# ---------------------------------------------------------------- helpers
proc microns {dbu} {
    expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

proc dbu {microns} {
    expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}
}

# Snaps up to a whole number of rows.
proc on_rows {microns} {
    expr {ceil($microns / 0.27) * 0.27}
}

proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
    }
    lsort -command by_index $found
}

# Orders instances by the numbers in their names, so that g_bank[10] follows g_bank[9].
proc by_index {a b} {
    set left  [regexp -all -inline {\d+} [$a getName]]
    set right [regexp -all -inline {\d+} [$b getName]]
    foreach x $left y $right {
        if {$x eq ""} { return -1 }
        if {$y eq ""} { return 1 }
        if {$x != $y} { return [expr {$x < $y ? -1 : 1}] }
    }
    string compare [$a getName] [$b getName]
}

# Cell and macro area in um2, with each flop counted as the scan flop that replaces it.
proc level_area {} {
    set cells 0.0
    set macros 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set twin [scan_twin [$master getName]]
        if {$twin ne ""} { set master [[ord::get_db] findMaster $twin] }
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } else {
            set cells [expr {$cells + $area}]
        }
    }
    list $cells $macros
}

# DFFHQNx2_ASAP7_75t_R has the twin SDFHx2_ASAP7_75t_R; the synchronizers' DFFASRHQN has none.
proc scan_twin {name} {
    if {[regexp {^DFF([HL])QNx([1-3])_(ASAP7_75t_[RL])$} $name -> edge size flavour]} {
        return SDF${edge}x${size}_$flavour
    }
    return ""
}

# Ports of the block whose names match one of the patterns.
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
    }
    return $names
}

# The revision's change nets must keep their setup reserve, and repair only works on failing paths. In each session
# that repairs, paths through the nets and into the listed register pins are bounded by the period less the reserve.
# The sign-off SDC does not carry the bound.
proc bound_reserve {} {
    set bound [expr {[get_property [get_clocks clk] period] - $::reserve_ps}]
    foreach net $::reserve_nets {
        set_max_delay $bound -through [get_nets $net]
    }
    foreach pin $::reserve_pins {
        set_max_delay $bound -to [get_pins $pin]
    }
}

# Paths that still miss once sizing and buffering are done take the late threshold flavour, a cell at a time and in
# place, up to zero slack alone. Nothing is swapped where setup is met or the level's settings name no such cells.
proc swap_late_vt {} {
    if {![llength $::vt_swap_cells] || [worst_slack -max] >= 0} return
    unset_dont_use $::vt_swap_cells
    repair_timing -setup -setup_margin 0 -sequence vt_swap
    set_dont_use $::vt_swap_cells
}

# Options of every hold repair. Holding repair to the ends that miss the margin is the layout tool's own option, so it
# comes from the tool's hooks.
proc hold_options {} {
    if {!$::hold_at_margin} { return {} }
    source $::env(LAYOUT_HOOKS)
    hold_missed_options
}
