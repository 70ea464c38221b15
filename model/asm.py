#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# asm.py : assembler for Wacke-VPU handler programs
# ------------------------------------------------------------------------------
"""Assembler for RV32E, Zbb and the custom-0 vector instructions.

Usage: asm.py [-o programs.hex] [--list] FILE.s ...

Each source file has its own label namespace. Code is placed with
``.org BUFFER, WORD`` (byte PC = BUFFER*1024 + WORD*4). Other directives:
``.word EXPR`` and ``.equ NAME, EXPR``. Labels evaluate to the byte PC.

Custom instructions:

    vpu.info  rd, SEL                  SEL 0 lane, 1 base, 2 length, 3 entry
    vpu.sync
    vpu.stop
    vpu.sus.COND rs1, rs2, TARGET, CLASS_TAKEN, CLASS_NOT_TAKEN

COND is eq, ne, lt or ge (signed). TARGET is a label or an absolute word PC.
A class is ``long`` (1) or ``short`` (0).
"""

import argparse
import ast
import os
import re
import sys

BUFFERS = 4
WORDS = 256
IMAGE_WORDS = BUFFERS * WORDS
NOP = 0x00000013


class AsmError(Exception):
    pass


# ------------------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------------------

ABI_NAMES = {
    "zero": 0, "ra": 1, "sp": 2, "gp": 3, "tp": 4, "t0": 5, "t1": 6, "t2": 7,
    "s0": 8, "fp": 8, "s1": 9, "a0": 10, "a1": 11, "a2": 12, "a3": 13,
    "a4": 14, "a5": 15, "a6": 16, "a7": 17, "s2": 18, "s3": 19, "s4": 20,
    "s5": 21, "s6": 22, "s7": 23, "s8": 24, "s9": 25, "s10": 26, "s11": 27,
    "t3": 28, "t4": 29, "t5": 30, "t6": 31,
}


def parse_register(text):
    name = text.strip().lower()
    match = re.fullmatch(r"x(\d+)", name)
    if match:
        number = int(match.group(1))
    elif name in ABI_NAMES:
        number = ABI_NAMES[name]
    else:
        raise AsmError(f"not a register: {text!r}")
    if number > 31:
        raise AsmError(f"not a register: {text!r}")
    if number > 15:
        raise AsmError(f"{text} is x{number}, which RV32E does not have")
    return number


# ------------------------------------------------------------------------------
# Instruction tables
# ------------------------------------------------------------------------------

OPCODE_LOAD = 0x03
OPCODE_CUSTOM0 = 0x0B
OPCODE_MISC_MEM = 0x0F
OPCODE_OP_IMM = 0x13
OPCODE_AUIPC = 0x17
OPCODE_STORE = 0x23
OPCODE_OP = 0x33
OPCODE_LUI = 0x37
OPCODE_BRANCH = 0x63
OPCODE_JALR = 0x67
OPCODE_JAL = 0x6F

# name: (funct7, funct3)
R_TYPE = {
    "add": (0x00, 0), "sub": (0x20, 0), "sll": (0x00, 1), "slt": (0x00, 2),
    "sltu": (0x00, 3), "xor": (0x00, 4), "srl": (0x00, 5), "sra": (0x20, 5),
    "or": (0x00, 6), "and": (0x00, 7),
    "andn": (0x20, 7), "orn": (0x20, 6), "xnor": (0x20, 4),
    "min": (0x05, 4), "minu": (0x05, 5), "max": (0x05, 6), "maxu": (0x05, 7),
    "rol": (0x30, 1), "ror": (0x30, 5),
}

I_ALU = {"addi": 0, "slti": 2, "sltiu": 3, "xori": 4, "ori": 6, "andi": 7}

# name: (imm[11:5], funct3)
SHIFT_IMM = {"slli": (0x00, 1), "srli": (0x00, 5), "srai": (0x20, 5),
             "rori": (0x30, 5)}

# name: (opcode, imm[11:0] or rs2 field, funct3), unary on rs1
UNARY = {
    "clz": (OPCODE_OP_IMM, 0x600, 1), "ctz": (OPCODE_OP_IMM, 0x601, 1),
    "cpop": (OPCODE_OP_IMM, 0x602, 1), "sext.b": (OPCODE_OP_IMM, 0x604, 1),
    "sext.h": (OPCODE_OP_IMM, 0x605, 1), "orc.b": (OPCODE_OP_IMM, 0x287, 5),
    "rev8": (OPCODE_OP_IMM, 0x698, 5), "zext.h": (OPCODE_OP, 0x080, 4),
}

