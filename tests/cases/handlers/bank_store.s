# ------------------------------------------------------------------------------
# bank_store.s : word stores from every lane into bank 0
# ------------------------------------------------------------------------------
# Lane l stores six words in successive turns over word 0 of row l, all in
# bank 0, and the last one, l XOR 0x5A, stays. The packet needs sixteen rows.
#
# x1 lane  x2 base  x15 word 0 of row l

        .org    3, 81
entry:
        vpu.info x1, 0
        vpu.info x2, 1
        slli    x15, x1, 6
        add     x15, x15, x2
        addi    x5, x1, 1
        slli    x6, x1, 8
        xori    x7, x1, 0x5A
        sw      x5, 0(x15)
        sw      x6, 0(x15)
        sw      x7, 0(x15)
        sw      x5, 0(x15)
        sw      x6, 0(x15)
        sw      x7, 0(x15)
        vpu.stop
