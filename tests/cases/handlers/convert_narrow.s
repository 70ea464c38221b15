# ------------------------------------------------------------------------------
# convert_narrow.s : byte-order conversion by byte and halfword stores
# ------------------------------------------------------------------------------
# The result of conversion.s. Lane l takes word l of every row, so it stays in
# bank l, and writes the converted word back in three narrow stores. Even rows
# take a low halfword and then bytes 2 and 3, odd rows bytes 0 and 1 and then
# the high halfword. Every store after the first merges byte 0 that the first
# one wrote, so a merged word that an ingress row write holds back carries a
# byte of the new value.
#
# The handler shares words with handlers that only other cases load, so it is
# assembled into the image of its own case alone.
#
# x1 lane  x2 base  x6 word pointer  x7 mask of a complete word
# x10 end of the rows  x11 end of the packet  x12 converted word

        .equ    FORMAT, 0xC3

        .org    0, 142
entry:
        vpu.info x1, 0
        vpu.info x2, 1
        vpu.info x3, 2
        slli    x6, x1, 2
        add     x6, x6, x2
        add     x11, x2, x3
        addi    x10, x3, 63
        srli    x10, x10, 6
        slli    x10, x10, 6
        add     x10, x10, x2

row:
        sub     x7, x11, x6
        slti    x7, x7, 4
        lw      x5, 0(x6)
        addi    x7, x7, -1
        rev8    x12, x5
        xor     x12, x12, x5
        and     x12, x12, x7
        xor     x12, x12, x5
        sub     x8, x6, x2
        andi    x8, x8, 64
        bnez    x8, odd_row

        # ---------------------------------------------------------- even row
        sh      x12, 0(x6)
        srli    x13, x12, 16
        sb      x13, 2(x6)
        srli    x13, x12, 24
        sb      x13, 3(x6)
        j       next_row

        # ---------------------------------------------------------- odd row
odd_row:
        sb      x12, 0(x6)
        srli    x13, x12, 8
        sb      x13, 1(x6)
        srli    x13, x12, 16
        sh      x13, 2(x6)

next_row:
        addi    x6, x6, 64
        bltu    x6, x10, row

        # ---------------------------------------------------------- format byte
        bnez    x1, done
        li      x4, FORMAT
        sb      x4, 0(x2)
done:
        vpu.stop
