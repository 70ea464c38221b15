# ------------------------------------------------------------------------------
# fault.s : illegal instruction in every lane
# ------------------------------------------------------------------------------
# ecall is illegal, so every thread stops with a fault and the packet leaves
# unchanged.

        .org    2, 240
entry:
        .word   0x00000073
        vpu.stop
