# -----------------------------------------------------------------------------
# abstract.tcl : partition abstract and timing view, one corner
# -----------------------------------------------------------------------------

set level    $::env(LEVEL)
set corner   $::env(CORNER)
set build    [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$level"}]
set platform $::env(PLATFORM_DIR)

set flow_dir        [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "flow"}]
set constraints_dir [expr {[info exists ::env(CONSTRAINTS_DIR)] ? $::env(CONSTRAINTS_DIR) : "constraints"}]
set vt_flavours     {RVT LVT}
set vt_barred       {}
set vt_swap_cells   {}
source $flow_dir/$level/setup.tcl
set_thread_count $threads
source flow/checks.tcl

# ---------------------------------------------------------------- libraries
# One corner a session: with several loaded, every view takes the slow clock-to-output.
set process [dict get {slow SS typical TT fast FF} $corner]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavours {
    read_lef $platform/lef/asap7sc7p5t_28_[dict get {RVT R LVT L SLVT SL} $vt]_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x32.lef
read_lef $platform/lef/fakeregfile_64x64.lef

set lib_dir $platform/lib/NLDM
foreach vt $vt_flavours {
    foreach group {SIMPLE AO OA INVBUF} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_2*.lib.gz]] 0]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram7_256x32.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

read_db $build/final.odb

# ---------------------------------------------------------------- parasitics
# The clock tree's latency enters every arc of the view, so the nets carry the final extraction before the SDC takes
# its port budgets from the registers' mean clock arrival.
read_spef $build/final.spef

# ---------------------------------------------------------------- constraints
# The model would count the port driver into every arc, and the top applies its own derates to the view, so both
# are left out of the partition's constraints here.
set views $build/views
file mkdir $views
set source [open $constraints_dir/$level/func.sdc]
set sdc [open $views/func_$corner.sdc w]
foreach line [split [read $source] \n] {
    if {[regexp {^\s*set_(driving_cell|timing_derate)\M} $line]} continue
    puts $sdc $line
}
close $source
close $sdc

set ::clock_tree_built 1
read_sdc_strict $views/func_$corner.sdc
set_propagated_clock [all_clocks]

# Port loads set by the SDC after the parasitics are timed wrongly until the extraction is read again.
read_spef $build/final.spef
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# ---------------------------------------------------------------- views
write_timing_model -library_name ${level}_$corner -cell_name $level $build/${level}_$corner.lib

# The abstract is written once, beside the slow view.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/$level.lef
}
