# ------------------------------------------------------------------------------
# stop_only.s : every thread stops at its entry
# ------------------------------------------------------------------------------
# The packet leaves unchanged as soon as it is handled, so that egress and the
# packet count see packets at the rate at which they are released.

        .org    0, 0
entry:
        vpu.stop
