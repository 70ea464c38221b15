# -----------------------------------------------------------------------------
# handoff.tcl : top timing view, abstract and constraints
# -----------------------------------------------------------------------------

# One corner a session: with several loaded, every view takes the slow clock-to-output.
set corner $::env(CORNER)
set step   $::env(HANDOFF_STEP)
set stage_corners [list $corner]
source flow/common.tcl
source flow/checks.tcl

set handoff [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "build/handoff"}]
file mkdir $handoff

read_db $build/final.odb
read_spef $build/final.spef

# ---------------------------------------------------------------- constraints
# The timing view would count the port drivers into every arc, and the reader applies its own derates, so the view's
# session leaves both out. The hand-off SDC keeps the functional mode whole.
set ::clock_tree_built 1
if {$step eq "lib"} {
    set source [open $sdc_file]
    set sdc [open $build/handoff_func_$corner.sdc w]
    foreach line [split [read $source] \n] {
        if {[regexp {^\s*set_(driving_cell|timing_derate)\M} $line]} continue
        puts $sdc $line
    }
    close $source
    close $sdc
    read_sdc_strict $build/handoff_func_$corner.sdc
} else {
    read_sdc_strict $sdc_file
}
set_propagated_clock [all_clocks]

# Port loads set by the SDC after the parasitics are timed wrongly until the extraction is read again.
read_spef $build/final.spef
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# ---------------------------------------------------------------- views
if {$step eq "lib"} {
    write_timing_model -library_name ${level}_$corner -cell_name $level $handoff/${level}_$corner.lib
} else {
    write_abstract_lef -bloat_occupied_layers $handoff/$level.lef
    write_sdc -no_timestamp $handoff/$level.sdc
}
