# -----------------------------------------------------------------------------
# layout_hooks.tcl : laypnr options beyond OpenROAD's commands
# -----------------------------------------------------------------------------

# laypnr's tree builder trades skew for slack unless -max_skew bounds it.
proc clock_tree_limits {skew} {
    list -max_skew $skew
}
