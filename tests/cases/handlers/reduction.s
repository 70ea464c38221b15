# ------------------------------------------------------------------------------
# reduction.s : packet word sum through the scratchpad
# ------------------------------------------------------------------------------
# Each lane sums its words (32-bit, little-endian, bytes past the length read
# as zero) and stores the partial sum over word l of row 0. After the barrier
# lane 0 adds the sixteen partial sums and stores the total over word 0.
#
# Rows go in groups of sixteen, so that a 1,024-byte packet needs no single
# rows. The turn after each load cannot write a register, so a word costs
# three turns whatever the order. The group limit can be negative, so it is
# compared signed.
#
# x1 lane  x2 base  x3 length  x6 row pointer  x10 end of the full rows
# x11 sum  x13 bytes in the partial row  x14 group limit  x15 word l of row 0

        .org    2, 0
entry:
        vpu.info x1, 0
        vpu.info x2, 1
        vpu.info x3, 2
        slli    x15, x1, 2
        add     x15, x15, x2
        andi    x10, x3, -64
        add     x10, x10, x2
        andi    x13, x3, 63
        addi    x14, x10, -960
        mv      x6, x15
        li      x11, 0
        bge     x6, x14, single

        # ---------------------------------------------------------- sixteen rows
group:
        lw      x5, 0(x6)
        add     x11, x11, x5
        lw      x5, 64(x6)
        add     x11, x11, x5
        lw      x5, 128(x6)
        add     x11, x11, x5
        lw      x5, 192(x6)
        add     x11, x11, x5
        lw      x5, 256(x6)
        add     x11, x11, x5
        lw      x5, 320(x6)
        add     x11, x11, x5
        lw      x5, 384(x6)
        add     x11, x11, x5
        lw      x5, 448(x6)
        add     x11, x11, x5
        lw      x5, 512(x6)
        add     x11, x11, x5
        lw      x5, 576(x6)
        add     x11, x11, x5
        lw      x5, 640(x6)
        add     x11, x11, x5
        lw      x5, 704(x6)
        add     x11, x11, x5
        lw      x5, 768(x6)
        add     x11, x11, x5
        lw      x5, 832(x6)
        add     x11, x11, x5
        lw      x5, 896(x6)
        add     x11, x11, x5
        lw      x5, 960(x6)
        add     x11, x11, x5
        addi    x6, x6, 1024
        blt     x6, x14, group

        # ---------------------------------------------------------- one row
single:
        bgeu    x6, x10, tail
        lw      x5, 0(x6)
        addi    x6, x6, 64
        add     x11, x11, x5
        j       single

        # ---------------------------------------------------------- partial row
tail:
        beqz    x13, publish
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
        sw      x11, 0(x15)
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
