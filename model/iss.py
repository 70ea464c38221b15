# ------------------------------------------------------------------------------
# iss.py : instruction decoder and lane thread simulator
# ------------------------------------------------------------------------------
"""One lane thread of RV32E, Zbb and the custom-0 vector instructions.

The simulator works on the scratchpad image (16 KB, little-endian) and the
instruction image (1024 words). Byte PCs are 12 bits and wrap modulo 4 KB.
Control targets drop their two low bits, because the hardware keeps a word PC.
"""

MASK32 = 0xFFFFFFFF
SCRATCHPAD_BYTES = 16384
ADDRESS_MASK = SCRATCHPAD_BYTES - 1
PC_MASK = 0xFFF


class Illegal(Exception):
    pass


class ModelError(Exception):
    """The program did something the model cannot predict."""


def signed(value, bits=32):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# ------------------------------------------------------------------------------
# Decoder
# ------------------------------------------------------------------------------

class Op:
    __slots__ = ("word", "name", "kind", "rd", "rs1", "rs2", "imm", "funct3",
                 "target", "class_taken", "class_not_taken", "reads", "writes")

    def __init__(self, word, name, kind, rd=0, rs1=0, rs2=0, imm=0, funct3=0,
                 reads=(), target=0, class_taken=0, class_not_taken=0):
        self.word = word
        self.name = name
        self.kind = kind
        self.rd = rd
        self.rs1 = rs1
        self.rs2 = rs2
        self.imm = imm
        self.funct3 = funct3
        self.reads = tuple(reads)
        self.writes = rd if kind in ("alu", "load", "jal", "jalr", "info") and rd != 0 else None
        self.target = target
        self.class_taken = class_taken
        self.class_not_taken = class_not_taken

    def __repr__(self):
        return f"Op({self.name} rd={self.rd} rs1={self.rs1} rs2={self.rs2} imm={self.imm})"


R_NAMES = {
    (0x00, 0): "add", (0x20, 0): "sub", (0x00, 1): "sll", (0x00, 2): "slt",
    (0x00, 3): "sltu", (0x00, 4): "xor", (0x00, 5): "srl", (0x20, 5): "sra",
    (0x00, 6): "or", (0x00, 7): "and", (0x20, 7): "andn", (0x20, 6): "orn",
    (0x20, 4): "xnor", (0x05, 4): "min", (0x05, 5): "minu", (0x05, 6): "max",
    (0x05, 7): "maxu", (0x30, 1): "rol", (0x30, 5): "ror",
}
I_NAMES = {0: "addi", 2: "slti", 3: "sltiu", 4: "xori", 6: "ori", 7: "andi"}
UNARY_1 = {0x600: "clz", 0x601: "ctz", 0x602: "cpop", 0x604: "sext.b", 0x605: "sext.h"}
UNARY_5 = {0x287: "orc.b", 0x698: "rev8"}
LOAD_NAMES = {0: "lb", 1: "lh", 2: "lw", 4: "lbu", 5: "lhu"}
STORE_NAMES = {0: "sb", 1: "sh", 2: "sw"}
BRANCH_NAMES = {0: "beq", 1: "bne", 4: "blt", 5: "bge", 6: "bltu", 7: "bgeu"}
SUS_NAMES = {0: "eq", 1: "ne", 2: "lt", 3: "ge"}


def check_registers(*numbers):
    for number in numbers:
        if number > 15:
            raise Illegal(f"x{number} is not an RV32E register")


