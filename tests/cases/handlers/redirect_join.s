# ------------------------------------------------------------------------------
# redirect_join.s : pairs jump back into a fragment behind its load
# ------------------------------------------------------------------------------
# Pair 0 stays in buffer 1 and reaches word 0x137 in the turn after its load.
# Pairs 1 to 7 branch to buffer 0, where the jal back to 0x137 resolves as
# pair 0 reaches that word, so they join its fragment in the turn that the
# load makes a bubble. Lanes 0 and 1 store 13 to their word of row 0 and every
# other lane stores the upper half of its word plus 5.
#
# x1 base  x2 lane  x3 word l of row 0  x13 row l  x14 length

        .org    1, 32
entry:
        vpu.info x1, 1
        vpu.info x2, 0
        slli    x3, x2, 2
        add     x3, x3, x1
        slli    x13, x2, 6
        add     x13, x13, x1
        vpu.info x14, 2
        li      x4, 4
        li      x5, 5
        li      x6, 6
        li      x7, 7
        li      x8, 8
        li      x9, 9
        li      x10, 10
        li      x11, 11
        srli    x12, x2, 1
        andi    x12, x12, 7
        bne     x12, x0, far
        addi    x5, x5, 1
        addi    x5, x5, 1
        addi    x5, x5, 1
        addi    x5, x5, 1
        lw      x8, 64(x3)
join:
        rori    x11, x7, 2
        add     x4, x4, x5
        sw      x4, 0(x3)
        vpu.stop

        .org    0, 40
far:
        and     x11, x9, x1
        lhu     x4, 3(x3)
        jal     x0, join
