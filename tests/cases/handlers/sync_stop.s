# ------------------------------------------------------------------------------
# sync_stop.s : split pairs meet at a vpu.sync before vpu.stop
# ------------------------------------------------------------------------------
# Odd lanes branch within buffer 0 and add 3 to word l of row 0, even lanes
# wait in their pairs' pending entries and add 1. The taken path reaches the
# vpu.sync first, and the word after it is vpu.stop.
#
# x1 base  x2 lane  x3 word l of row 0  x14 length

        .org    0, 0
entry:
        vpu.info x1, 1
        vpu.info x2, 0
        slli    x3, x2, 2
        add     x3, x3, x1
        slli    x13, x2, 6
        add     x13, x13, x1
        vpu.info x14, 2
        lw      x4, 0(x3)
        andi    x12, x2, 1
        bne     x12, x0, odd_lane
        addi    x4, x4, 1
        jal     x0, store
odd_lane:
        addi    x4, x4, 3
store:
        sw      x4, 0(x3)
        vpu.sync
        vpu.stop
