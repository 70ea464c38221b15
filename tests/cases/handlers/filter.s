# ------------------------------------------------------------------------------
# filter.s : tag filter with a pair-level suspension
# ------------------------------------------------------------------------------
# Every word whose tag (low byte) differs from KEY has its valid bytes cleared.
# Bit 8 of word 2p of row 0 selects the mode of pair p. Mode 1 (long path,
# buffer 1) also clears the tag of every matching word. Full rows are handled
# without branches: orc.b and sext.b turn a tag mismatch into a word mask. In
# mode 1 the mask is applied to the word XOR KEY, which equals the word with
# its tag cleared wherever the tag matches.
#
# Both paths take four ALU operations a word, so both are classed long. Every
# pair of a packet then enters the long row at its one suspension and the row
# regroups at once, instead of waiting for pairs of other packets.
#
# Rows go in groups of sixteen, so that a 1,024-byte packet needs no single
# rows. Each load is followed by the store of the word before, because the
# turn after a load cannot write a register. The group limit can be
# negative, so it is compared signed. The instruction after each vpu.sync and
# vpu.sus never reads its own destination, so it gives the same result if it
# is issued twice.
#
# x1 lane  x2 base (a multiple of 64, so clearing bit 2 of word l's address
# gives word 2p)  x3 length  x9 KEY  x10 end of the full rows  x11 row pointer
# x13 bytes in the partial row  x14 group limit

        .equ    KEY, 0xA5

        .org    0, 0
entry:
        vpu.info x1, 0
        vpu.info x2, 1
        vpu.info x3, 2
        slli    x11, x1, 2
        add     x11, x11, x2
        andi    x4, x11, -5
        andi    x10, x3, -64
        add     x10, x10, x2
        andi    x13, x3, 63
        addi    x14, x10, -960
        li      x9, KEY
        lw      x5, 0(x4)

        # word 2p is rewritten by lane 2p, so both lanes read it before the barrier
        vpu.sync
        andi    x4, x5, 0x100
        vpu.sus.ne x4, x0, long_path, long, long
        bge     x11, x14, short_single

        # ---------------------------------------------------------- short, sixteen rows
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
        lw      x5, 320(x11)
        sw      x12, 256(x11)
        xor     x4, x5, x9
        orc.b   x4, x4
        sext.b  x4, x4
        andn    x12, x5, x4
        lw      x5, 384(x11)
        sw      x12, 320(x11)
        xor     x4, x5, x9
        orc.b   x4, x4
        sext.b  x4, x4
        andn    x12, x5, x4
        lw      x5, 448(x11)
        sw      x12, 384(x11)
        xor     x4, x5, x9
        orc.b   x4, x4
        sext.b  x4, x4
        andn    x12, x5, x4
        lw      x5, 512(x11)
        sw      x12, 448(x11)
        xor     x4, x5, x9
        orc.b   x4, x4
        sext.b  x4, x4
        andn    x12, x5, x4
        lw      x5, 576(x11)
        sw      x12, 512(x11)
        xor     x4, x5, x9
        orc.b   x4, x4
        sext.b  x4, x4
        andn    x12, x5, x4
        lw      x5, 640(x11)
        sw      x12, 576(x11)
        xor     x4, x5, x9
        orc.b   x4, x4
        sext.b  x4, x4
        andn    x12, x5, x4
        lw      x5, 704(x11)
        sw      x12, 640(x11)
        xor     x4, x5, x9
        orc.b   x4, x4
        sext.b  x4, x4
        andn    x12, x5, x4
        lw      x5, 768(x11)
        sw      x12, 704(x11)
        xor     x4, x5, x9
        orc.b   x4, x4
        sext.b  x4, x4
        andn    x12, x5, x4
        lw      x5, 832(x11)
        sw      x12, 768(x11)
        xor     x4, x5, x9
        orc.b   x4, x4
        sext.b  x4, x4
        andn    x12, x5, x4
        lw      x5, 896(x11)
        sw      x12, 832(x11)
        xor     x4, x5, x9
        orc.b   x4, x4
        sext.b  x4, x4
        andn    x12, x5, x4
        lw      x5, 960(x11)
        sw      x12, 896(x11)
        xor     x4, x5, x9
        orc.b   x4, x4
        sext.b  x4, x4
        andn    x12, x5, x4
        addi    x11, x11, 1024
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
        beqz    x13, short_done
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

        # ---------------------------------------------------------- long path
        .org    1, 16
