# ------------------------------------------------------------------------------
# copy.s : row shift with word loads and stores
# ------------------------------------------------------------------------------
# Row k takes the contents of row k+1 for every row but the last, which keeps
# its contents. Lane l moves only words of bank l.
#
# The word of the next row is loaded ahead, so that every load is followed by
# a store or a branch and no turn is lost to a load. In the prologue and the
# five-row group a branch that falls through is followed by an ALU operation,
# because a fall-through load, store or branch is not issued. A group then
# costs one turn more than its fourteen operations, for its taken branch. The
# group limit can be negative, so it is compared signed.
#
# x1 lane  x2 base  x3 length  x5 x7 words  x6 row pointer  x8 next row pointer
# x13 last row  x14 group limit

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
        bgeu    x6, x13, done
        addi    x14, x13, -256
        lw      x5, 64(x6)
        bge     x6, x14, single

        # ---------------------------------------------------------- five rows
group:
        addi    x8, x6, 320
        lw      x7, 128(x6)
        sw      x5, 0(x6)
        lw      x5, 192(x6)
        sw      x7, 64(x6)
        lw      x7, 256(x6)
        sw      x5, 128(x6)
        lw      x5, 320(x6)
        sw      x7, 192(x6)
        sw      x5, 256(x6)
        bgeu    x8, x13, done
        mv      x6, x8
        lw      x5, 64(x6)
        blt     x6, x14, group
        j       single

        # ---------------------------------------------------------- one row
        .org    2, 242
single:
        addi    x6, x6, 64
        sw      x5, -64(x6)
        bgeu    x6, x13, done
        lw      x5, 64(x6)
        j       single
done:
        vpu.stop
