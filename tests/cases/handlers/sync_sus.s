# ------------------------------------------------------------------------------
# sync_sus.s : a vpu.sus taken by every lane right after a vpu.sync
# ------------------------------------------------------------------------------
# Every lane adds 1 to word l of row 0, meets the others at a vpu.sync and
# suspends to word 0x160, where it stores its lane xor 0x5A in word l of row 1.
# The fall-through path stores the lane itself there.
#
# x1 base  x2 lane  x3 word l of row 0  x14 length  x15 byte PC of word 0x060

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
        addi    x4, x4, 1
        sw      x4, 0(x3)
        li      x15, 0x180
        vpu.sync
        vpu.sus.eq x0, x0, 0x160, long, long
        sw      x2, 64(x3)
        vpu.stop

        .org    1, 0x60
        xori    x5, x2, 0x5A
        sw      x5, 64(x3)
        vpu.stop
