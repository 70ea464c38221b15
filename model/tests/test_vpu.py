# ------------------------------------------------------------------------------
# test_vpu.py : packet placement, drops, egress framing and barriers
# ------------------------------------------------------------------------------
import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

import vpu  # noqa: E402
from asm import assemble_text  # noqa: E402
from iss import ModelError  # noqa: E402

# Each lane writes its base row and length into its own word of row 0.
RECORD = """
    .org 0, 0
    vpu.info x1, 0
    vpu.info x2, 1
    vpu.info x3, 2
    slli  x4, x1, 2
    add   x4, x4, x2
    srli  x5, x2, 6
    slli  x6, x3, 16
    or    x5, x5, x6
    sw    x5, 0(x4)
    vpu.stop
"""


def beats(length, count=None, last_beat=None, entry=0, fill=0):
    count = count if count is not None else max(1, -(-length // 64))
    last_beat = last_beat if last_beat is not None else count
    tuser = (length << 10) | entry
    return [vpu.Beat(bytes([fill + index & 0xFF]) * 64, tuser, index + 1 == last_beat)
            for index in range(last_beat)]


def recorded(result, packet):
    """(base row, length) that lane 5 of an accepted packet wrote."""
    beat = result.egress[packet][3]
    word = int.from_bytes(beat[20:24], "little")
    return word & 0xFFFF, word >> 16


class Placement(unittest.TestCase):
    def setUp(self):
        self.program, _ = assemble_text(RECORD)

    def first_beats(self, result):
        starts = []
        index = 0
        for packet in result.accepted:
            starts.append(index)
            index += packet.rows
        return starts

    def test_rows_follow_the_write_pointer(self):
        stream = beats(64) + beats(65) + beats(2048) + beats(1) + beats(200)
        result = vpu.run(self.program, stream)
        rows = [packet.base_row for packet in result.accepted]
        self.assertEqual(rows, [0, 1, 3, 35, 36])
        starts = self.first_beats(result)
        self.assertEqual([recorded(result, start) for start in starts],
                         [(0, 64), (1, 65), (3, 2048), (35, 1), (36, 200)])

    def test_ring_wraps_modulo_256(self):
        stream = beats(2048) * 1 + beats(2048) + beats(2048) + beats(2048) + beats(2048) \
            + beats(2048) + beats(2048) + beats(1900) + beats(300)
        result = vpu.run(self.program, stream)
        rows = [packet.base_row for packet in result.accepted]
        self.assertEqual(rows, [0, 32, 64, 96, 128, 160, 192, 224, 254])
        last = result.accepted[-1]
        self.assertEqual([(last.base_row + index) % 256 for index in range(last.rows)],
                         [254, 255, 0, 1, 2])

    def test_dropped_packets_take_no_rows(self):
        stream = beats(100) + beats(0, count=1) + beats(2049, count=33) + beats(300, last_beat=3) \
            + beats(100, count=4) + beats(2049, count=1) + beats(64)
        result = vpu.run(self.program, stream)
        self.assertEqual(result.dropped, 5)
        self.assertEqual([packet.base_row for packet in result.accepted], [0, 2])
        self.assertEqual([packet.accepted for packet in result.packets],
                         [True, False, False, False, False, False, True])
        self.assertEqual(result.counts(), [2 + 1 + 33 + 3 + 4 + 1 + 1, 3, 2, 5, 0, 164, 0, 0])

    def test_egress_keep_and_last(self):
        result = vpu.run(self.program, beats(130) + beats(64) + beats(1))
        keeps = [beat[2] for beat in result.egress]
        lasts = [beat[0] for beat in result.egress]
        full = (1 << 64) - 1
        self.assertEqual(keeps, [full, full, 0x3, full, 0x1])
        self.assertEqual(lasts, [False, False, True, True, True])
        self.assertTrue(all(beat[1] == (130 << 10) for beat in result.egress[:3]))

    def test_unterminated_stream(self):
        with self.assertRaises(ModelError):
            vpu.run(self.program, beats(200, last_beat=4)[:2] + [vpu.Beat(bytes(64), 0, False)])


class Threads(unittest.TestCase):
    def test_barrier_orders_stores_and_loads(self):
        # Lane l stores l+1 over word l, then after the barrier reads word l+1.
        program, _ = assemble_text("""
            .org 0, 0
            vpu.info x1, 0
            vpu.info x2, 1
            slli  x3, x1, 2
            add   x3, x3, x2
            addi  x4, x1, 1
            sw    x4, 0(x3)
            vpu.sync
            addi  x5, x1, 1
            andi  x5, x5, 15
            slli  x5, x5, 2
            add   x5, x5, x2
            lw    x6, 0(x5)
            sw    x6, 64(x3)
            vpu.stop
        """)
        result = vpu.run(program, beats(128))
        second_row = result.egress[1][3]
        words = [int.from_bytes(second_row[4 * lane:4 * lane + 4], "little") for lane in range(16)]
        self.assertEqual(words, [(lane + 1) % 16 + 1 for lane in range(16)])
        self.assertEqual(result.accepted[0].syncs, 1)

    def test_barrier_ignores_stopped_threads(self):
        program, _ = assemble_text("""
            .org 0, 0
            vpu.info x1, 0
            bnez  x1, wait
            vpu.stop
        wait:
            vpu.sync
            vpu.sync
            vpu.stop
        """)
        result = vpu.run(program, beats(64))
        self.assertEqual(result.accepted[0].syncs, 2)

    def test_race_is_reported(self):
        program, _ = assemble_text("""
            .org 0, 0
            vpu.info x1, 0
            vpu.info x2, 1
            sw    x1, 0(x2)
            vpu.stop
        """)
        with self.assertRaises(ModelError):
            vpu.run(program, beats(64))

    # Lane l stores to word (l + 3) & 15 of row 0, so lane 2 alone uses bank 5; after a barrier every lane
    # stores 0x500 + l to word 5, and the round robin from the lane after lane 2 leaves lane 2's word.
    BURST = """
        .org 0, 0
        vpu.info x1, 0
        vpu.info x2, 1
        addi  x6, x1, 3
        andi  x6, x6, 15
        slli  x6, x6, 2
        add   x6, x6, x2
        sw    x1, 0(x6)
        {between}
        vpu.sync
        addi  x9, x1, 0x500
        sw    x9, 20(x2)
        vpu.stop
    """

    def burst_word(self, between=""):
        program, _ = assemble_text(self.BURST.format(between=between))
        result = vpu.run(program, beats(64), alone=True)
        return int.from_bytes(result.egress[0][3][20:24], "little")

    def test_burst_leaves_the_word_of_the_lane_last_granted(self):
        self.assertEqual(self.burst_word(), 0x502)

    def test_burst_takes_the_lane_of_the_last_epoch_at_its_bank(self):
        # a second burst, at bank 6, after the one at bank 5: lane 3 last used bank 6, two epochs before
        program, _ = assemble_text(self.BURST.format(between="").replace(
            "        vpu.stop", "        vpu.sync\n        sw    x9, 24(x2)\n        vpu.stop"))
        row = vpu.run(program, beats(64), alone=True).egress[0][3]
        self.assertEqual([int.from_bytes(row[20:24], "little"), int.from_bytes(row[24:28], "little")],
                         [0x502, 0x503])

    def test_burst_is_a_race_unless_the_packets_run_alone(self):
        program, _ = assemble_text(self.BURST.format(between=""))
        with self.assertRaises(ModelError):
            vpu.run(program, beats(64))

    def test_burst_after_two_lanes_at_its_bank_is_a_race(self):
        # every lane also loads word 5 before the barrier, so the last lane granted at bank 5 is not known
        with self.assertRaises(ModelError):
            self.burst_word("lw x10, 20(x2)")

    def test_burst_after_a_taken_branch_is_a_race(self):
        # a taken branch may split the iteration, so its stores need not reach the bank in one cycle
        with self.assertRaises(ModelError):
            self.burst_word("beq x0, x0, 4")

    def test_access_outside_the_packet_is_reported(self):
        program, _ = assemble_text("""
            .org 0, 0
            vpu.info x1, 0
            vpu.info x2, 1
            slli  x3, x1, 2
            add   x3, x3, x2
            lw    x4, 64(x3)
            vpu.stop
        """)
        vpu.run(program, beats(65))
        with self.assertRaises(ModelError):
            vpu.run(program, beats(64))

    def test_barrier_after_suspension_orders(self):
        program, _ = assemble_text("""
            .org 0, 0
            vpu.info x1, 0
            vpu.info x2, 1
            vpu.sus.eq x0, x0, next, long, long
            .org 1, 0
        next:
            bnez  x1, skip
            li    x4, 77
            sw    x4, 4(x2)
        skip:
            vpu.sync
            lw    x3, 4(x2)
            vpu.stop
        """)
        result = vpu.run(program, beats(64))
        self.assertEqual(result.packets[0].threads[15].registers[3], 77)

    def test_faults_are_counted(self):
        program, _ = assemble_text("""
            .org 0, 0
            vpu.info x1, 0
            andi  x1, x1, 1
            beqz  x1, fine
            ecall_word: .word 0x00000073
        fine:
            vpu.sync
            vpu.stop
        """)
        result = vpu.run(program, beats(64) + beats(64))
        self.assertEqual(result.faults, 16)
        self.assertEqual(result.counts()[2], 2)

    def test_runaway_handler(self):
        program, _ = assemble_text(".org 0, 0\nspin: j spin\n")
        with self.assertRaises(ModelError):
            vpu.run(program, beats(64))


class VectorFiles(unittest.TestCase):
    def test_line_formats(self):
        beat = vpu.Beat(bytes(range(64)), 0xABCDEF, True, gap=0x12)
        line = vpu.ingress_line(beat)
        self.assertEqual(len(line), 137)
        self.assertTrue(line.startswith("121abcdef3f3e3d"))
        self.assertTrue(line.endswith("03020100"))
        egress = vpu.egress_line(True, 0x123456, 0x7, bytes(range(64)))
        self.assertEqual(len(egress), 151)
        self.assertTrue(egress.startswith("11234560000000000000007" + "3f3e"))


if __name__ == "__main__":
    unittest.main()
