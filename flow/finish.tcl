# -----------------------------------------------------------------------------
# finish.tcl : fill, final checks and final views
# -----------------------------------------------------------------------------

set stage_corners {slow fast}
source flow/common.tcl
source flow/checks.tcl
source flow/corners.tcl

read_db $build/eco.odb
set ::clock_tree_built 1
read_sdc_strict $sdc_file
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

set partition_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $partitions} { dict set partition_pins $inst [$inst findITerm clk] }
}

# ---------------------------------------------------------------- fill
filler_placement $fill_cells
global_connect
check_placement

# ---------------------------------------------------------------- checks
check_macros
check_supplies
check_constrained
drt::check_drc -output_file $build/final_drc.rpt
set report [open $build/final_drc.rpt]
puts "checks: [regexp -all {violation type} [read $report]] router markers"
close $report

# Extraction drops the router's patches, so the views are written first.
write_db      $build/final.odb
write_def     $build/final.def
write_verilog $build/final.v

# ---------------------------------------------------------------- extracted timing
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef
report_design_area
report_clock_skew
report_clock_skew -hold
report_corners "final"
foreach corner $stage_corners {
    report_checks -path_delay max -corner $corner -format full_clock_expanded -digits 1
    report_checks -path_delay min -corner $corner -format full_clock_expanded -digits 1
}
set crossing_title "final"
if {[dict size $partition_pins]} { source [level_file crossings.tcl] }
