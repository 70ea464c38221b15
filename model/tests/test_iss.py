# ------------------------------------------------------------------------------
# test_iss.py : lane thread simulator on small programs
# ------------------------------------------------------------------------------
import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from asm import assemble_text, j_type  # noqa: E402
from iss import FAULTED, STOPPED, Context, ModelError, Thread, alu, decode  # noqa: E402

MASK32 = 0xFFFFFFFF


def run_thread(source, lane=3, memory=None, context=None, strict=True, entry=0, limit=10000):
    image, _ = assemble_text(source)
    memory = bytearray(16384) if memory is None else memory
    context = context or Context(0x440, 100, entry)
    thread = Thread(lane, entry, context, image, memory, strict)
    for _ in range(limit):
        if thread.step() != "running":
            break
    return thread, memory


def signed32(value):
    return value - (1 << 32) if value & 0x80000000 else value


class ZbbFunctions(unittest.TestCase):
    def test_against_direct_definitions(self):
        rng = random.Random(7)
        samples = [0, 1, 0x80000000, MASK32, 0x00FF00FF, 0x12345678] + \
            [rng.getrandbits(32) for _ in range(200)]
        for a in samples:
            b = rng.choice(samples)
            self.assertEqual(alu("andn", a, b), a & (MASK32 ^ b))
            self.assertEqual(alu("orn", a, b), (a | (MASK32 ^ b)) & MASK32)
            self.assertEqual(alu("xnor", a, b), MASK32 ^ (a ^ b))
            self.assertEqual(alu("clz", a, 0), 32 - len(bin(a)) + 2 if a else 32)
            self.assertEqual(alu("ctz", a, 0), (len(bin(a)) - len(bin(a).rstrip("0"))) if a else 32)
            self.assertEqual(alu("cpop", a, 0), bin(a).count("1"))
            self.assertEqual(alu("max", a, b), max(signed32(a), signed32(b)) & MASK32)
            self.assertEqual(alu("min", a, b), min(signed32(a), signed32(b)) & MASK32)
            self.assertEqual(alu("maxu", a, b), max(a, b))
            self.assertEqual(alu("minu", a, b), min(a, b))
            self.assertEqual(alu("sext.b", a, 0), (a & 0xFF) | (0xFFFFFF00 if a & 0x80 else 0))
            self.assertEqual(alu("sext.h", a, 0), (a & 0xFFFF) | (0xFFFF0000 if a & 0x8000 else 0))
            self.assertEqual(alu("zext.h", a, 0), a & 0xFFFF)
            shift = b & 31
            self.assertEqual(alu("rol", a, b), ((a << shift) | (a >> (32 - shift))) & MASK32)
            self.assertEqual(alu("ror", a, b), ((a >> shift) | (a << (32 - shift))) & MASK32)
            self.assertEqual(alu("rev8", a, 0), int.from_bytes(a.to_bytes(4, "big"), "little"))
            orc = bytes(0xFF if byte else 0 for byte in a.to_bytes(4, "little"))
            self.assertEqual(alu("orc.b", a, 0), int.from_bytes(orc, "little"))


