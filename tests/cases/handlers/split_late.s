# ------------------------------------------------------------------------------
# split_late.s : split pairs whose lanes load alone
# ------------------------------------------------------------------------------
# The same result as split.s. Lanes with an odd word take the path in buffer 3
# first, alone in their pair, and read word l of every row (bank l, never
# late). Lanes with an even word follow, also alone, and read word 0 of every
# row but row 0, where all of them meet in bank 0. Each path sums its words
# twice, once read in the turn after the load's bubble and once two turns
# later. The two sums cancel unless a load word was not yet written when the
# first read came.
#
# x1 lane  x2 base  x6 word l of row 0  x7 row pointer  x10 end of the rows
# x12 first sum  x13 second sum

        .org    1, 232
entry:
        vpu.info x1, 0
        vpu.info x2, 1
        vpu.info x3, 2
        slli    x6, x1, 2
        add     x6, x6, x2
        addi    x10, x3, 63
        srli    x10, x10, 6
        slli    x10, x10, 6
        add     x10, x10, x2
        li      x12, 0
        li      x13, 0
        lw      x5, 0(x6)
        andi    x4, x5, 1
        bnez    x4, odd_word
        j       even_word

        # ---------------------------------------------------------- even words, bank 0
        .org    1, 151
even_word:
        addi    x7, x2, 64
even_row:
        lw      x8, 0(x7)
        fence
        add     x12, x12, x8
        lw      x9, 0(x7)
        fence
        fence
        add     x13, x13, x9
        addi    x7, x7, 64
        bltu    x7, x10, even_row
        addi    x5, x5, 0x100
        j       join

        # ---------------------------------------------------------- odd words, bank l
        .org    3, 233
odd_word:
        mv      x7, x6
odd_row:
        lw      x8, 0(x7)
        fence
        add     x12, x12, x8
        lw      x9, 0(x7)
        fence
        fence
        add     x13, x13, x9
        addi    x7, x7, 64
        bltu    x7, x10, odd_row
        not     x5, x5
join:
        sub     x12, x12, x13
        add     x5, x5, x12
        slli    x4, x1, 24
        add     x5, x5, x4
        sw      x5, 0(x6)
        vpu.stop
