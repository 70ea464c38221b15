# ------------------------------------------------------------------------------
# round_robin.s : sixteen lanes store one word after one lane used its bank
# ------------------------------------------------------------------------------
# With c = length bits 3:0 and b = length bits 7:4, lane l first stores
# 0x100 + l to word (l + c) & 15 of row 0, so that each bank takes one lane's
# store and the only lane at bank b is P = (b - c) & 15. After a barrier every
# lane stores 0x500 + l to word b of row 0 in one turn. The bank grants lanes
# by round robin from the lane after the last one granted, which is P, so
# lane P's store comes last and word b holds 0x500 + P. Packets of this
# handler must run alone: another packet's lanes would move the bank's pointer.
#
# x1 lane  x2 base  x3 length  x4 c  x5 b  x6 word (l + c) & 15  x8 word b

        .org    0, 0
entry:
        vpu.info x1, 0
        vpu.info x2, 1
        vpu.info x3, 2
        andi    x4, x3, 15
        srli    x5, x3, 4
        andi    x5, x5, 15
        add     x6, x1, x4
        andi    x6, x6, 15
        slli    x6, x6, 2
        add     x6, x6, x2
        addi    x7, x1, 0x100
        sw      x7, 0(x6)
        slli    x8, x5, 2
        add     x8, x8, x2
        addi    x9, x1, 0x500
        vpu.sync
        sw      x9, 0(x8)
        vpu.stop
