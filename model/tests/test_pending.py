# ------------------------------------------------------------------------------
# test_pending.py : divergence check of the handlers
# ------------------------------------------------------------------------------
import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

import gen_cases  # noqa: E402
import pending  # noqa: E402
from asm import assemble_text  # noqa: E402

# A branch per word with no barrier. Lanes left behind on later rows join their
# pair's entry at the same word, but the joined lanes then run at different
# rows, so the pair diverges again at another word, which needs a second entry.
UNSYNCED_LOOP = """
    .org 0, 0
    vpu.info x1, 0
    vpu.info x2, 1
    slli x6, x1, 2
    add  x6, x6, x2
    li   x7, 4
loop:
    lw   x5, 0(x6)
    andi x5, x5, 1
    beqz x5, skip
    sw   x0, 0(x6)
skip:
    addi x6, x6, 64
    addi x7, x7, -1
    bnez x7, loop
    vpu.stop
"""


# Cases whose faults are second divergences
OVERFLOW_CASES = ("second_entry",)


class Divergence(unittest.TestCase):
    def setUp(self):
        rng = random.Random(11)
        self.data = bytes(rng.getrandbits(8) for _ in range(256))

    def test_unsynchronized_branch_loop_overflows(self):
        program, _ = assemble_text(UNSYNCED_LOOP)
        kinds = {finding.kind for finding in pending.check_packet(program, 0, 256, self.data)}
        self.assertIn("overflow", kinds)

    def test_barrier_per_row_is_clean(self):
        program, _ = assemble_text(UNSYNCED_LOOP.replace("skip:\n", "skip:\n    vpu.sync\n"))
        self.assertEqual(pending.check_packet(program, 0, 256, self.data), [])

    def test_lanes_leaving_a_loop_at_one_word_join_the_entry(self):
        program, _ = gen_cases.assemble_alone(("loop_exit",))
        entry = gen_cases.alone_entry("loop_exit")
        self.assertEqual(pending.check_packet(program, entry, 128, self.data[:128]), [])

    def test_second_divergence_to_another_word_overflows(self):
        program, _ = gen_cases.assemble_alone(("second_entry",))
        entry = gen_cases.alone_entry("second_entry")
        findings = pending.check_packet(program, entry, 128, self.data[:128])
        self.assertEqual({finding.kind for finding in findings}, {"overflow"})
        self.assertEqual(len(findings), 4)

    def test_two_pcs_in_one_buffer_after_a_barrier(self):
        program, _ = assemble_text("""
            .org 0, 0
            vpu.info x1, 0
            andi x1, x1, 1
            beqz x1, even
            vpu.sync
            vpu.stop
        even:
            nop
            vpu.sync
            vpu.stop
        """)
        kinds = {finding.kind for finding in pending.check_packet(program, 0, 64, self.data[:64])}
        self.assertIn("buffer", kinds)

    def test_jump_of_a_split_lane_waits_behind_its_entry(self):
        # Lane 0 splits pair 0 and jumps back into buffer 1 while the other
        # lanes follow it at an earlier word
        program, _ = assemble_text("""
            .org 1, 0
            vpu.info x1, 0
            beqz x1, low
            nop
            nop
        back:
            nop
            vpu.sync
            nop
            vpu.stop
            .org 0, 0
        low:
            j back
        """)
        self.assertEqual(pending.check_packet(program, 256, 64, self.data[:64]), [])

    def test_generated_cases_are_clean(self):
        for name in gen_cases.CASES:
            with self.subTest(case=name):
                findings = pending.check_case(os.path.join(gen_cases.CASES_FOLDER, name))
                if name in OVERFLOW_CASES:
                    self.assertTrue(findings)
                    self.assertEqual({finding.kind for _, finding in findings}, {"overflow"})
                else:
                    self.assertEqual(findings, [])


if __name__ == "__main__":
    unittest.main()