def decode(word):
    opcode = word & 0x7F
    rd = (word >> 7) & 0x1F
    funct3 = (word >> 12) & 7
    rs1 = (word >> 15) & 0x1F
    rs2 = (word >> 20) & 0x1F
    funct7 = word >> 25
    imm_i = signed(word >> 20, 12)

    if opcode == 0x33:
        name = R_NAMES.get((funct7, funct3))
        if name is None and funct7 == 0x04 and funct3 == 4 and rs2 == 0:
            check_registers(rd, rs1)
            return Op(word, "zext.h", "alu", rd, rs1, reads=(rs1,))
        if name is None:
            raise Illegal(f"OP funct7={funct7:#x} funct3={funct3}")
        check_registers(rd, rs1, rs2)
        return Op(word, name, "alu", rd, rs1, rs2, reads=(rs1, rs2))

    if opcode == 0x13:
        check_registers(rd, rs1)
        if funct3 in I_NAMES:
            return Op(word, I_NAMES[funct3], "alu", rd, rs1, imm=imm_i, reads=(rs1,))
        field = word >> 20
        if funct3 == 1:
            if funct7 == 0:
                return Op(word, "slli", "alu", rd, rs1, imm=rs2, reads=(rs1,))
            if field in UNARY_1:
                return Op(word, UNARY_1[field], "alu", rd, rs1, reads=(rs1,))
        if funct3 == 5:
            if funct7 == 0x00:
                return Op(word, "srli", "alu", rd, rs1, imm=rs2, reads=(rs1,))
            if funct7 == 0x20:
                return Op(word, "srai", "alu", rd, rs1, imm=rs2, reads=(rs1,))
            if funct7 == 0x30:
                return Op(word, "rori", "alu", rd, rs1, imm=rs2, reads=(rs1,))
            if field in UNARY_5:
                return Op(word, UNARY_5[field], "alu", rd, rs1, reads=(rs1,))
        raise Illegal(f"OP-IMM word {word:#010x}")

    if opcode == 0x37 or opcode == 0x17:
        check_registers(rd)
        return Op(word, "lui" if opcode == 0x37 else "auipc", "alu", rd, imm=word & 0xFFFFF000)

    if opcode == 0x03:
        if funct3 not in LOAD_NAMES:
            raise Illegal(f"load funct3={funct3}")
        check_registers(rd, rs1)
        return Op(word, LOAD_NAMES[funct3], "load", rd, rs1, imm=imm_i, funct3=funct3, reads=(rs1,))

    if opcode == 0x23:
        if funct3 not in STORE_NAMES:
            raise Illegal(f"store funct3={funct3}")
        check_registers(rs1, rs2)
        imm = signed(((word >> 25) << 5) | ((word >> 7) & 0x1F), 12)
        return Op(word, STORE_NAMES[funct3], "store", 0, rs1, rs2, imm=imm, funct3=funct3,
                  reads=(rs1, rs2))

    if opcode == 0x63:
        if funct3 not in BRANCH_NAMES:
            raise Illegal(f"branch funct3={funct3}")
        check_registers(rs1, rs2)
        imm = ((word >> 31) << 12) | (((word >> 7) & 1) << 11) | (((word >> 25) & 0x3F) << 5) \
            | (((word >> 8) & 0xF) << 1)
        return Op(word, BRANCH_NAMES[funct3], "branch", 0, rs1, rs2, imm=signed(imm, 13),
                  funct3=funct3, reads=(rs1, rs2))

    if opcode == 0x6F:
        check_registers(rd)
        imm = ((word >> 31) << 20) | (((word >> 12) & 0xFF) << 12) | (((word >> 20) & 1) << 11) \
            | (((word >> 21) & 0x3FF) << 1)
        return Op(word, "jal", "jal", rd, imm=signed(imm, 21))

    if opcode == 0x67:
        if funct3 != 0:
            raise Illegal("jalr funct3")
        check_registers(rd, rs1)
        return Op(word, "jalr", "jalr", rd, rs1, imm=imm_i, reads=(rs1,))

    if opcode == 0x0F:
        if funct3 not in (0, 1):
            raise Illegal("MISC-MEM funct3")
        return Op(word, "fence" if funct3 == 0 else "fence.i", "nop")

    if opcode == 0x0B:
        if funct3 == 0:
            check_registers(rd)
            return Op(word, "vpu.info", "info", rd, imm=(word >> 20) & 0xFFF)
        if funct3 == 1:
            return Op(word, "vpu.sync", "sync")
        if funct3 == 2:
            return Op(word, "vpu.stop", "stop")
        if funct3 >= 4:
            check_registers(rs1, rs2)
            target = (funct7 << 3) | ((word >> 9) & 7)
            condition = funct3 & 3
            return Op(word, "vpu.sus." + SUS_NAMES[condition], "sus", 0, rs1, rs2,
                      funct3=condition, reads=(rs1, rs2), target=target,
                      class_taken=(word >> 8) & 1, class_not_taken=(word >> 7) & 1)
        raise Illegal(f"custom-0 funct3={funct3}")

    raise Illegal(f"opcode {opcode:#04x}")


# ------------------------------------------------------------------------------
# ALU
# ------------------------------------------------------------------------------

def clz32(value):
    return 32 - value.bit_length()


