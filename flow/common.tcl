# -----------------------------------------------------------------------------
# common.tcl : libraries and settings of a level
# -----------------------------------------------------------------------------

set level    $::env(LEVEL)
set build    build/$level
set platform $::env(PLATFORM_DIR)
set_thread_count 4

source flow/$level/setup.tcl

# ---------------------------------------------------------------- libraries
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_lef $platform/lef/fakeregfile_64x64.lef

set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT} {
    foreach group {SIMPLE AO OA INVBUF} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram7_256x32.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

# Hardened partitions stand in the top as their abstracts and slow timing views.
foreach block $partitions {
    read_lef build/$block/$block.lef
    read_liberty build/$block/${block}_slow.lib
}

set_dont_use {DFFHQx4_* DFFLQx4_* *x1p*_ASAP7* *xp*_ASAP7*}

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