class Programs(unittest.TestCase):
    def test_arithmetic_program(self):
        thread, _ = run_thread("""
            .org 0, 0
            li   x1, 10
            li   x2, 0
        loop:
            add  x2, x2, x1
            addi x1, x1, -1
            bnez x1, loop
            li   x3, 0x80000000
            srai x4, x3, 4
            srli x5, x3, 4
            slt  x6, x3, x0
            sltu x7, x3, x0
            sltiu x8, x0, -1
            rev8 x9, x2
            vpu.stop
        """)
        registers = thread.registers
        self.assertEqual(thread.state, STOPPED)
        self.assertEqual(registers[2], 55)
        self.assertEqual(registers[4], 0xF8000000)
        self.assertEqual(registers[5], 0x08000000)
        self.assertEqual(registers[6], 1)
        self.assertEqual(registers[7], 0)
        self.assertEqual(registers[8], 1)
        self.assertEqual(registers[9], 0x37000000)

    def test_vpu_info(self):
        context = Context(0x1FC0, 1500, 0x2B0)
        thread, _ = run_thread("""
            .org 0, 0
            vpu.info x1, 0
            vpu.info x2, 1
            vpu.info x3, 2
            vpu.info x4, 3
            vpu.info x5, 9
            vpu.stop
        """, lane=11, context=context)
        self.assertEqual(thread.registers[1:6], [11, 0x1FC0, 1500, 0x2B0, 0])

    def test_memory_alignment_and_wrap(self):
        memory = bytearray(16384)
        memory[0x3FFC:0x4000] = bytes([0x11, 0x82, 0x83, 0x44])
        memory[0:4] = bytes([0xAA, 0xBB, 0xCC, 0xDD])
        thread, memory = run_thread("""
            .org 0, 0
            li   x1, 0x3FFF
            lw   x2, 0(x1)
            lh   x3, -2(x1)
            lhu  x4, -2(x1)
            lb   x5, -1(x1)
            lbu  x6, -1(x1)
            lw   x7, 1(x1)
            li   x8, 0x4000
            lbu  x9, 2(x8)
            li   x10, 0x01020304
            sw   x10, 7(x8)
            sh   x10, 0x13(x8)
            sb   x10, 0x17(x8)
            vpu.stop
        """, memory=memory)
        registers = thread.registers
        self.assertEqual(registers[2], 0x44838211)
        self.assertEqual(registers[3], 0xFFFF8211)
        self.assertEqual(registers[4], 0x8211)
        self.assertEqual(registers[5], 0xFFFFFF83)
        self.assertEqual(registers[6], 0x83)
        self.assertEqual(registers[7], 0xDDCCBBAA)
        self.assertEqual(registers[9], 0xCC)
        self.assertEqual(memory[4:8], bytes([4, 3, 2, 1]))
        self.assertEqual(memory[0x12:0x14], bytes([4, 3]))
        self.assertEqual(memory[0x17], 4)

    def test_jumps_and_pc_wrap(self):
        forward_past_end = j_type(0x24, 0)
        thread, _ = run_thread(f"""
            .org 0, 0
            jal  x1, far
            .org 3, 254
        far:
            auipc x2, 1
            .word {forward_past_end:#x}
            .org 0, 8
            li   x4, 0x2C
            jalr x5, 0x1D5(x4)
            .org 0, 0x80
            vpu.stop
        """)
        registers = thread.registers
        self.assertEqual(registers[1], 4)
        self.assertEqual(registers[2], 0x1000 + 0xFF8)
        self.assertEqual(registers[5], 0x028)
        self.assertEqual(thread.state, STOPPED)
        self.assertEqual(thread.word_pc(), 0x80)

    def test_suspension_acts_as_branch(self):
        thread, _ = run_thread("""
            .org 0, 0
            li   x1, -5
            vpu.sus.lt x1, x0, taken, long, short
            li   x2, 1
            vpu.stop
            .org 2, 40
        taken:
            li   x2, 2
            vpu.sus.ge x1, x0, 0, short, long
            vpu.stop
        """)
        self.assertEqual(thread.registers[2], 2)
        self.assertEqual(thread.suspensions, [(1, True, 1), (2 * 256 + 41, False, 1)])

    def test_illegal_instructions_fault(self):
        for word in (0x00000073, 0x00100073, 0x02208033, 0x0000300B, 0x01000093 | (16 << 7),
                     0x00000000, 0x0000600F, 0x60301013):
            with self.subTest(word=hex(word)):
                source = f".org 0, 0\n.word {word:#x}\nvpu.stop\n"
                thread, _ = run_thread(source)
                self.assertEqual(thread.state, FAULTED)

    def test_fence_is_no_operation(self):
        thread, _ = run_thread(".org 0, 0\nfence\nfence.i\nli x1, 3\nvpu.stop\n")
        self.assertEqual(thread.state, STOPPED)
        self.assertEqual(thread.registers[1], 3)

    def test_undefined_register_read(self):
        with self.assertRaises(ModelError):
            run_thread(".org 0, 0\naddi x1, x2, 1\nvpu.stop\n")
        thread, _ = run_thread(".org 0, 0\naddi x1, x2, 1\nvpu.stop\n", strict=False)
        self.assertEqual(thread.state, STOPPED)

    def test_decode_round_trip(self):
        image, _ = assemble_text(".org 0, 0\nrori x3, x4, 9\nvpu.sus.ge x5, x6, 0x3FF, long, long\n")
        rotate = decode(image[0])
        self.assertEqual((rotate.name, rotate.rd, rotate.rs1, rotate.imm), ("rori", 3, 4, 9))
        suspension = decode(image[1])
        self.assertEqual((suspension.name, suspension.target, suspension.class_taken,
                          suspension.class_not_taken), ("vpu.sus.ge", 0x3FF, 1, 1))


if __name__ == "__main__":
    unittest.main()
