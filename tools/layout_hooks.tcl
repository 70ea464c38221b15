# -----------------------------------------------------------------------------
# layout_hooks.tcl : laypnr options beyond OpenROAD's commands
# -----------------------------------------------------------------------------

# laypnr's tree builder trades skew for slack unless -max_skew bounds it.
proc clock_tree_limits {skew} {
    list -max_skew $skew
}

# Timing repair on a routed design, on extracted parasitics, with routing and extraction of each round.
proc repair_routed {rules setup_margin hold_margin} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules]
}
