# ------------------------------------------------------------------------------
# test_asm.py : assembler encodings and errors
# ------------------------------------------------------------------------------
import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from asm import NOP, AsmError, assemble_text  # noqa: E402


def one(line):
    image, _ = assemble_text(f".org 0, 0\n{line}\n")
    return image[0]


def rd_rs1(rd, rs1):
    return (rd << 7) | (rs1 << 15)


class KnownEncodings(unittest.TestCase):
    # Base words from the RISC-V unprivileged specification and the ratified
    # Zbb tables, with every register field at zero.
    BASE = [
        ("addi x1, x0, 1", 0x00100093),
        ("add x3, x1, x2", 0x002081B3),
        ("sub x3, x1, x2", 0x402081B3),
        ("lw x5, 8(x2)", 0x00812283),
        ("sw x5, -4(x2)", 0xFE512E23),
        ("lui x5, 0x12345", 0x123452B7),
        ("jalr x0, 0(x1)", 0x00008067),
        ("fence.i", 0x0000100F),
    ]

    ZBB_UNARY = {
        "clz": 0x60001013, "ctz": 0x60101013, "cpop": 0x60201013,
        "sext.b": 0x60401013, "sext.h": 0x60501013, "zext.h": 0x08004033,
        "orc.b": 0x28705013, "rev8": 0x69805013,
    }

    ZBB_BINARY = {
        "andn": 0x40007033, "orn": 0x40006033, "xnor": 0x40004033,
        "min": 0x0A004033, "minu": 0x0A005033, "max": 0x0A006033, "maxu": 0x0A007033,
        "rol": 0x60001033, "ror": 0x60005033,
    }

    def test_base_instructions(self):
        for text, word in self.BASE:
            with self.subTest(text=text):
                self.assertEqual(one(text), word)

    def test_rev8_with_registers(self):
        self.assertEqual(one("rev8 x0, x0"), 0x69805013)
        self.assertEqual(one("rev8 x5, x6"), 0x69805013 | rd_rs1(5, 6))

    def test_zbb_unary(self):
        for name, base in self.ZBB_UNARY.items():
            with self.subTest(name=name):
                self.assertEqual(one(f"{name} x10, x11"), base | rd_rs1(10, 11))

    def test_zbb_binary(self):
        for name, base in self.ZBB_BINARY.items():
            with self.subTest(name=name):
                self.assertEqual(one(f"{name} x1, x2, x3"), base | rd_rs1(1, 2) | (3 << 20))

    def test_rori(self):
        self.assertEqual(one("rori x1, x2, 7"), 0x60005013 | rd_rs1(1, 2) | (7 << 20))

    def test_custom_instructions(self):
        self.assertEqual(one("vpu.info x3, 2"), 0x0020018B)
        self.assertEqual(one("vpu.sync"), 0x0000100B)
        self.assertEqual(one("vpu.stop"), 0x0000200B)

    def test_suspension_fields(self):
        image, _ = assemble_text(".org 0, 0\nvpu.sus.lt x1, x2, 0x2B5, short, long\n")
        word = image[0]
        target = 0x2B5
        self.assertEqual(word & 0x7F, 0x0B)
        self.assertEqual((word >> 12) & 7, 0b110)
        self.assertEqual((word >> 15) & 0x1F, 1)
        self.assertEqual((word >> 20) & 0x1F, 2)
        self.assertEqual(word >> 25, target >> 3)
        self.assertEqual((word >> 7) & 0x1F, ((target & 7) << 2) | 0b01)

    def test_suspension_to_label(self):
        image, _ = assemble_text(".org 0, 0\nvpu.sus.ne x1, x0, there, long, short\n"
                                 ".org 1, 16\nthere: vpu.stop\n")
        word = image[0]
        self.assertEqual(((word >> 25) << 3) | ((word >> 9) & 7), 256 + 16)
        self.assertEqual((word >> 7) & 3, 0b10)

    def test_branch_offsets(self):
        image, _ = assemble_text(".org 0, 4\nback: nop\nbeq x1, x2, back\nbne x1, x0, ahead\n"
                                 "nop\nahead: jal x0, back\n")
        self.assertEqual(image[5], 0xFE208EE3)
        self.assertEqual(image[6], 0x00009463)
        self.assertEqual(image[8], 0xFF1FF06F)

    def test_branch_across_buffers(self):
        image, _ = assemble_text(".org 2, 0\nbnez x4, far\n.org 1, 0\nfar: vpu.stop\n")
        offset = -1024
        self.assertEqual(image[512] & 0x7F, 0x63)
        imm = ((image[512] >> 31) << 12) | (((image[512] >> 7) & 1) << 11) \
            | (((image[512] >> 25) & 0x3F) << 5) | (((image[512] >> 8) & 0xF) << 1)
        self.assertEqual(imm - (1 << 13), offset)

    def test_li_expansions(self):
        image, _ = assemble_text(".org 0, 0\nli x5, -1\nli x6, 0x12345678\nli x7, 0x800\n")
        self.assertEqual(image[0], 0xFFF00293)
        self.assertEqual(image[1], 0x12345337)
        self.assertEqual(image[2], 0x67830313)
        self.assertEqual(image[3], 0x000013B7)
        self.assertEqual(image[4], 0x80038393)

    def test_placement_and_fill(self):
        image, assembler = assemble_text(".org 3, 255\nlast: vpu.stop\n")
        self.assertEqual(len(image), 1024)
        self.assertEqual(image[1023], 0x0000200B)
        self.assertEqual(image.count(NOP), 1023)
        self.assertEqual(assembler.label("inline", "last"), 1023)


class Errors(unittest.TestCase):
    def assertRejected(self, text):
        with self.assertRaises(AsmError):
            assemble_text(text)

    def test_upper_registers(self):
        for register in ("x16", "x31", "a6", "s2", "t3"):
            with self.subTest(register=register):
                self.assertRejected(f".org 0, 0\naddi {register}, x0, 1\n")
        self.assertRejected(".org 0, 0\nlw x1, 0(x20)\n")

    def test_code_past_buffer_end(self):
        self.assertRejected(".org 0, 255\nnop\nnop\n")

    def test_overlap(self):
        self.assertRejected(".org 0, 0\nnop\n.org 0, 0\nnop\n")

    def test_immediate_range(self):
        self.assertRejected(".org 0, 0\naddi x1, x0, 2048\n")
        self.assertRejected(".org 0, 0\nslli x1, x1, 32\n")

    def test_unknown(self):
        self.assertRejected(".org 0, 0\nmul x1, x2, x3\n")
        self.assertRejected(".org 0, 0\nbeq x1, x2, nowhere\n")
        self.assertRejected("nop\n")
        self.assertRejected(".org 4, 0\n")
        self.assertRejected(".org 0, 0\nvpu.sus.gt x1, x2, 0, long, short\n")


if __name__ == "__main__":
    unittest.main()
