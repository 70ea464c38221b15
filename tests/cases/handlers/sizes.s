# ------------------------------------------------------------------------------
# sizes.s : mixed access sizes and bit counts
# ------------------------------------------------------------------------------
# Lane l takes word (l + r) mod 16 of row r, so that every lane reaches every
# bank. Each word is read as a word, as each of its bytes and as both halves,
# and rewritten with a word store and a halfword and byte read-modify-write:
#
#   byte 0  clz(w)          byte 1  ctz(w)          byte 2  cpop(w)
#   byte 3  xor of the four bytes of a mix of the narrow loads
#
# x1 word (loaded straight into x1)  x2 base  x3 length, then byte 0
# x4 lane, then byte 2  x6 row pointer  x7 word index  x10 end of the rows
# x15 word address

        .org    0, 192
entry:
        vpu.info x4, 0
        vpu.info x2, 1
        vpu.info x3, 2
        addi    x10, x3, 63
        srli    x10, x10, 6
        slli    x10, x10, 6
        add     x10, x10, x2
        mv      x6, x2
        mv      x7, x4
loop:
        andi    x7, x7, 15
        slli    x15, x7, 2
        add     x15, x15, x6
        lw      x1, 0(x15)
        lbu     x5, 1(x15)
        lh      x8, 2(x15)
        lb      x9, 3(x15)
        lhu     x11, 0(x15)
        lb      x3, 0(x15)
        lbu     x4, 2(x15)

        # ---------------------------------------------------------- bit counts
        clz     x12, x1
        ctz     x13, x1
        cpop    x14, x1
        slli    x13, x13, 8
        or      x12, x12, x13
        slli    x14, x14, 16
        sw      x14, 0(x15)
        sh      x12, 0(x15)

        # ---------------------------------------------------------- narrow loads
        add     x13, x8, x9
        xor     x13, x13, x11
        rol     x13, x13, x5
        max     x12, x8, x9
        xor     x13, x13, x12
        minu    x12, x11, x5
        add     x13, x13, x12
        sext.h  x12, x1
        xor     x13, x13, x12
        add     x13, x13, x3
        xor     x13, x13, x4
        rev8    x12, x13
        xor     x13, x13, x12
        srli    x12, x13, 8
        xor     x13, x13, x12
        sb      x13, 3(x15)

        addi    x7, x7, 1
        addi    x6, x6, 64
        bltu    x6, x10, loop
        vpu.stop