long_path:
        bge     x11, x14, long_single

        # ---------------------------------------------------------- long, sixteen rows
long_group:
        lw      x5, 0(x11)
        xor     x4, x5, x9
        orc.b   x12, x4
        sext.b  x12, x12
        andn    x12, x4, x12
        lw      x5, 64(x11)
        sw      x12, 0(x11)
        xor     x4, x5, x9
        orc.b   x12, x4
        sext.b  x12, x12
        andn    x12, x4, x12
        lw      x5, 128(x11)
        sw      x12, 64(x11)
        xor     x4, x5, x9
        orc.b   x12, x4
        sext.b  x12, x12
        andn    x12, x4, x12
        lw      x5, 192(x11)
        sw      x12, 128(x11)
        xor     x4, x5, x9
        orc.b   x12, x4
        sext.b  x12, x12
        andn    x12, x4, x12
        lw      x5, 256(x11)
        sw      x12, 192(x11)
        xor     x4, x5, x9
        orc.b   x12, x4
        sext.b  x12, x12
        andn    x12, x4, x12
        lw      x5, 320(x11)
        sw      x12, 256(x11)
        xor     x4, x5, x9
        orc.b   x12, x4
        sext.b  x12, x12
        andn    x12, x4, x12
        lw      x5, 384(x11)
        sw      x12, 320(x11)
        xor     x4, x5, x9
        orc.b   x12, x4
        sext.b  x12, x12
        andn    x12, x4, x12
        lw      x5, 448(x11)
        sw      x12, 384(x11)
        xor     x4, x5, x9
        orc.b   x12, x4
        sext.b  x12, x12
        andn    x12, x4, x12
        lw      x5, 512(x11)
        sw      x12, 448(x11)
        xor     x4, x5, x9
        orc.b   x12, x4
        sext.b  x12, x12
        andn    x12, x4, x12
        lw      x5, 576(x11)
        sw      x12, 512(x11)
        xor     x4, x5, x9
        orc.b   x12, x4
        sext.b  x12, x12
        andn    x12, x4, x12
        lw      x5, 640(x11)
        sw      x12, 576(x11)
        xor     x4, x5, x9
        orc.b   x12, x4
        sext.b  x12, x12
        andn    x12, x4, x12
        lw      x5, 704(x11)
        sw      x12, 640(x11)
        xor     x4, x5, x9
        orc.b   x12, x4
        sext.b  x12, x12
        andn    x12, x4, x12
        lw      x5, 768(x11)
        sw      x12, 704(x11)
        xor     x4, x5, x9
        orc.b   x12, x4
        sext.b  x12, x12
        andn    x12, x4, x12
        lw      x5, 832(x11)
        sw      x12, 768(x11)
        xor     x4, x5, x9
        orc.b   x12, x4
        sext.b  x12, x12
        andn    x12, x4, x12
        lw      x5, 896(x11)
        sw      x12, 832(x11)
        xor     x4, x5, x9
        orc.b   x12, x4
        sext.b  x12, x12
        andn    x12, x4, x12
        lw      x5, 960(x11)
        sw      x12, 896(x11)
        xor     x4, x5, x9
        orc.b   x12, x4
        sext.b  x12, x12
        andn    x12, x4, x12
        addi    x11, x11, 1024
        sw      x12, -64(x11)
        blt     x11, x14, long_group

        # ---------------------------------------------------------- long, one row
long_single:
        bgeu    x11, x10, long_tail
        lw      x5, 0(x11)
        xor     x4, x5, x9
        orc.b   x12, x4
        sext.b  x12, x12
        andn    x12, x4, x12
        sw      x12, 0(x11)
        addi    x11, x11, 64
        j       long_single

        # ---------------------------------------------------------- long, partial row
long_tail:
        beqz    x13, long_done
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
