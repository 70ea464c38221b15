# ------------------------------------------------------------------------------
# stop_stop.s : one word added to, then vpu.stop followed by vpu.stop
# ------------------------------------------------------------------------------
# Every lane adds 1 to word l of row 0. The word after the handler's vpu.stop
# stands for a word that no thread reaches.
#
# x1 base  x2 lane  x3 word l of row 0  x14 length

        .org    0, 64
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
        vpu.stop
        vpu.stop
