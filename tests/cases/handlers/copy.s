# ------------------------------------------------------------------------------
# copy.s : row shift with word loads and stores
# ------------------------------------------------------------------------------
# Row k takes the contents of row k+1 for every row but the last, which keeps
# its contents. Lane l moves only words of bank l.
#
# The group limit can be negative, so it is compared signed.
#
# x1 lane  x2 base  x3 length  x6 row pointer  x13 last row  x14 group limit

        .org    2, 128
entry:
        vpu.info x1, 0
        vpu.info x2, 1
        vpu.info x3, 2
        slli    x6, x1, 2
        add     x6, x6, x2
        addi    x13, x3, -1
        srli    x13, x13, 6
        slli    x13, x13, 6
        add     x13, x13, x2
        addi    x14, x13, -256
        bge     x6, x14, single

        # ---------------------------------------------------------- five rows
group:
        lw      x5, 64(x6)
        lw      x7, 128(x6)
        sw      x5, 0(x6)
        lw      x5, 192(x6)
        sw      x7, 64(x6)
        lw      x7, 256(x6)
        sw      x5, 128(x6)
        lw      x5, 320(x6)
        sw      x7, 192(x6)
        addi    x6, x6, 320
        sw      x5, -64(x6)
        blt     x6, x14, group

        # ---------------------------------------------------------- one row
single:
        bgeu    x6, x13, done
        lw      x5, 64(x6)
        addi    x6, x6, 64
        sw      x5, -64(x6)
        j       single
done:
        vpu.stop
