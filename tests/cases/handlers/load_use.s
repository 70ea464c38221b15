# ------------------------------------------------------------------------------
# load_use.s : loads followed by a dependent store and branch
# ------------------------------------------------------------------------------
# Every word of the packet rows equal to MATCH is kept and every other word is
# inverted. Each word is first stored back right after its load, so a stale
# register would show as the previous row's word.
#
# x1 lane  x2 base  x3 length  x6 row pointer  x9 MATCH  x10 end of the rows

        .equ    MATCH, 0x600DF00D

        .org    2, 176
entry:
        vpu.info x1, 0
        vpu.info x2, 1
        vpu.info x3, 2
        slli    x6, x1, 2
        add     x6, x6, x2
        addi    x10, x3, 63
        srli    x10, x10, 6
        slli    x10, x10, 6
        add     x10, x10, x2
        li      x9, MATCH
loop:
        lw      x5, 0(x6)
        sw      x5, 0(x6)
        lw      x5, 0(x6)
        beq     x5, x9, kept
        not     x5, x5
        sw      x5, 0(x6)
kept:
        vpu.sync
        addi    x4, x6, 64
        mv      x6, x4
        bltu    x6, x10, loop
        vpu.stop