LOADS = {"lb": 0, "lh": 1, "lw": 2, "lbu": 4, "lhu": 5}
STORES = {"sb": 0, "sh": 1, "sw": 2}
BRANCHES = {"beq": 0, "bne": 1, "blt": 4, "bge": 5, "bltu": 6, "bgeu": 7}
SUS_CONDITIONS = {"eq": 0, "ne": 1, "lt": 2, "ge": 3}
CLASS_NAMES = {"long": 1, "short": 0, "1": 1, "0": 0}


def r_type(funct7, rs2, rs1, funct3, rd, opcode):
    return (funct7 << 25) | (rs2 << 20) | (rs1 << 15) | (funct3 << 12) | (rd << 7) | opcode


def i_type(imm, rs1, funct3, rd, opcode):
    return ((imm & 0xFFF) << 20) | (rs1 << 15) | (funct3 << 12) | (rd << 7) | opcode


def s_type(imm, rs2, rs1, funct3, opcode):
    imm &= 0xFFF
    return ((imm >> 5) << 25) | (rs2 << 20) | (rs1 << 15) | (funct3 << 12) | ((imm & 0x1F) << 7) | opcode


def b_type(offset, rs2, rs1, funct3):
    imm = offset & 0x1FFF
    return (((imm >> 12) & 1) << 31) | (((imm >> 5) & 0x3F) << 25) | (rs2 << 20) | (rs1 << 15) \
        | (funct3 << 12) | (((imm >> 1) & 0xF) << 8) | (((imm >> 11) & 1) << 7) | OPCODE_BRANCH


def u_type(imm20, rd, opcode):
    return ((imm20 & 0xFFFFF) << 12) | (rd << 7) | opcode


def j_type(offset, rd):
    imm = offset & 0x1FFFFF
    return (((imm >> 20) & 1) << 31) | (((imm >> 1) & 0x3FF) << 21) | (((imm >> 11) & 1) << 20) \
        | (((imm >> 12) & 0xFF) << 12) | (rd << 7) | OPCODE_JAL


def sus_type(condition, rs1, rs2, target, class_taken, class_not_taken):
    field_11_7 = ((target & 7) << 2) | (class_taken << 1) | class_not_taken
    return ((target >> 3) << 25) | (rs2 << 20) | (rs1 << 15) | ((4 | condition) << 12) \
        | (field_11_7 << 7) | OPCODE_CUSTOM0


# ------------------------------------------------------------------------------
# Expressions
# ------------------------------------------------------------------------------

def evaluate(text, symbols):
    """Integer expression with + - * << >> & | ^ ~ and parentheses."""
    try:
        tree = ast.parse(text.strip(), mode="eval")
    except SyntaxError as error:
        raise AsmError(f"bad expression {text!r}") from error

    def walk(node):
        if isinstance(node, ast.Expression):
            return walk(node.body)
        if isinstance(node, ast.Constant) and isinstance(node.value, int):
            return node.value
        if isinstance(node, ast.Name):
            if node.id not in symbols:
                raise AsmError(f"undefined symbol {node.id!r}")
            return symbols[node.id]
        if isinstance(node, ast.UnaryOp):
            value = walk(node.operand)
            if isinstance(node.op, ast.USub):
                return -value
            if isinstance(node.op, ast.UAdd):
                return value
            if isinstance(node.op, ast.Invert):
                return ~value
        if isinstance(node, ast.BinOp):
            left, right = walk(node.left), walk(node.right)
            operators = {ast.Add: lambda: left + right, ast.Sub: lambda: left - right,
                         ast.Mult: lambda: left * right, ast.LShift: lambda: left << right,
                         ast.RShift: lambda: left >> right, ast.BitAnd: lambda: left & right,
                         ast.BitOr: lambda: left | right, ast.BitXor: lambda: left ^ right}
            for kind, function in operators.items():
                if isinstance(node.op, kind):
                    return function()
        raise AsmError(f"unsupported expression {text!r}")

    return walk(tree)


