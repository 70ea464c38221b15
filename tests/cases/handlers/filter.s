# ------------------------------------------------------------------------------
# filter.s : tag filter with a pair-level suspension
# ------------------------------------------------------------------------------
# Every word whose tag (low byte) differs from KEY has its valid bytes cleared.
# Bit 8 of word 2p of row 0 selects the mode of pair p. Mode 1 (long path,
# buffer 1) also clears the tag of every matching word. Row 0 is handled with
# a branch per word and a barrier; later rows are handled without branches.
# The instruction after each vpu.sync and vpu.sus never reads its own
# destination, so it gives the same result if it is issued twice.
#
# Rows after row 0 go in groups of five, so that a 1,024-byte packet needs
# no single rows, and each load is followed by a store. The group limit can be
# negative, so it is compared signed.
#
# x1 lane  x2 base  x3 length  x6 word of row 0  x8 valid mask of that word
# x9 KEY  x10 end of the full rows  x11 row pointer  x14 group limit

        .equ    KEY, 0xA5

        .org    0, 0
entry:
        vpu.info x1, 0
        vpu.info x2, 1
        vpu.info x3, 2
        srli    x4, x1, 1
        slli    x4, x4, 3
        add     x4, x4, x2
        slli    x6, x1, 2
        add     x6, x6, x2
        lw      x5, 0(x4)
        lw      x12, 0(x6)

        # valid byte mask of word l
        slli    x7, x1, 2
        sub     x7, x3, x7
        li      x8, 4
        min     x8, x7, x8
        max     x8, x8, x0
        slli    x8, x8, 2
        li      x4, -1
        sll     x4, x4, x8
        sll     x4, x4, x8
        not     x8, x4

        li      x9, KEY
        srli    x10, x3, 6
        slli    x10, x10, 6
        add     x10, x10, x2

        # word 2p is rewritten by lane 2p, so both lanes read it before the barrier
        vpu.sync
        andi    x4, x5, 0x100
        vpu.sus.ne x4, x0, long_path, long, short

        # ---------------------------------------------------------- short, row 0
        andi    x4, x12, 0xFF
        beq     x4, x9, short_row0_kept
        andn    x12, x12, x8
        sw      x12, 0(x6)
short_row0_kept:
        vpu.sync
        addi    x11, x6, 64
        addi    x14, x10, -256
        bge     x11, x14, short_single

        # ---------------------------------------------------------- short, five rows
short_group:
        lw      x5, 0(x11)
        xor     x4, x5, x9
        orc.b   x4, x4
        sext.b  x4, x4
        andn    x12, x5, x4
        lw      x5, 64(x11)
        sw      x12, 0(x11)
        xor     x4, x5, x9
        orc.b   x4, x4
        sext.b  x4, x4
        andn    x12, x5, x4
        lw      x5, 128(x11)
        sw      x12, 64(x11)
        xor     x4, x5, x9
        orc.b   x4, x4
        sext.b  x4, x4
        andn    x12, x5, x4
        lw      x5, 192(x11)
        sw      x12, 128(x11)
        xor     x4, x5, x9
        orc.b   x4, x4
        sext.b  x4, x4
        andn    x12, x5, x4
        lw      x5, 256(x11)
        sw      x12, 192(x11)
        xor     x4, x5, x9
        orc.b   x4, x4
        sext.b  x4, x4
        andn    x12, x5, x4
        addi    x11, x11, 320
        sw      x12, -64(x11)
        blt     x11, x14, short_group

        # ---------------------------------------------------------- short, one row
short_single:
        bgeu    x11, x10, short_tail
        lw      x5, 0(x11)
        xor     x4, x5, x9
        orc.b   x4, x4
        sext.b  x4, x4
        andn    x12, x5, x4
        sw      x12, 0(x11)
        addi    x11, x11, 64
        j       short_single

        # ---------------------------------------------------------- short, partial row
short_tail:
        andi    x4, x3, 63
        beqz    x4, short_done
        li      x4, 64
        bgeu    x4, x3, short_done
        add     x7, x2, x3
        sub     x7, x7, x11
        li      x4, 4
        min     x4, x7, x4
        max     x4, x4, x0
        slli    x4, x4, 2
        li      x8, -1
        sll     x8, x8, x4
        sll     x8, x8, x4
        not     x8, x8
        lw      x5, 0(x11)
        xor     x4, x5, x9
        orc.b   x4, x4
        sext.b  x4, x4
        and     x4, x4, x8
        andn    x5, x5, x4
        sw      x5, 0(x11)
short_done:
        vpu.stop

        # ---------------------------------------------------------- long, row 0
        .org    1, 16
long_path:
        andi    x4, x12, 0xFF
        andi    x7, x8, 0xFF
        beq     x4, x9, long_row0_match
        mv      x7, x8
long_row0_match:
        andn    x12, x12, x7
        sw      x12, 0(x6)
        vpu.sync
        addi    x11, x6, 64
        addi    x14, x10, -256
        bge     x11, x14, long_single

        # ---------------------------------------------------------- long, five rows
long_group:
        lw      x5, 0(x11)
        xor     x4, x5, x9
        orc.b   x4, x4
        sext.b  x4, x4
        ori     x4, x4, 0xFF
        andn    x12, x5, x4
        lw      x5, 64(x11)
        sw      x12, 0(x11)
        xor     x4, x5, x9
        orc.b   x4, x4
        sext.b  x4, x4
        ori     x4, x4, 0xFF
        andn    x12, x5, x4
        lw      x5, 128(x11)
        sw      x12, 64(x11)
        xor     x4, x5, x9
        orc.b   x4, x4
        sext.b  x4, x4
        ori     x4, x4, 0xFF
        andn    x12, x5, x4
        lw      x5, 192(x11)
        sw      x12, 128(x11)
        xor     x4, x5, x9
        orc.b   x4, x4
        sext.b  x4, x4
        ori     x4, x4, 0xFF
        andn    x12, x5, x4
        lw      x5, 256(x11)
        sw      x12, 192(x11)
        xor     x4, x5, x9
        orc.b   x4, x4
        sext.b  x4, x4
        ori     x4, x4, 0xFF
        andn    x12, x5, x4
        addi    x11, x11, 320
        sw      x12, -64(x11)
        blt     x11, x14, long_group

        # ---------------------------------------------------------- long, one row
long_single:
        bgeu    x11, x10, long_tail
        lw      x5, 0(x11)
        xor     x4, x5, x9
        orc.b   x4, x4
        sext.b  x4, x4
        ori     x4, x4, 0xFF
        andn    x12, x5, x4
        sw      x12, 0(x11)
        addi    x11, x11, 64
        j       long_single

        # ---------------------------------------------------------- long, partial row
long_tail:
        andi    x4, x3, 63
        beqz    x4, long_done
        li      x4, 64
        bgeu    x4, x3, long_done
        add     x7, x2, x3
        sub     x7, x7, x11
        li      x4, 4
        min     x4, x7, x4
        max     x4, x4, x0
        slli    x4, x4, 2
        li      x8, -1
        sll     x8, x8, x4
        sll     x8, x8, x4
        not     x8, x8
        lw      x5, 0(x11)
        xor     x4, x5, x9
        orc.b   x4, x4
        sext.b  x4, x4
        ori     x4, x4, 0xFF
        and     x4, x4, x8
        andn    x5, x5, x4
        sw      x5, 0(x11)
long_done:
        vpu.stop
