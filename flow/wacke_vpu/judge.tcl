# -----------------------------------------------------------------------------
# judge.tcl : crossings of one stage at one corner
# -----------------------------------------------------------------------------

# One corner a session, as sign-off reads the partitions' views: with several loaded, a view can take another
# corner's clock-to-output.
set stage_corners [list $::env(CORNER)]
set stage $::env(STAGE)
source flow/common.tcl
source flow/checks.tcl
source flow/corners.tcl

read_db $build/$stage.odb
set ::clock_tree_built 1
read_sdc_strict $sdc_file
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# ---------------------------------------------------------------- parasitics
# Placed stages are timed on estimates, routed ones on extraction, the final one on its own SPEF.
set_wire_rc -clock -layer $clock_layer
if {$stage eq "final"} {
    read_spef $build/final.spef
} elseif {$stage in {droute eco}} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
} else {
    estimate_parasitics -placement
}

set partition_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $partitions} { dict set partition_pins $inst [$inst findITerm clk] }
}

# ---------------------------------------------------------------- report
report_clock_skew
report_corners $stage
set crossing_title $stage
source [level_file crossings.tcl]