def fits_signed(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def split_operands(text):
    return [part.strip() for part in text.split(",")] if text.strip() else []


def parse_memory_operand(text):
    match = re.fullmatch(r"(.*)\(\s*([A-Za-z0-9]+)\s*\)", text.strip())
    if not match:
        raise AsmError(f"expected OFFSET(REG), got {text!r}")
    offset = match.group(1).strip() or "0"
    return offset, match.group(2)


# ------------------------------------------------------------------------------
# Source lines
# ------------------------------------------------------------------------------

class Line:
    def __init__(self, path, number, text, label_scope):
        self.path = path
        self.number = number
        self.text = text
        self.scope = label_scope
        self.mnemonic = None
        self.operands = []
        self.pc = None
        self.size = 0

    def where(self):
        return f"{self.path}:{self.number}"


def li_words(value):
    value &= 0xFFFFFFFF
    signed = value - (1 << 32) if value & 0x80000000 else value
    if fits_signed(signed, 12):
        return 1
    return 1 if (value & 0xFFF) == 0 else 2


def instruction_size(mnemonic, operands, symbols):
    """Words taken by an instruction; li needs its value at pass one."""
    if mnemonic == "li":
        if len(operands) != 2:
            raise AsmError("li takes rd, value")
        try:
            return li_words(evaluate(operands[1], symbols))
        except AsmError:
            return 2
    return 1


class Assembler:
    def __init__(self):
        self.image = [None] * IMAGE_WORDS
        self.owner = [None] * IMAGE_WORDS
        self.symbols = {}          # scope -> {label: byte pc}
        self.listing = []
        self.pending = []          # (lines, labels, equates) of each source read

    # --------------------------------------------------------------- pass one
    def read(self, path, text=None):
        if text is None:
            with open(path) as handle:
                text = handle.read()
        scope = os.path.splitext(os.path.basename(path))[0]
        if scope in self.symbols:
            raise AsmError(f"two sources named {scope}")
        labels = {}
        self.symbols[scope] = labels
        equates = {}
        lines = []
        pc = None
        buffer = None
        for number, raw in enumerate(text.splitlines(), 1):
            line = Line(path, number, raw, scope)
            body = re.split(r"#|;|//", raw, maxsplit=1)[0].strip()
            try:
                while True:
                    match = re.match(r"([A-Za-z_.][A-Za-z0-9_.]*)\s*:(?!:)\s*(.*)", body)
                    if not match:
                        break
                    name = match.group(1)
                    if pc is None:
                        raise AsmError(f"label {name} before any .org")
                    if name in labels or name in equates:
                        raise AsmError(f"label {name} defined twice")
                    labels[name] = pc
                    body = match.group(2).strip()
                if not body:
                    continue
                parts = body.split(None, 1)
                line.mnemonic = parts[0].lower()
                line.operands = split_operands(parts[1] if len(parts) > 1 else "")
                if line.mnemonic == ".org":
                    if len(line.operands) != 2:
                        raise AsmError(".org takes BUFFER, WORD")
                    buffer = evaluate(line.operands[0], equates)
                    word = evaluate(line.operands[1], equates)
                    if not (0 <= buffer < BUFFERS and 0 <= word < WORDS):
                        raise AsmError(f".org {buffer}, {word} is outside the buffers")
                    pc = buffer * 1024 + word * 4
                    continue
                if line.mnemonic == ".equ":
                    if len(line.operands) != 2:
                        raise AsmError(".equ takes NAME, VALUE")
                    name = line.operands[0]
                    if name in labels or name in equates:
                        raise AsmError(f"symbol {name} defined twice")
                    equates[name] = evaluate(line.operands[1], equates)
                    continue
                if pc is None:
                    raise AsmError("code before any .org")
                line.pc = pc
                line.size = 1 if line.mnemonic == ".word" else instruction_size(
                    line.mnemonic, line.operands, equates)
                # Falling through from one buffer into the next is refused, so
                # that no handler relies on the word PC carrying into the buffer.
                if (pc + 4 * line.size - 4) // 1024 != buffer:
                    raise AsmError(f"code runs past the end of buffer {buffer}")
                pc += 4 * line.size
                lines.append(line)
            except AsmError as error:
                raise AsmError(f"{line.where()}: {error}") from None
        self.pending.append((lines, labels, equates))

    # --------------------------------------------------------------- pass two
    def assemble(self):
        for lines, labels, equates in self.pending:
            symbols = dict(equates)
            symbols.update(labels)
            for line in lines:
                try:
                    words = self.encode(line, symbols)
                except AsmError as error:
                    raise AsmError(f"{line.where()}: {error}") from None
                if len(words) != line.size:
                    raise AsmError(f"{line.where()}: size changed between passes")
                for index, word in enumerate(words):
                    slot = line.pc // 4 + index
                    if self.image[slot] is not None:
                        raise AsmError(f"{line.where()}: word {slot // WORDS}:{slot % WORDS} "
                                       f"already holds code from {self.owner[slot]}")
                    self.image[slot] = word & 0xFFFFFFFF
                    self.owner[slot] = line.where()
                    self.listing.append((slot, word & 0xFFFFFFFF, line.text.strip()))
        self.pending = []
        return [NOP if word is None else word for word in self.image]

    def label(self, scope, name):
        """Word PC of a label."""
        return self.symbols[scope][name] // 4

    # --------------------------------------------------------------- encoding
    def encode(self, line, symbols):
        name = line.mnemonic
        operands = line.operands
        pc = line.pc

        def need(count):
            if len(operands) != count:
                raise AsmError(f"{name} takes {count} operands, got {len(operands)}")

        def reg(index):
            return parse_register(operands[index])

        def value(index):
            return evaluate(operands[index], symbols)

        def imm12(number):
            if not fits_signed(number, 12):
                raise AsmError(f"immediate {number} does not fit 12 bits")
            return number

        def branch_offset(index):
            offset = value(index) - pc
            if offset % 4:
                raise AsmError("branch target is not a word address")
            if not fits_signed(offset, 13):
                raise AsmError("branch target out of range")
            return offset

        if name == ".word":
            need(1)
            return [value(0) & 0xFFFFFFFF]

        if name in R_TYPE:
            need(3)
            funct7, funct3 = R_TYPE[name]
            return [r_type(funct7, reg(2), reg(1), funct3, reg(0), OPCODE_OP)]
        if name in I_ALU:
            need(3)
            return [i_type(imm12(value(2)), reg(1), I_ALU[name], reg(0), OPCODE_OP_IMM)]
        if name in SHIFT_IMM:
            need(3)
            high, funct3 = SHIFT_IMM[name]
            shamt = value(2)
            if not 0 <= shamt < 32:
                raise AsmError(f"shift amount {shamt} out of range")
            return [i_type((high << 5) | shamt, reg(1), funct3, reg(0), OPCODE_OP_IMM)]
        if name in UNARY:
            need(2)
            opcode, field, funct3 = UNARY[name]
            return [i_type(field, reg(1), funct3, reg(0), opcode)]
        if name in LOADS:
            need(2)
            offset, base = parse_memory_operand(operands[1])
            return [i_type(imm12(evaluate(offset, symbols)), parse_register(base), LOADS[name],
                           reg(0), OPCODE_LOAD)]
        if name in STORES:
            need(2)
            offset, base = parse_memory_operand(operands[1])
            return [s_type(imm12(evaluate(offset, symbols)), reg(0), parse_register(base),
                           STORES[name], OPCODE_STORE)]
        if name in BRANCHES:
            need(3)
            return [b_type(branch_offset(2), reg(1), reg(0), BRANCHES[name])]
        if name == "lui" or name == "auipc":
            need(2)
            number = value(1)
            if not 0 <= number < (1 << 20):
                raise AsmError(f"{name} immediate {number} out of range")
            return [u_type(number, reg(0), OPCODE_LUI if name == "lui" else OPCODE_AUIPC)]
        if name == "jal":
            if len(operands) == 1:
                operands = ["x1"] + operands
            need(2)
            offset = value(1) - pc
            if offset % 4 or not fits_signed(offset, 21):
                raise AsmError("bad jal target")
            return [j_type(offset, reg(0))]
        if name == "jalr":
            if len(operands) == 1:
                return [i_type(0, reg(0), 0, 1, OPCODE_JALR)]
            if len(operands) == 2:
                offset, base = parse_memory_operand(operands[1])
                return [i_type(imm12(evaluate(offset, symbols)), parse_register(base), 0, reg(0),
                               OPCODE_JALR)]
            need(3)
            return [i_type(imm12(value(2)), reg(1), 0, reg(0), OPCODE_JALR)]
        if name == "fence":
            return [0x0FF0000F]
        if name == "fence.i":
            need(0)
            return [0x0000100F]

        # custom-0
        if name == "vpu.info":
            need(2)
            selector = value(1)
            if not 0 <= selector < 4096:
                raise AsmError("vpu.info selector out of range")
            return [i_type(selector, 0, 0, reg(0), OPCODE_CUSTOM0)]
        if name == "vpu.sync":
            need(0)
            return [(1 << 12) | OPCODE_CUSTOM0]
        if name == "vpu.stop":
            need(0)
            return [(2 << 12) | OPCODE_CUSTOM0]
        if name.startswith("vpu.sus."):
            condition = name[len("vpu.sus."):]
            if condition not in SUS_CONDITIONS:
                raise AsmError(f"unknown suspension condition {condition!r}")
            need(5)
            target_text = operands[2]
            if target_text in self.symbols[line.scope]:
                target = self.symbols[line.scope][target_text] // 4
            else:
                target = value(2)
            if not 0 <= target < IMAGE_WORDS:
                raise AsmError(f"suspension target {target} is not a word PC")
            classes = []
            for text in operands[3:5]:
                if text.lower() not in CLASS_NAMES:
                    raise AsmError(f"class must be long or short, got {text!r}")
                classes.append(CLASS_NAMES[text.lower()])
            return [sus_type(SUS_CONDITIONS[condition], reg(0), reg(1), target, *classes)]

        # pseudo-instructions
        if name == "nop":
            need(0)
            return [NOP]
        if name == "li":
            need(2)
            number = value(1) & 0xFFFFFFFF
            rd = reg(0)
            signed = number - (1 << 32) if number & 0x80000000 else number
            if line.size == 1 and fits_signed(signed, 12):
                return [i_type(signed, 0, 0, rd, OPCODE_OP_IMM)]
            low = number & 0xFFF
            low = low - 4096 if low & 0x800 else low
            high = ((number - low) >> 12) & 0xFFFFF
            if line.size == 1:
                return [u_type(high, rd, OPCODE_LUI)]
            return [u_type(high, rd, OPCODE_LUI), i_type(low, rd, 0, rd, OPCODE_OP_IMM)]
        if name == "mv":
            need(2)
            return [i_type(0, reg(1), 0, reg(0), OPCODE_OP_IMM)]
        if name == "not":
            need(2)
            return [i_type(-1, reg(1), 4, reg(0), OPCODE_OP_IMM)]
        if name == "neg":
            need(2)
            return [r_type(0x20, reg(1), 0, 0, reg(0), OPCODE_OP)]
        if name == "seqz":
            need(2)
            return [i_type(1, reg(1), 3, reg(0), OPCODE_OP_IMM)]
        if name == "snez":
            need(2)
            return [r_type(0, reg(1), 0, 3, reg(0), OPCODE_OP)]
        if name == "j":
            need(1)
            return [j_type(value(0) - pc, 0)]
        if name == "jr":
            need(1)
            return [i_type(0, reg(0), 0, 0, OPCODE_JALR)]
        if name in ("beqz", "bnez", "bltz", "bgez"):
            need(2)
            funct3 = {"beqz": 0, "bnez": 1, "bltz": 4, "bgez": 5}[name]
            return [b_type(branch_offset(1), 0, reg(0), funct3)]
        if name in ("blez", "bgtz"):
            need(2)
            funct3 = {"blez": 5, "bgtz": 4}[name]
            return [b_type(branch_offset(1), reg(0), 0, funct3)]
        if name in ("bgt", "ble", "bgtu", "bleu"):
            need(3)
            funct3 = {"bgt": 4, "ble": 5, "bgtu": 6, "bleu": 7}[name]
            return [b_type(branch_offset(2), reg(0), reg(1), funct3)]
        raise AsmError(f"unknown instruction {name!r}")


def assemble_files(paths):
    assembler = Assembler()
    for path in paths:
        assembler.read(path)
    image = assembler.assemble()
    return image, assembler


def assemble_text(text, name="inline"):
    """Assemble one source held in a string; returns the image and the assembler."""
    assembler = Assembler()
    assembler.read(name + ".s", text)
    return assembler.assemble(), assembler


def write_hex(image, path, header=None):
    with open(path, "w") as handle:
        if header:
            handle.write(header + "\n")
        for word in image:
            handle.write(f"{word:08x}\n")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Wacke-VPU handler assembler")
    parser.add_argument("sources", nargs="+")
    parser.add_argument("-o", "--output", help="programs.hex to write")
    parser.add_argument("--list", action="store_true", help="print a listing")
    arguments = parser.parse_args(argv)
    try:
        image, assembler = assemble_files(arguments.sources)
    except (AsmError, OSError) as error:
        print(f"asm: {error}", file=sys.stderr)
        return 1
    if arguments.list:
        for slot, word, text in sorted(assembler.listing):
            print(f"{slot // WORDS}:{slot % WORDS:3d}  {word:08x}  {text}")
    if arguments.output:
        write_hex(image, arguments.output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
