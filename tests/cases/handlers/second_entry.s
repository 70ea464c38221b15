# ------------------------------------------------------------------------------
# second_entry.s : a split pair diverging again to another word
# ------------------------------------------------------------------------------
# Even lanes add 1 to word l of row 0 and wait in their pairs' pending entries
# while the odd lanes run. Lanes 3, 7, 11 and 15 add 3. Lanes 1, 5, 9 and 13
# would wait at the next word, another one than their pair's entry holds, so
# they fault there. That word is illegal, so that the instruction model faults
# them too. After a barrier the other lanes write their number to word l of
# row 1.
#
# x1 base  x2 lane  x3 word l of row 0

        .org    0, 0
entry:
        vpu.info x1, 1
        vpu.info x2, 0
        slli    x3, x2, 2
        add     x3, x3, x1
        lw      x4, 0(x3)
        andi    x12, x2, 1
        bne     x12, x0, odd_lane
        addi    x4, x4, 1
        sw      x4, 0(x3)
join:
        vpu.sync
        addi    x0, x0, 0
        sw      x2, 64(x3)
        vpu.stop

        .org    0, 32
odd_lane:
        andi    x12, x2, 2
        bne     x12, x0, add_three
        .word   0x00000073                        # ecall
add_three:
        addi    x4, x4, 3
        sw      x4, 0(x3)
        jal     x0, join
