# ------------------------------------------------------------------------------
# sus_stop.s : whole pairs wait while the others suspend before vpu.stop
# ------------------------------------------------------------------------------
# Odd pairs branch within buffer 0, add 3 to word l of row 0 and suspend to
# buffer 1, where they store the length in word l of row 1. Even pairs wait in
# their pending entries, add 1 and store the lane in word l of row 1 after a
# vpu.sync. The word after the vpu.sus is vpu.stop.
#
# x1 base  x2 lane  x3 word l of row 0  x14 length

        .org    0, 32
entry:
        vpu.info x1, 1
        vpu.info x2, 0
        slli    x3, x2, 2
        add     x3, x3, x1
        slli    x13, x2, 6
        add     x13, x13, x1
        vpu.info x14, 2
        lw      x4, 0(x3)
        srli    x12, x2, 1
        andi    x12, x12, 1
        bne     x12, x0, odd_pair
        addi    x4, x4, 1
        sw      x4, 0(x3)
        vpu.sync
        sw      x2, 64(x3)
        vpu.stop
odd_pair:
        addi    x4, x4, 3
        sw      x4, 0(x3)
        vpu.sus.eq x0, x0, far, long, long
        vpu.stop

        .org    1, 0
far:
        sw      x14, 64(x3)
        vpu.stop
