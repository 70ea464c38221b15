# ------------------------------------------------------------------------------
# bank_conflict.s : every lane on bank 0
# ------------------------------------------------------------------------------
# Every lane sums word 0 of every packet row. After the barrier lane l, for
# l below the row count, stores that sum plus l over word 0 of row l.
#
# x1 lane  x2 base  x3 length  x6 row pointer  x10 end of the rows  x11 sum

        .org    2, 208
entry:
        vpu.info x1, 0
        vpu.info x2, 1
        vpu.info x3, 2
        addi    x10, x3, 63
        srli    x10, x10, 6
        slli    x10, x10, 6
        add     x10, x10, x2
        mv      x6, x2
        li      x11, 0
loop:
        lw      x5, 0(x6)
        addi    x6, x6, 64
        add     x11, x11, x5
        bltu    x6, x10, loop
        vpu.sync
        add     x12, x11, x1
        slli    x4, x1, 6
        add     x4, x4, x2
        bgeu    x4, x10, done
        sw      x12, 0(x4)
done:
        vpu.stop
