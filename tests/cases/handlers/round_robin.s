# ------------------------------------------------------------------------------
# round_robin.s : sixteen lanes store one word of each bank in turn
# ------------------------------------------------------------------------------
# With c = length bits 3:0, lane l first stores 0x100 + l to word (l + c) & 15
# of row 0, so that each bank b takes the store of one lane, P = (b - c) & 15.
# Then, for b = 0 to 15, each after a barrier, every lane stores 0x500 + l to
# word b of row 1 in one turn. Bank b grants the sixteen stores by round robin
# from the lane after the last one granted, which is P, so lane P's store comes
# last and word b of row 1 holds 0x500 + P. Packets of this handler must run
# alone, since another packet's lanes would move the banks' pointers, and be
# at least 128 bytes long.
#
# x1 lane  x2 base  x3 length  x4 c  x6 word (l + c) & 15 of row 0

        .org    0, 0
entry:
        vpu.info x1, 0
        vpu.info x2, 1
        vpu.info x3, 2
        andi    x4, x3, 15
        add     x6, x1, x4
        andi    x6, x6, 15
        slli    x6, x6, 2
        add     x6, x6, x2
        addi    x7, x1, 0x100
        sw      x7, 0(x6)
        addi    x9, x1, 0x500
        vpu.sync
        sw      x9, 64(x2)
        vpu.sync
        sw      x9, 68(x2)
        vpu.sync
        sw      x9, 72(x2)
        vpu.sync
        sw      x9, 76(x2)
        vpu.sync
        sw      x9, 80(x2)
        vpu.sync
        sw      x9, 84(x2)
        vpu.sync
        sw      x9, 88(x2)
        vpu.sync
        sw      x9, 92(x2)
        vpu.sync
        sw      x9, 96(x2)
        vpu.sync
        sw      x9, 100(x2)
        vpu.sync
        sw      x9, 104(x2)
        vpu.sync
        sw      x9, 108(x2)
        vpu.sync
        sw      x9, 112(x2)
        vpu.sync
        sw      x9, 116(x2)
        vpu.sync
        sw      x9, 120(x2)
        vpu.sync
        sw      x9, 124(x2)
        vpu.stop
