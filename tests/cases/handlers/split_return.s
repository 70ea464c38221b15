# ------------------------------------------------------------------------------
# split_return.s : a split lane jumps back into its followed buffer
# ------------------------------------------------------------------------------
# Lane 0 alone leaves buffer 0 and splits pair 0. Its path adds 5 to word 0 of
# row 0, stores that also in row 2, and jumps back into buffer 0 while the
# other lanes follow buffer 0 at another word. Every other lane adds 1 to its
# word of row 0. All meet at one barrier, then lane l writes l into word l of
# row 1. At entry the branch splits the pair. At entry_sus a vpu.sus does,
# and the first word of its taken path is the jump into buffer 0.
#
# x1 base  x2 lane  x3 word l of row 0  x4 that word  x13 word l of row 1
# x14 length

        .org    0, 0x40
entry:
        vpu.info x1, 1
        vpu.info x2, 0
        slli    x3, x2, 2
        add     x3, x3, x1
        slli    x13, x2, 6
        add     x13, x13, x1
        vpu.info x14, 2
        lw      x4, 0(x3)
        beq     x2, x0, lane_zero
        addi    x4, x4, 1
join:
        fence
        sw      x4, 0(x3)
        vpu.sync
        addi    x0, x0, 0
        sw      x2, 64(x3)
        vpu.stop

        .org    1, 0x40
lane_zero:
        addi    x4, x4, 5
        sw      x4, 128(x3)
        j       join

        # ---------------------------------------------------------- split by vpu.sus
        .org    0, 0x60
entry_sus:
        vpu.info x1, 1
        vpu.info x2, 0
        slli    x3, x2, 2
        add     x3, x3, x1
        slli    x13, x2, 6
        add     x13, x13, x1
        vpu.info x14, 2
        lw      x4, 0(x3)
        vpu.sus.eq x2, x0, 0x240, long, short
        addi    x4, x4, 1
join_sus:
        fence
        sw      x4, 0(x3)
        vpu.sync
        addi    x0, x0, 0
        sw      x2, 64(x3)
        vpu.stop
lane_zero_sus:
        addi    x4, x4, 5
        sw      x4, 128(x3)
        j       join_sus

        .org    2, 0x40
        j       lane_zero_sus
