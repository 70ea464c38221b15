# ------------------------------------------------------------------------------
# reduction.s : packet word sum through the scratchpad
# ------------------------------------------------------------------------------
# Each lane sums its words (32-bit, little-endian, bytes past the length read
# as zero) and stores the partial sum over word l of row 0. After the barrier
# lane 0 adds the sixteen partial sums and stores the total over word 0.
#
# The last two loads of a group are added at the top of the next one, so that
# the group branch fills the turn after a load. The group limit can be
# negative, so it is compared signed.
#
# x1 lane  x2 base  x3 length  x6 row pointer  x10 end of the full rows
# x11 sum  x14 group limit

        .org    2, 0
entry:
        vpu.info x1, 0
        vpu.info x2, 1
        vpu.info x3, 2
        slli    x6, x1, 2
        add     x6, x6, x2
        srli    x10, x3, 6
        slli    x10, x10, 6
        add     x10, x10, x2
        addi    x14, x10, -192
        li      x11, 0
        li      x8, 0
        li      x9, 0
        bge     x6, x14, single

        # ---------------------------------------------------------- four rows
group:
        add     x11, x11, x8
        lw      x5, 0(x6)
        add     x11, x11, x9
        lw      x7, 64(x6)
        add     x11, x11, x5
        lw      x8, 128(x6)
        add     x11, x11, x7
        addi    x6, x6, 256
        lw      x9, -64(x6)
        blt     x6, x14, group
        add     x11, x11, x8
        add     x11, x11, x9

        # ---------------------------------------------------------- one row
single:
        bgeu    x6, x10, tail
        lw      x5, 0(x6)
        addi    x6, x6, 64
        add     x11, x11, x5
        j       single

        # ---------------------------------------------------------- partial row
tail:
        andi    x4, x3, 63
        beqz    x4, publish
        add     x7, x2, x3
        sub     x7, x7, x6
        li      x4, 4
        min     x4, x7, x4
        max     x4, x4, x0
        slli    x4, x4, 2
        li      x8, -1
        sll     x8, x8, x4
        sll     x8, x8, x4
        not     x8, x8
        lw      x5, 0(x6)
        and     x5, x5, x8
        add     x11, x11, x5

        # ---------------------------------------------------------- exchange
publish:
        slli    x6, x1, 2
        add     x6, x6, x2
        sw      x11, 0(x6)
        vpu.sync
        mv      x12, x11
        bnez    x1, done
        lw      x5, 4(x2)
        lw      x7, 8(x2)
        add     x12, x12, x5
        lw      x5, 12(x2)
        add     x12, x12, x7
        lw      x7, 16(x2)
        add     x12, x12, x5
        lw      x5, 20(x2)
        add     x12, x12, x7
        lw      x7, 24(x2)
        add     x12, x12, x5
        lw      x5, 28(x2)
        add     x12, x12, x7
        lw      x7, 32(x2)
        add     x12, x12, x5
        lw      x5, 36(x2)
        add     x12, x12, x7
        lw      x7, 40(x2)
        add     x12, x12, x5
        lw      x5, 44(x2)
        add     x12, x12, x7
        lw      x7, 48(x2)
        add     x12, x12, x5
        lw      x5, 52(x2)
        add     x12, x12, x7
        lw      x7, 56(x2)
        add     x12, x12, x5
        lw      x5, 60(x2)
        add     x12, x12, x7
        add     x12, x12, x5
        sw      x12, 0(x2)
done:
        vpu.stop
