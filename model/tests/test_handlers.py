# ------------------------------------------------------------------------------
# test_handlers.py : handlers against direct computation, and case files
# ------------------------------------------------------------------------------
import filecmp
import os
import random
import sys
import tempfile
import unittest

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

import gen_cases  # noqa: E402
import reference  # noqa: E402
import vpu  # noqa: E402

LENGTHS = list(range(1, 131)) + [191, 192, 193, 255, 256, 257, 511, 1023, 1024, 1025, 1500,
                                 2045, 2046, 2047, 2048]


class Handlers(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.program, cls.entries = gen_cases.build_program()

    def check_handler(self, name):
        rng = random.Random(name)
        for length in LENGTHS:
            spec = gen_cases.make_packet(rng, name, length)
            first_row = rng.randrange(256)
            result = vpu.run(self.program, gen_cases.beats_of(spec, self.entries),
                             first_row=first_row)
            data = b"".join(beat[3] for beat in result.egress)
            expected = reference.HANDLERS[name](bytes(spec.data), length)
            with self.subTest(length=length, first_row=first_row):
                self.assertEqual(data, expected)
                self.assertEqual(result.faults, reference.FAULTS_PER_PACKET.get(name, 0))

    def test_filter(self):
        self.check_handler("filter")

    def test_reduction(self):
        self.check_handler("reduction")

    def test_conversion(self):
        self.check_handler("conversion")

    def test_convert_sus(self):
        self.check_handler("convert_sus")

    def test_copy(self):
        self.check_handler("copy")

    def test_load_use(self):
        self.check_handler("load_use")

    def test_bank_conflict(self):
        self.check_handler("bank_conflict")

    def test_split(self):
        self.check_handler("split")

    def test_fault(self):
        self.check_handler("fault")

    def test_sizes(self):
        self.check_handler("sizes")

    def test_filter_suspends_every_pair_once(self):
        rng = random.Random(3)
        spec = gen_cases.make_packet(rng, "filter", 1024, selectors=[1, 0, 1, 0, 1, 1, 0, 0])
        result = vpu.run(self.program, gen_cases.beats_of(spec, self.entries))
        threads = result.accepted[0].threads
        self.assertEqual([len(thread.suspensions) for thread in threads], [1] * 16)
        taken = [thread.suspensions[0][1] for thread in threads]
        self.assertEqual(taken, [bool(bit) for bit in (1, 0, 1, 0, 1, 1, 0, 0) for _ in range(2)])
        classes = [thread.suspensions[0][2] for thread in threads]
        self.assertEqual(classes, [1] * 16)
        suspension_pcs = {thread.suspensions[0][0] for thread in threads}
        self.assertEqual(len(suspension_pcs), 1)
        self.assertLess(suspension_pcs.pop(), 256)

    def test_split_packets_split_every_pair(self):
        rng = random.Random(4)
        for length in (1, 64, 1024):
            spec = gen_cases.make_packet(rng, "split", length)
            result = vpu.run(self.program, gen_cases.beats_of(spec, self.entries))
            threads = result.accepted[0].threads
            for pair in range(8):
                even, odd = threads[2 * pair].control[0], threads[2 * pair + 1].control[0]
                self.assertEqual(even[0], odd[0])
                self.assertNotEqual(even[1], odd[1])

    def test_entry_points(self):
        self.assertEqual(self.entries, {
            "filter": 0, "reduction": 512, "conversion": 768, "convert_sus": 768 + 96,
            "copy": 512 + 128, "load_use": 512 + 176, "bank_conflict": 512 + 208,
            "split": 768 + 160, "fault": 512 + 240, "sizes": 192, "illegal": 144,
            "reduce_sus": 768 + 125, "late_sus": 768 + 212, "bank_store": 768 + 81,
            "two_sus": 180})

    def test_every_illegal_entry_faults_every_lane(self):
        entries = gen_cases.illegal_entries()
        self.assertEqual(len(entries), 72)
        self.assertEqual({entry >> 8 for entry in entries}, {0, 1, 2, 3})
        program = gen_cases.case_program("illegal")
        rng = random.Random(5)
        for entry in entries:
            spec = gen_cases.PacketSpec("illegal", 64, gen_cases.random_rows(rng, 64), entry=entry)
            result = vpu.run(program, gen_cases.beats_of(spec, self.entries))
            with self.subTest(entry=entry):
                self.assertEqual(result.faults, 16)


class CaseFiles(unittest.TestCase):
    def test_committed_cases_match_a_fresh_run(self):
        with tempfile.TemporaryDirectory() as folder:
            self.assertEqual(gen_cases.main(["--out", folder]), 0)
            for name in gen_cases.CASES:
                for file_name in ("programs.hex", "ingress.hex", "egress.hex", "counts.hex"):
                    with self.subTest(case=name, file=file_name):
                        self.assertTrue(filecmp.cmp(os.path.join(folder, name, file_name),
                                                    os.path.join(gen_cases.CASES_FOLDER, name,
                                                                 file_name), shallow=False))

    def test_results_do_not_depend_on_the_first_row(self):
        program, entries = gen_cases.build_program()
        for name in ("workload", "malformed", "byte_store"):
            beats, result = gen_cases.build_case(name, program, entries)
            moved = vpu.run(program, beats, first_row=77)
            with self.subTest(case=name):
                self.assertEqual(moved.egress, result.egress)
                self.assertEqual(moved.counts(), result.counts())

    def test_first_line_is_the_generator_comment(self):
        for name in gen_cases.CASES:
            for file_name in ("programs.hex", "ingress.hex", "egress.hex", "counts.hex"):
                with open(os.path.join(gen_cases.CASES_FOLDER, name, file_name)) as handle:
                    self.assertEqual(handle.readline().rstrip("\n"), vpu.HEX_HEADER)


if __name__ == "__main__":
    unittest.main()
