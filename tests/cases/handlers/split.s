# ------------------------------------------------------------------------------
# split.s : lanes split on data across buffers
# ------------------------------------------------------------------------------
# Lane l reads word l of row 0. Odd words are inverted on a path in buffer 1
# and even words get 0x100 added; both paths meet at one barrier. Then every
# lane adds l << 24 to its word.
#
# x1 lane  x2 base  x6 word l of row 0

        .org    3, 160
entry:
        vpu.info x1, 0
        vpu.info x2, 1
        slli    x6, x1, 2
        add     x6, x6, x2
        lw      x5, 0(x6)
        andi    x4, x5, 1
        bnez    x4, odd_word
        addi    x5, x5, 0x100
        sw      x5, 0(x6)
join:
        vpu.sync
        slli    x4, x1, 24
        lw      x5, 0(x6)
        add     x5, x5, x4
        sw      x5, 0(x6)
        vpu.stop

        .org    1, 0
odd_word:
        not     x5, x5
        sw      x5, 0(x6)
        j       join
