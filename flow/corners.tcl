# -----------------------------------------------------------------------------
# corners.tcl : slack of each timing corner
# -----------------------------------------------------------------------------

# One line a corner, in the session's time unit (ps): worst and total slack, setup then hold.
proc report_corners {title} {
    foreach corner $::stage_corners {
        puts [format "slack %-12s %-5s setup %8.1f tns %10.1f   hold %8.1f tns %10.1f" $title $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    }
}