def ctz32(value):
    return 32 if value == 0 else (value & -value).bit_length() - 1


def rev8(value):
    return int.from_bytes(value.to_bytes(4, "little"), "big")


def orc_b(value):
    result = 0
    for byte in range(4):
        if (value >> (8 * byte)) & 0xFF:
            result |= 0xFF << (8 * byte)
    return result


def rotate_left(value, amount):
    amount &= 31
    return ((value << amount) | (value >> (32 - amount))) & MASK32 if amount else value


def alu(name, a, b):
    """a, b unsigned 32-bit; result unsigned 32-bit."""
    shift = b & 31
    if name in ("add", "addi"):
        return (a + b) & MASK32
    if name == "sub":
        return (a - b) & MASK32
    if name in ("sll", "slli"):
        return (a << shift) & MASK32
    if name in ("slt", "slti"):
        return int(signed(a) < signed(b))
    if name in ("sltu", "sltiu"):
        return int(a < b)
    if name in ("xor", "xori"):
        return a ^ b
    if name in ("srl", "srli"):
        return a >> shift
    if name in ("sra", "srai"):
        return (signed(a) >> shift) & MASK32
    if name in ("or", "ori"):
        return a | b
    if name in ("and", "andi"):
        return a & b
    if name == "andn":
        return a & ~b & MASK32
    if name == "orn":
        return (a | ~b) & MASK32
    if name == "xnor":
        return ~(a ^ b) & MASK32
    if name == "clz":
        return clz32(a)
    if name == "ctz":
        return ctz32(a)
    if name == "cpop":
        return bin(a).count("1")
    if name == "max":
        return a if signed(a) >= signed(b) else b
    if name == "maxu":
        return max(a, b)
    if name == "min":
        return a if signed(a) <= signed(b) else b
    if name == "minu":
        return min(a, b)
    if name == "sext.b":
        return signed(a, 8) & MASK32
    if name == "sext.h":
        return signed(a, 16) & MASK32
    if name == "zext.h":
        return a & 0xFFFF
    if name == "rol":
        return rotate_left(a, b)
    if name in ("ror", "rori"):
        return rotate_left(a, 32 - shift)
    if name == "orc.b":
        return orc_b(a)
    if name == "rev8":
        return rev8(a)
    raise ModelError(f"no ALU function {name}")


def condition_holds(funct3, a, b):
    if funct3 == 0:
        return a == b
    if funct3 == 1:
        return a != b
    if funct3 == 4:
        return signed(a) < signed(b)
    if funct3 == 5:
        return signed(a) >= signed(b)
    if funct3 == 6:
        return a < b
    return a >= b


SUS_TO_BRANCH = {0: 0, 1: 1, 2: 4, 3: 5}


# ------------------------------------------------------------------------------
# Thread
# ------------------------------------------------------------------------------

RUNNING, AT_SYNC, STOPPED, FAULTED = "running", "sync", "stopped", "faulted"


class Context:
    """Values that vpu.info returns for one packet."""

    def __init__(self, base_address, length, entry):
        self.base_address = base_address
        self.length = length
        self.entry = entry


