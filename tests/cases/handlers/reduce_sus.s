# ------------------------------------------------------------------------------
# reduce_sus.s : packet word sum after a suspension
# ------------------------------------------------------------------------------
# Bit 9 of word 2p of row 0 selects the path of pair p. On the long path
# (buffer 1) lane l sums word l of every packet row, and on the short path it
# takes word l of row 0 alone. Each lane stores its partial sum over word l of
# row 0, and after the barrier lane 0 adds the sixteen partial sums and stores
# the total over word 0. The barrier then has to hold the packet's threads
# together although their pairs run in different regrouped iterations.
#
# x1 lane  x2 base  x3 length  x6 row pointer  x10 end of the rows  x11 sum
# x15 word l of row 0

        .org    3, 125
entry:
        vpu.info x1, 0
        vpu.info x2, 1
        vpu.info x3, 2
        srli    x4, x1, 1
        slli    x4, x4, 3
        add     x4, x4, x2
        lw      x5, 0(x4)
        slli    x15, x1, 2
        add     x15, x15, x2
        addi    x10, x3, 63
        srli    x10, x10, 6
        slli    x10, x10, 6
        add     x10, x10, x2

        # word 2p is rewritten by lane 2p, so both lanes read it before the barrier
        vpu.sync
        andi    x4, x5, 0x200
        vpu.sus.ne x4, x0, column, long, short

        # ---------------------------------------------------------- short path
        lw      x11, 0(x15)

        # ---------------------------------------------------------- exchange
publish:
        sw      x11, 0(x15)
        vpu.sync
        bnez    x1, done
        addi    x13, x2, 64
        mv      x6, x2
        li      x12, 0
total:
        lw      x5, 0(x6)
        addi    x6, x6, 4
        add     x12, x12, x5
        bltu    x6, x13, total
        sw      x12, 0(x2)
done:
        vpu.stop

        # ---------------------------------------------------------- long path
        .org    1, 144
column:
        mv      x6, x15
        li      x11, 0
column_row:
        lw      x5, 0(x6)
        addi    x6, x6, 64
        add     x11, x11, x5
        bltu    x6, x10, column_row
        j       publish
