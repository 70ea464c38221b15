# ------------------------------------------------------------------------------
# copy_unrolled.s : row shift of a 1,024-byte packet without a loop
# ------------------------------------------------------------------------------
# The row shift of copy.s, written out for the sixteen rows of a 1,024-byte
# packet: row k takes row k+1 for k = 0 to 14, and row 15 keeps its contents.
# Lane l moves only words of bank l. Every other length takes the copy loop at
# its entry (2:128), so the result is that of copy.s at every length.
#
# Each load but the first is followed by a store. The first has no word before
# it to store, and the length test must come ahead of it, because a packet of
# one row has no row 1. The second load therefore waits one turn behind the
# first, and the 38 operations take 39 turns.
#
# The handler shares words with handlers that only other cases load, so it is
# assembled into the image of its own case alone.
#
# x1 lane  x2 base  x3 length less 1,024  x5 x7 words  x6 word l of row 0

        .equ    COPY_LOOP, 2 * 1024 + 128 * 4

        .org    0, 142
entry:
        vpu.info x3, 2
        vpu.info x1, 0
        vpu.info x2, 1
        addi    x3, x3, -1024
        slli    x6, x1, 2
        bnez    x3, COPY_LOOP
        add     x6, x6, x2
        lw      x5, 64(x6)

        # ---------------------------------------------------------- rows 1 to 15
        lw      x7, 128(x6)
        sw      x5, 0(x6)
        lw      x5, 192(x6)
        sw      x7, 64(x6)
        lw      x7, 256(x6)
        sw      x5, 128(x6)
        lw      x5, 320(x6)
        sw      x7, 192(x6)
        lw      x7, 384(x6)
        sw      x5, 256(x6)
        lw      x5, 448(x6)
        sw      x7, 320(x6)
        lw      x7, 512(x6)
        sw      x5, 384(x6)
        lw      x5, 576(x6)
        sw      x7, 448(x6)
        lw      x7, 640(x6)
        sw      x5, 512(x6)
        lw      x5, 704(x6)
        sw      x7, 576(x6)
        lw      x7, 768(x6)
        sw      x5, 640(x6)
        lw      x5, 832(x6)
        sw      x7, 704(x6)
        lw      x7, 896(x6)
        sw      x5, 768(x6)
        lw      x5, 960(x6)
        sw      x7, 832(x6)
        sw      x5, 896(x6)
        vpu.stop
