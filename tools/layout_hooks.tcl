# -----------------------------------------------------------------------------
# layout_hooks.tcl : laypnr options beyond OpenROAD's commands
# -----------------------------------------------------------------------------

# laypnr's tree builder trades skew for slack unless -max_skew bounds it.
proc clock_tree_limits {skew} {
    list -max_skew $skew
}

# Timing repair on a routed design, on extracted parasitics, with routing and extraction of each round.
proc repair_routed {rules setup_margin hold_margin {hold_options {}} {design_options {}}} {
    set extra {}
    if {[llength $hold_options]} { set extra [list -hold_args $hold_options] }
    if {[llength $design_options]} { lappend extra -design_args $design_options }
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules] {*}$extra
}

# laypnr's hold repair keeps slack in hand at ends that already meet the margin unless -hold_missed_only is given.
proc hold_missed_options {} {
    list -hold_missed_only
}
