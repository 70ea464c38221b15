# ------------------------------------------------------------------------------
# conversion.s : word byte-order conversion
# ------------------------------------------------------------------------------
# Every complete word (all four bytes inside the length) is byte-reversed.
# Lane 0 then writes FORMAT over byte 0 of the packet, so that the last store
# of the packet is a byte store.
#
# Rows go in groups of sixteen, so that a 1,024-byte packet needs no single
# rows. Each load is followed by the store of the word before, because the
# turn after a load cannot write a register. The group limit can be
# negative, so it is compared signed.
#
# x1 lane  x2 base  x3 length  x4 bytes in the partial row  x6 row pointer
# x10 end of the full rows  x14 group limit

        .equ    FORMAT, 0xC3

        .org    3, 0
entry:
        vpu.info x1, 0
        vpu.info x2, 1
        vpu.info x3, 2
        slli    x6, x1, 2
        add     x6, x6, x2
        andi    x10, x3, -64
        add     x10, x10, x2
        andi    x4, x3, 63
        addi    x14, x10, -960
        bge     x6, x14, single

        # ---------------------------------------------------------- sixteen rows
group:
        lw      x5, 0(x6)
        rev8    x12, x5
        lw      x5, 64(x6)
        sw      x12, 0(x6)
        rev8    x12, x5
        lw      x5, 128(x6)
        sw      x12, 64(x6)
        rev8    x12, x5
        lw      x5, 192(x6)
        sw      x12, 128(x6)
        rev8    x12, x5
        lw      x5, 256(x6)
        sw      x12, 192(x6)
        rev8    x12, x5
        lw      x5, 320(x6)
        sw      x12, 256(x6)
        rev8    x12, x5
        lw      x5, 384(x6)
        sw      x12, 320(x6)
        rev8    x12, x5
        lw      x5, 448(x6)
        sw      x12, 384(x6)
        rev8    x12, x5
        lw      x5, 512(x6)
        sw      x12, 448(x6)
        rev8    x12, x5
        lw      x5, 576(x6)
        sw      x12, 512(x6)
        rev8    x12, x5
        lw      x5, 640(x6)
        sw      x12, 576(x6)
        rev8    x12, x5
        lw      x5, 704(x6)
        sw      x12, 640(x6)
        rev8    x12, x5
        lw      x5, 768(x6)
        sw      x12, 704(x6)
        rev8    x12, x5
        lw      x5, 832(x6)
        sw      x12, 768(x6)
        rev8    x12, x5
        lw      x5, 896(x6)
        sw      x12, 832(x6)
        rev8    x12, x5
        lw      x5, 960(x6)
        sw      x12, 896(x6)
        rev8    x12, x5
        addi    x6, x6, 1024
        sw      x12, -64(x6)
        blt     x6, x14, group

        # ---------------------------------------------------------- one row
single:
        bgeu    x6, x10, tail
        lw      x5, 0(x6)
        addi    x6, x6, 64
        rev8    x12, x5
        sw      x12, -64(x6)
        j       single

        # ---------------------------------------------------------- partial row
tail:
        beqz    x4, mark
        add     x7, x2, x3
        sub     x7, x7, x6
        slti    x7, x7, 4
        addi    x7, x7, -1
        lw      x5, 0(x6)
        rev8    x12, x5
        xor     x12, x12, x5
        and     x12, x12, x7
        xor     x5, x5, x12
        sw      x5, 0(x6)

        # ---------------------------------------------------------- format byte
mark:
        bnez    x1, done
        li      x4, FORMAT
        sb      x4, 0(x2)
done:
        vpu.stop
