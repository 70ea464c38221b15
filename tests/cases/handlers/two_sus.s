# ------------------------------------------------------------------------------
# two_sus.s : two suspensions whose paths resume in buffer 1
# ------------------------------------------------------------------------------
# Pairs 0 to 2 suspend at a vpu.sus in buffer 0 and resume in buffer 1 at
# word 3 (long). Pairs 3 to 6 suspend at a vpu.sus in buffer 1 and resume at
# the word after it, 1:228 (short), and pair 7 takes that instruction's other
# path into buffer 2. Pairs 0 to 2 invert word l of row 0, pairs 3 to 6 add
# one to it, and pair 7 leaves it.
#
# x1 lane  x2 base  x4 pair  x15 word l of row 0

        .org    0, 180
entry:
        vpu.info x1, 0
        vpu.info x2, 1
        slli    x15, x1, 2
        add     x15, x15, x2
        srli    x4, x1, 1
        slti    x5, x4, 3
        beqz    x5, second
        vpu.sus.eq x0, x0, first_long, long, long
        vpu.stop

        # ---------------------------------------------------------- first, long
        .org    1, 3
first_long:
        lw      x5, 0(x15)
        not     x5, x5
        sw      x5, 0(x15)
        vpu.stop

        # ---------------------------------------------------------- second
        .org    1, 226
second:
        addi    x5, x4, -7
        vpu.sus.eq x5, x0, last_pair, long, short
        lw      x5, 0(x15)
        addi    x5, x5, 1
        sw      x5, 0(x15)
        vpu.stop

        .org    2, 198
last_pair:
        vpu.stop
