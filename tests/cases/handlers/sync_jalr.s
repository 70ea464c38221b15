# ------------------------------------------------------------------------------
# sync_jalr.s : a jalr to one target in every lane right after a vpu.sync
# ------------------------------------------------------------------------------
# Every lane adds 1 to word l of row 0, meets the others at a vpu.sync and
# jumps to word 0x060, where it stores its lane xor 0x5A in word l of row 1.
# The fall-through path stores the lane itself there.
#
# x1 base  x2 lane  x3 word l of row 0  x14 length  x15 byte PC of word 0x060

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
        addi    x4, x4, 1
        sw      x4, 0(x3)
        li      x15, 0x180
        vpu.sync
        jalr    x0, 0(x15)
        sw      x2, 64(x3)
        vpu.stop

        .org    0, 0x60
        xori    x5, x2, 0x5A
        sw      x5, 64(x3)
        vpu.stop
