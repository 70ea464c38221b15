# ------------------------------------------------------------------------------
# illegal.s : illegal encodings as packet entries
# ------------------------------------------------------------------------------
# Each word is a packet entry and must fault every thread. A vpu.stop follows
# each one, so that a decoder that takes the word as legal ends the threads
# without a fault, and the fault count shows it. The branches jump to that
# stop, and the jalr (rs1 x0) to the stop after the first word. Every buffer
# holds the same words, because each has its own decoder.

        .org    0, 144
entry:
        .word   0x00002263                        # branch funct3 010
first_stop:
        vpu.stop
b0_01:
        .word   0x00003263                        # branch funct3 011
        vpu.stop
b0_02:
        .word   0x00003283                        # load funct3 011
        vpu.stop
b0_03:
        .word   0x00006283                        # load funct3 110
        vpu.stop
b0_04:
        .word   0x00007283                        # load funct3 111
        vpu.stop
b0_05:
        .word   0x00003023                        # store funct3 011
        vpu.stop
b0_06:
        .word   0x00004023                        # store funct3 100
        vpu.stop
b0_07:
        .word   0x00001067 | (first_stop << 20)   # jalr funct3 001
        vpu.stop
b0_08:
        .word   0x02001293                        # slli with bit 25
        vpu.stop
b0_09:
        .word   0x02005293                        # shift right funct7 0000001
        vpu.stop
b0_10:
        .word   0x020002b3                        # mul
        vpu.stop
b0_11:
        .word   0x081042b3                        # zext.h with rs2 1
        vpu.stop
b0_12:
        .word   0x0000200f                        # fence funct3 010
        vpu.stop
b0_13:
        .word   0x0000300b                        # custom-0 funct3 011
        vpu.stop
b0_14:
        .word   0x00000833                        # rd x16
        vpu.stop
b0_15:
        .word   0x000802b3                        # rs1 x16
        vpu.stop
b0_16:
        .word   0x010002b3                        # rs2 x16
        vpu.stop
b0_17:
        .word   0x00000073                        # ecall
        vpu.stop

        .org    1, 190
b1_00:
        .word   0x00002263                        # branch funct3 010
        vpu.stop
b1_01:
        .word   0x00003263                        # branch funct3 011
        vpu.stop
b1_02:
        .word   0x00003283                        # load funct3 011
        vpu.stop
b1_03:
        .word   0x00006283                        # load funct3 110
        vpu.stop
b1_04:
        .word   0x00007283                        # load funct3 111
        vpu.stop
b1_05:
        .word   0x00003023                        # store funct3 011
        vpu.stop
b1_06:
        .word   0x00004023                        # store funct3 100
        vpu.stop
b1_07:
        .word   0x00001067 | (first_stop << 20)   # jalr funct3 001
        vpu.stop
b1_08:
        .word   0x02001293                        # slli with bit 25
        vpu.stop
b1_09:
        .word   0x02005293                        # shift right funct7 0000001
        vpu.stop
b1_10:
        .word   0x020002b3                        # mul
        vpu.stop
b1_11:
        .word   0x081042b3                        # zext.h with rs2 1
        vpu.stop
b1_12:
        .word   0x0000200f                        # fence funct3 010
        vpu.stop
b1_13:
        .word   0x0000300b                        # custom-0 funct3 011
        vpu.stop
b1_14:
        .word   0x00000833                        # rd x16
        vpu.stop
b1_15:
        .word   0x000802b3                        # rs1 x16
        vpu.stop
b1_16:
        .word   0x010002b3                        # rs2 x16
        vpu.stop
b1_17:
        .word   0x00000073                        # ecall
        vpu.stop

        .org    2, 102
b2_00:
        .word   0x00002263                        # branch funct3 010
        vpu.stop
b2_01:
        .word   0x00003263                        # branch funct3 011
        vpu.stop
b2_02:
        .word   0x00003283                        # load funct3 011
        vpu.stop
b2_03:
        .word   0x00006283                        # load funct3 110
        vpu.stop
b2_04:
        .word   0x00007283                        # load funct3 111
        vpu.stop
b2_05:
        .word   0x00003023                        # store funct3 011
        vpu.stop
b2_06:
        .word   0x00004023                        # store funct3 100
        vpu.stop
b2_07:
        .word   0x00001067 | (first_stop << 20)   # jalr funct3 001
        vpu.stop
b2_08:
        .word   0x02001293                        # slli with bit 25
        vpu.stop
b2_09:
        .word   0x02005293                        # shift right funct7 0000001
        vpu.stop
b2_10:
        .word   0x020002b3                        # mul
        vpu.stop
b2_11:
        .word   0x081042b3                        # zext.h with rs2 1
        vpu.stop

        .org    2, 158
b2_12:
        .word   0x0000200f                        # fence funct3 010
        vpu.stop
b2_13:
        .word   0x0000300b                        # custom-0 funct3 011
        vpu.stop
b2_14:
        .word   0x00000833                        # rd x16
        vpu.stop
b2_15:
        .word   0x000802b3                        # rs1 x16
        vpu.stop
b2_16:
        .word   0x010002b3                        # rs2 x16
        vpu.stop
b2_17:
        .word   0x00000073                        # ecall
        vpu.stop

        .org    3, 176
b3_00:
        .word   0x00002263                        # branch funct3 010
        vpu.stop
b3_01:
        .word   0x00003263                        # branch funct3 011
        vpu.stop
b3_02:
        .word   0x00003283                        # load funct3 011
        vpu.stop
b3_03:
        .word   0x00006283                        # load funct3 110
        vpu.stop
b3_04:
        .word   0x00007283                        # load funct3 111
        vpu.stop
b3_05:
        .word   0x00003023                        # store funct3 011
        vpu.stop
b3_06:
        .word   0x00004023                        # store funct3 100
        vpu.stop
b3_07:
        .word   0x00001067 | (first_stop << 20)   # jalr funct3 001
        vpu.stop
b3_08:
        .word   0x02001293                        # slli with bit 25
        vpu.stop
b3_09:
        .word   0x02005293                        # shift right funct7 0000001
        vpu.stop
b3_10:
        .word   0x020002b3                        # mul
        vpu.stop
b3_11:
        .word   0x081042b3                        # zext.h with rs2 1
        vpu.stop
b3_12:
        .word   0x0000200f                        # fence funct3 010
        vpu.stop
b3_13:
        .word   0x0000300b                        # custom-0 funct3 011
        vpu.stop
b3_14:
        .word   0x00000833                        # rd x16
        vpu.stop
b3_15:
        .word   0x000802b3                        # rs1 x16
        vpu.stop
b3_16:
        .word   0x010002b3                        # rs2 x16
        vpu.stop
b3_17:
        .word   0x00000073                        # ecall
        vpu.stop
