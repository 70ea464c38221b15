# ------------------------------------------------------------------------------
# late_sus.s : suspension right behind a late load
# ------------------------------------------------------------------------------
# Every lane loads word 0 of row l, all in bank 0, so most loads are granted
# late. The second load is followed at once by a suspension, and both paths
# use the loaded word in the first turn of their regrouped iteration and then
# overwrite the register. Bit 10 of the length flips the path of each half of
# the packet, so that a row gathers pairs from two packets and their slots.
#
# Row l ends with word 0 = old word 0 + l, word 1 = 0x77 (long path) or 0x66
# (short path), word 2 = old word 0 + l. The packet needs sixteen rows.
#
# x1 lane  x2 base  x3 length  x4 path  x15 word 0 of row l

        .org    3, 212
entry:
        vpu.info x1, 0
        vpu.info x2, 1
        vpu.info x3, 2
        slli    x15, x1, 6
        add     x15, x15, x2
        srli    x4, x3, 10
        andi    x4, x4, 1
        srli    x7, x1, 3
        xor     x4, x4, x7
        lw      x6, 0(x15)
        fence
        add     x8, x6, x1
        li      x5, 0
        lw      x5, 0(x15)
        vpu.sus.ne x4, x0, late_long, long, short

        # ---------------------------------------------------------- short path
        add     x12, x5, x1
        li      x5, 0x66
        sw      x12, 0(x15)
        sw      x5, 4(x15)
        sw      x8, 8(x15)
        vpu.stop

        # ---------------------------------------------------------- long path
        .org    0, 239
late_long:
        add     x12, x5, x1
        li      x5, 0x77
        sw      x12, 0(x15)
        sw      x5, 4(x15)
        sw      x8, 8(x15)
        vpu.stop
