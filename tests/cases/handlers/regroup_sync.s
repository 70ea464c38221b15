# ------------------------------------------------------------------------------
# regroup_sync.s : two packets meet at their own barriers in one slot
# ------------------------------------------------------------------------------
# Lane l loads word l of row 0. Pairs 0 to 3 take the long path into buffer 2
# when the length is even and pairs 4 to 7 when it is odd, so that a full row
# holds half of each of two packets. The long path XORs the word with 0x5A.
# Both paths then add 1 (length under 1,000) or 2 and store the word, wait at
# one of two vpu.sync words of buffer 0, and store the lane number in row 1
# or row 2.
#
# x1 base  x2 lane  x3 word l of row 0  x13 row l  x14 length

        .org    0, 0x20
entry:
        vpu.info x1, 1
        vpu.info x2, 0
        slli    x3, x2, 2
        add     x3, x3, x1
        slli    x13, x2, 6
        add     x13, x13, x1
        vpu.info x14, 2
        lw      x4, 0(x3)
        slti    x12, x2, 8
        andi    x15, x14, 1
        xor     x12, x12, x15
        vpu.sus.ne x12, x0, long_path, long, short
rejoin:
        fence
        slti    x12, x14, 1000
        beq     x12, x0, large

        # ---------------------------------------------------------- under 1,000 bytes
        addi    x4, x4, 1
        sw      x4, 0(x3)
        vpu.sync
        sw      x2, 64(x3)
        vpu.stop

        # ---------------------------------------------------------- 1,000 bytes and over
large:
        addi    x4, x4, 2
        sw      x4, 0(x3)
        vpu.sync
        sw      x2, 128(x3)
        vpu.stop

        # ---------------------------------------------------------- long path
        .org    2, 0
long_path:
        xori    x4, x4, 0x5A
        jal     x0, rejoin
