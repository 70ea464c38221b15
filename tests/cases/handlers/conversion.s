# ------------------------------------------------------------------------------
# conversion.s : word byte-order conversion
# ------------------------------------------------------------------------------
# Every complete word (all four bytes inside the length) is byte-reversed.
# Lane 0 then writes FORMAT over byte 0 of the packet, so that the last store
# of the packet is a byte store.
#
# Each load is followed by a store or a branch where it can be, because the
# turn after a load cannot write a register. The group limit can be negative,
# so it is compared signed.
#
# x1 lane  x2 base  x3 length  x6 row pointer  x10 end of the full rows
# x14 group limit

        .equ    FORMAT, 0xC3

        .org    3, 0
entry:
        vpu.info x1, 0
        vpu.info x2, 1
        vpu.info x3, 2
        slli    x6, x1, 2
        add     x6, x6, x2
        srli    x10, x3, 6
        slli    x10, x10, 6
        add     x10, x10, x2
        addi    x14, x10, -192
        bge     x6, x14, single

        # ---------------------------------------------------------- four rows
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
        addi    x6, x6, 256
        sw      x12, -64(x6)
        blt     x6, x14, group

        # ---------------------------------------------------------- one row
single:
        bgeu    x6, x10, tail
        lw      x5, 0(x6)
        rev8    x12, x5
        sw      x12, 0(x6)
        addi    x6, x6, 64
        j       single

        # ---------------------------------------------------------- partial row
tail:
        andi    x4, x3, 63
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
