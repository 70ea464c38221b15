# ------------------------------------------------------------------------------
# convert_sus.s : suspended byte-order or halfword swap
# ------------------------------------------------------------------------------
# Bit 9 of word 2p of row 0 selects the conversion of pair p. Mode 1 (long,
# buffer 1) byte-reverses every complete word and mode 0 (short) swaps its
# halfwords. Words that are not complete are left as they are.
#
# x1 lane  x2 base  x3 length  x6 row pointer  x10 end of the packet rows

        .org    3, 96
entry:
        vpu.info x1, 0
        vpu.info x2, 1
        vpu.info x3, 2
        srli    x4, x1, 1
        slli    x4, x4, 3
        add     x4, x4, x2
        lw      x5, 0(x4)
        slli    x6, x1, 2
        add     x6, x6, x2
        addi    x10, x3, 63
        srli    x10, x10, 6
        slli    x10, x10, 6
        add     x10, x10, x2

        # word 2p is rewritten by lane 2p, so both lanes read it before the barrier
        vpu.sync
        andi    x4, x5, 0x200
        vpu.sus.ne x4, x0, reverse_path, long, short

        # ---------------------------------------------------------- halfword swap
swap_loop:
        add     x7, x2, x3
        sub     x7, x7, x6
        slti    x7, x7, 4
        addi    x7, x7, -1
        lw      x5, 0(x6)
        rori    x12, x5, 16
        xor     x12, x12, x5
        and     x12, x12, x7
        xor     x5, x5, x12
        sw      x5, 0(x6)
        addi    x6, x6, 64
        bltu    x6, x10, swap_loop
        vpu.stop

        # ---------------------------------------------------------- byte reversal
        .org    1, 176
reverse_path:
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
        addi    x6, x6, 64
        bltu    x6, x10, reverse_path
        vpu.stop