class Thread:
    def __init__(self, lane, entry_word, context, program, memory, strict=True):
        self.lane = lane
        self.pc = (entry_word * 4) & PC_MASK
        self.context = context
        self.program = program
        self.memory = memory
        self.strict = strict
        self.registers = [0] * 16
        self.defined = [True] + [False] * 15
        self.state = RUNNING
        self.fault = None
        self.steps = 0
        self.control = []          # (word pc, taken) of every control op
        self.suspensions = []      # (word pc, taken, class)
        self.accesses = []         # (address, size, write, order key)
        self.word_stores = []      # (address, value, word pc, epoch, no transfer taken before)
        self.epoch = 0

    def pass_barrier(self):
        """The packet passed a vpu.sync: the next epoch starts."""
        self.state = RUNNING
        self.epoch += 1

    # --------------------------------------------------------------- registers
    def read(self, number):
        if not self.defined[number]:
            if self.strict:
                raise ModelError(f"lane {self.lane} reads undefined x{number} at "
                                 f"{self.pc >> 10}:{(self.pc >> 2) & 0xFF}")
        return self.registers[number]

    def write(self, number, value):
        if number:
            self.registers[number] = value & MASK32
            self.defined[number] = True

    # --------------------------------------------------------------- memory
    def order_key(self):
        # A barrier holds the whole packet, also after its pairs were
        # regrouped with other packets' pairs, so the epoch alone orders.
        return self.epoch

    def load(self, address, funct3):
        memory = self.memory
        if funct3 == 2:
            address &= ~3
            self.accesses.append((address, 4, False, self.order_key()))
            return int.from_bytes(memory[address:address + 4], "little")
        if funct3 in (1, 5):
            address &= ~1
            self.accesses.append((address, 2, False, self.order_key()))
            value = memory[address] | (memory[address + 1] << 8)
            return signed(value, 16) & MASK32 if funct3 == 1 else value
        self.accesses.append((address, 1, False, self.order_key()))
        value = memory[address]
        return signed(value, 8) & MASK32 if funct3 == 0 else value

    def store(self, address, funct3, value):
        memory = self.memory
        if funct3 == 2:
            address &= ~3
            memory[address:address + 4] = (value & MASK32).to_bytes(4, "little")
            self.accesses.append((address, 4, True, self.order_key()))
            straight = not any(taken for _, taken in self.control)
            self.word_stores.append((address, value & MASK32, self.pc >> 2, self.epoch, straight))
        elif funct3 == 1:
            address &= ~1
            memory[address] = value & 0xFF
            memory[address + 1] = (value >> 8) & 0xFF
            self.accesses.append((address, 2, True, self.order_key()))
        else:
            memory[address] = value & 0xFF
            self.accesses.append((address, 1, True, self.order_key()))

    # --------------------------------------------------------------- stepping
    def word_pc(self):
        return self.pc >> 2

    def step(self):
        """Execute one instruction. Returns the new state."""
        word_pc = self.pc >> 2
        try:
            op = decode(self.program[word_pc])
        except Illegal as error:
            self.state = FAULTED
            self.fault = f"{word_pc >> 8}:{word_pc & 0xFF} {error}"
            return self.state
        self.steps += 1
        next_pc = (self.pc + 4) & PC_MASK
        kind = op.kind

        if kind == "alu":
            if op.name == "lui":
                result = op.imm
            elif op.name == "auipc":
                result = (self.pc + op.imm) & MASK32
            else:
                a = self.read(op.rs1)
                if op.name in ("slli", "srli", "srai", "rori"):
                    b = op.imm
                elif len(op.reads) == 2:
                    b = self.read(op.rs2)
                else:
                    b = op.imm & MASK32
                result = alu(op.name, a, b)
            self.write(op.rd, result)
        elif kind == "load":
            address = (self.read(op.rs1) + op.imm) & ADDRESS_MASK
            self.write(op.rd, self.load(address, op.funct3))
        elif kind == "store":
            address = (self.read(op.rs1) + op.imm) & ADDRESS_MASK
            self.store(address, op.funct3, self.read(op.rs2))
        elif kind == "branch":
            taken = condition_holds(op.funct3, self.read(op.rs1), self.read(op.rs2))
            self.control.append((word_pc, taken))
            if taken:
                next_pc = (self.pc + op.imm) & PC_MASK & ~3
        elif kind == "jal":
            self.control.append((word_pc, True))
            self.write(op.rd, next_pc)
            next_pc = (self.pc + op.imm) & PC_MASK & ~3
        elif kind == "jalr":
            self.control.append((word_pc, True))
            target = (((self.read(op.rs1) + op.imm) & MASK32) >> 2) & 0x3FF
            self.write(op.rd, next_pc)
            next_pc = target << 2
        elif kind == "info":
            selector = op.imm
            values = {0: self.lane, 1: self.context.base_address, 2: self.context.length,
                      3: self.context.entry}
            self.write(op.rd, values.get(selector, 0))
        elif kind == "sus":
            taken = condition_holds(SUS_TO_BRANCH[op.funct3], self.read(op.rs1), self.read(op.rs2))
            self.control.append((word_pc, taken))
            self.suspensions.append((word_pc, taken,
                                     op.class_taken if taken else op.class_not_taken))
            if taken:
                next_pc = op.target << 2
        elif kind == "sync":
            self.control.append((word_pc, False))
            self.pc = next_pc
            self.state = AT_SYNC
            return self.state
        elif kind == "stop":
            self.control.append((word_pc, False))
            self.state = STOPPED
            return self.state
        self.pc = next_pc
        return self.state
