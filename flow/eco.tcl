# -----------------------------------------------------------------------------
# eco.tcl : timing repair on the routed database
# -----------------------------------------------------------------------------

set stage_corners {slow fast}
source flow/common.tcl
source flow/checks.tcl
source flow/corners.tcl

read_db $build/droute.odb
set ::clock_tree_built 1
read_sdc_strict $sdc_file
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# The revision's change nets keep their setup reserve through this stage's repairs (bound_reserve in common.tcl).
bound_reserve
set_routing_layers -signal $signal_layers

# Crossings between the top and its partitions are reported at each step of a level that has partitions.
set partition_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $partitions} { dict set partition_pins $inst [$inst findITerm clk] }
}

# ---------------------------------------------------------------- routed timing
set rules $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $rules
report_corners "routed"
set crossing_title "routed"
if {[dict size $partition_pins]} { source [level_file crossings.tcl] }

# ---------------------------------------------------------------- partition clocks
# The top's delay chains are set again on the routed wires, ahead of the repair.
if {[dict size $partition_pins]} {
    set clock_tree_routed 1
    source [level_file partition_clocks.tcl]
    if {$clock_cells_changed} {
        report_corners "balanced"
        set crossing_title "balanced"
        source [level_file crossings.tcl]
    }
}

# ---------------------------------------------------------------- repair
# Paths that the routed wires left short of setup or hold are repaired on extracted parasitics, in rounds that each
# place, route and extract the changed nets again. The repair is the layout tool's own, so it comes from its hooks.
# A revision may repair slew in this stage with a share of each limit in hand, since the sign-off extraction reads
# slews a little higher than the flow's; the repair then runs whatever the slack.
if {![info exists routed_slew_margin]} { set routed_slew_margin 0 }
set design_options [expr {$routed_slew_margin > 0 ? [list -slew_margin $routed_slew_margin] : {}}]

set missed [expr {$routed_slew_margin > 0}]
foreach corner $stage_corners {
    if {[worst_slack -max -corner $corner] < 0 || [worst_slack -min -corner $corner] < $routed_hold_floor} { set missed 1 }
}
if {$missed} {
    source $::env(LAYOUT_HOOKS)
    set hold_cells [get_lib_cells HB*xp67_ASAP7_75t_R]
    unset_dont_use $hold_cells
    if {[llength $vt_swap_cells]} { unset_dont_use $vt_swap_cells }
    repair_routed $rules $setup_margin $hold_margin [hold_options] $design_options
    if {[llength $vt_swap_cells]} { set_dont_use $vt_swap_cells }
    set_dont_use $hold_cells
    extract_parasitics -ext_model_file $rules
    report_corners "after repair"
    set crossing_title "after repair"
    if {[dict size $partition_pins]} { source [level_file crossings.tcl] }
}
drt::check_drc -output_file $build/eco_drc.rpt
set report [open $build/eco_drc.rpt]
puts "checks: [regexp -all {violation type} [read $report]] router markers"
close $report

write_db  $build/eco.odb
write_def $build/eco.def
