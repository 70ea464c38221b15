# ------------------------------------------------------------------------------
# lost_turn.s : lanes leave a loop at different iterations while turns are lost
# ------------------------------------------------------------------------------
# Lane l adds 3 to word l of row 0 in a loop of (l & 15) + 1 iterations, so the
# two lanes of every pair leave it at different iterations, both to the ALU
# operation that follows the branch. The case reads this buffer over APB
# throughout, so that some of the slot's fall-through turns are lost. After a
# barrier every lane writes its number to word l of row 1.
#
# x1 base  x2 lane  x3 word l of row 0  x4 word  x5 iterations left  x6 copy
# x13 row l  x14 length

        .org    0, 48
entry:
        vpu.info x1, 1
        vpu.info x2, 0
        slli    x3, x2, 2
        add     x3, x3, x1
        slli    x13, x2, 6
        add     x13, x13, x1
        vpu.info x14, 2
        lw      x4, 0(x3)
        andi    x5, x2, 15
        addi    x5, x5, 1
loop:
        addi    x4, x4, 3
        addi    x5, x5, -1
        bne     x5, x0, loop
        addi    x6, x4, 0
        sw      x6, 0(x3)
        vpu.sync
        addi    x0, x0, 0
        sw      x2, 64(x3)
        vpu.stop
