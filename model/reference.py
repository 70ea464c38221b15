# ------------------------------------------------------------------------------
# reference.py : direct computation of every handler's result
# ------------------------------------------------------------------------------
"""Each function takes the packet rows as received (ceil(L/64) * 64 bytes) and
the length, and returns the rows as egress must send them. They are written
from the handler descriptions, not from the instruction simulator."""

MASK32 = 0xFFFFFFFF
FILTER_KEY = 0xA5
CONVERSION_FORMAT = 0xC3
LOAD_USE_MATCH = 0x600DF00D


def words_of(rows):
    return [int.from_bytes(rows[i:i + 4], "little") for i in range(0, len(rows), 4)]


def bytes_of(words):
    return b"".join((word & MASK32).to_bytes(4, "little") for word in words)


def valid_bytes(length, word):
    return max(0, min(4, length - 4 * word))


def valid_mask(length, word):
    return (1 << (8 * valid_bytes(length, word))) - 1


def rev8(value):
    return int.from_bytes(value.to_bytes(4, "little"), "big")


def filter_rows(rows, length):
    words = words_of(rows)
    selectors = [(words[2 * (index // 2)] >> 8) & 1 for index in range(16)]
    result = list(words)
    for index, value in enumerate(words):
        mask = valid_mask(length, index)
        if not mask:
            continue
        if value & 0xFF != FILTER_KEY:
            result[index] = value & ~mask & MASK32
        elif selectors[index % 16]:
            result[index] = value & ~0xFF & MASK32
    return bytes_of(result)


def reduction_rows(rows, length):
    words = words_of(rows)
    partial = [0] * 16
    for index, value in enumerate(words):
        partial[index % 16] = (partial[index % 16] + (value & valid_mask(length, index))) & MASK32
    result = list(words)
    result[0] = sum(partial) & MASK32
    result[1:16] = partial[1:16]
    return bytes_of(result)


def conversion_rows(rows, length):
    words = words_of(rows)
    result = [rev8(value) if valid_bytes(length, index) == 4 else value
              for index, value in enumerate(words)]
    out = bytearray(bytes_of(result))
    out[0] = CONVERSION_FORMAT
    return bytes(out)


def convert_sus_rows(rows, length):
    words = words_of(rows)
    selectors = [(words[2 * (index // 2)] >> 9) & 1 for index in range(16)]
    result = list(words)
    for index, value in enumerate(words):
        if valid_bytes(length, index) != 4:
            continue
        if selectors[index % 16]:
            result[index] = rev8(value)
        else:
            result[index] = ((value >> 16) | (value << 16)) & MASK32
    return bytes_of(result)


def copy_rows(rows, length):
    count = len(rows) // 64
    out = bytearray(rows)
    for row in range(count - 1):
        out[row * 64:(row + 1) * 64] = rows[(row + 1) * 64:(row + 2) * 64]
    return bytes(out)


def load_use_rows(rows, length):
    return bytes_of([value if value == LOAD_USE_MATCH else ~value & MASK32
                     for value in words_of(rows)])


def bank_conflict_rows(rows, length):
    words = words_of(rows)
    count = len(rows) // 64
    total = sum(words[16 * row] for row in range(count)) & MASK32
    result = list(words)
    for lane in range(min(16, count)):
        result[16 * lane] = (total + lane) & MASK32
    return bytes_of(result)


def split_rows(rows, length):
    words = words_of(rows)
    result = list(words)
    for lane in range(16):
        value = words[lane]
        value = ~value & MASK32 if value & 1 else (value + 0x100) & MASK32
        result[lane] = (value + (lane << 24)) & MASK32
    return bytes_of(result)


def fault_rows(rows, length):
    return bytes(rows)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def rotate_left(value, amount):
    amount &= 31
    return ((value << amount) | (value >> (32 - amount))) & MASK32


def sizes_word(word):
    """One word as the sizes handler rewrites it (loads of the original word)."""
    data = word.to_bytes(4, "little")
    clz = 32 - word.bit_length()
    ctz = 32 if word == 0 else (word & -word).bit_length() - 1
    cpop = bin(word).count("1")
    byte1 = data[1]
    half1 = signed(int.from_bytes(data[2:4], "little"), 16)
    byte3 = signed(data[3], 8)
    half0 = int.from_bytes(data[0:2], "little")
    mix = ((half1 + byte3) & MASK32) ^ half0
    mix = rotate_left(mix, byte1)
    mix ^= max(half1, byte3) & MASK32
    mix = (mix + min(half0, byte1)) & MASK32
    mix ^= signed(word, 16) & MASK32
    mix = (mix + signed(data[0], 8)) & MASK32
    mix ^= data[2]
    fold = mix ^ rev8(mix)
    fold ^= fold >> 8
    return clz | (ctz << 8) | (cpop << 16) | ((fold & 0xFF) << 24)


def sizes_rows(rows, length):
    return bytes_of([sizes_word(value) for value in words_of(rows)])


def reduce_sus_rows(rows, length):
    words = words_of(rows)
    count = len(rows) // 64
    partial = []
    for lane in range(16):
        if (words[2 * (lane // 2)] >> 9) & 1:
            partial.append(sum(words[16 * row + lane] for row in range(count)) & MASK32)
        else:
            partial.append(words[lane])
    result = list(words)
    result[0] = sum(partial) & MASK32
    result[1:16] = partial[1:16]
    return bytes_of(result)


def late_sus_rows(rows, length):
    words = words_of(rows)
    if len(rows) < 16 * 64:
        raise ValueError("late_sus needs sixteen rows")
    flip = (length >> 10) & 1
    result = list(words)
    for lane in range(16):
        value = (words[16 * lane] + lane) & MASK32
        result[16 * lane] = value
        result[16 * lane + 1] = 0x77 if flip ^ (lane >> 3) else 0x66
        result[16 * lane + 2] = value
    return bytes_of(result)


def bank_store_rows(rows, length):
    if len(rows) < 16 * 64:
        raise ValueError("bank_store needs sixteen rows")
    result = words_of(rows)
    for lane in range(16):
        result[16 * lane] = lane ^ 0x5A
    return bytes_of(result)


def two_sus_rows(rows, length):
    words = words_of(rows)
    result = list(words)
    for lane in range(16):
        if lane // 2 < 3:
            result[lane] = ~words[lane] & MASK32
        elif lane // 2 < 7:
            result[lane] = (words[lane] + 1) & MASK32
    return bytes_of(result)


def sync_stop_rows(rows, length):
    words = words_of(rows)
    result = list(words)
    for lane in range(16):
        result[lane] = (words[lane] + (3 if lane & 1 else 1)) & MASK32
    return bytes_of(result)


def sus_stop_rows(rows, length):
    words = words_of(rows)
    if len(rows) < 2 * 64:
        raise ValueError("sus_stop needs two rows")
    result = list(words)
    for lane in range(16):
        odd_pair = (lane >> 1) & 1
        result[lane] = (words[lane] + (3 if odd_pair else 1)) & MASK32
        result[16 + lane] = length if odd_pair else lane
    return bytes_of(result)


def stop_stop_rows(rows, length):
    words = words_of(rows)
    result = list(words)
    for lane in range(16):
        result[lane] = (words[lane] + 1) & MASK32
    return bytes_of(result)


def sync_sus_rows(rows, length):
    words = words_of(rows)
    if len(rows) < 2 * 64:
        raise ValueError("sync_sus needs two rows")
    result = list(words)
    for lane in range(16):
        result[lane] = (words[lane] + 1) & MASK32
        result[16 + lane] = lane ^ 0x5A
    return bytes_of(result)


def split_return_rows(rows, length):
    words = words_of(rows)
    if len(rows) < 3 * 64:
        raise ValueError("split_return needs three rows")
    result = list(words)
    for lane in range(16):
        result[lane] = (words[lane] + (5 if lane == 0 else 1)) & MASK32
        result[16 + lane] = lane
    result[32] = result[0]
    return bytes_of(result)


def loop_rows(name, mask):
    """A loop of (lane & mask) + 1 iterations adds 3 to word l of row 0, then lane l writes l to word l of row 1."""
    def rows_of(rows, length):
        if len(rows) < 2 * 64:
            raise ValueError("%s needs two rows" % name)
        result = words_of(rows)
        for lane in range(16):
            result[lane] = (result[lane] + 3 * ((lane & mask) + 1)) & MASK32
            result[16 + lane] = lane
        return bytes_of(result)
    return rows_of


loop_exit_rows = loop_rows("loop_exit", 7)
lost_turn_rows = loop_rows("lost_turn", 15)


def second_entry_rows(rows, length):
    if len(rows) < 2 * 64:
        raise ValueError("second_entry needs two rows")
    result = words_of(rows)
    for lane in range(16):
        if lane % 4 == 1:
            continue
        result[lane] = (result[lane] + (3 if lane % 2 else 1)) & MASK32
        result[16 + lane] = lane
    return bytes_of(result)


def regroup_sync_rows(rows, length):
    words = words_of(rows)
    result = list(words)
    step, row = (1, 1) if length < 1000 else (2, 2)
    for lane in range(16):
        value = words[lane]
        if (lane < 8) != bool(length & 1):
            value ^= 0x5A
        result[lane] = (value + step) & MASK32
        result[16 * row + lane] = lane
    return bytes_of(result)


def stop_only_rows(rows, length):
    return bytes(rows)


def redirect_join_rows(rows, length):
    if len(rows) < 2 * 64:
        raise ValueError("redirect_join needs two rows")
    result = words_of(rows)
    for lane in range(16):
        result[lane] = 13 if lane < 2 else (result[lane] >> 16) + 5
    return bytes_of(result)


def round_robin_rows(rows, length):
    """Row 0: lane (w - c) & 15 wrote 0x100 + lane to word w; row 1: the burst at bank w left 0x500 + P in
    word w, P = (w - c) & 15 being the lane that used bank w before it."""
    if len(rows) < 2 * 64:
        raise ValueError("round_robin needs two rows")
    result = words_of(rows)
    shift = length & 15
    for word in range(16):
        result[word] = 0x100 + ((word - shift) & 15)
        result[16 + word] = 0x500 + ((word - shift) & 15)
    return bytes_of(result)


HANDLERS = {
    "filter": filter_rows,
    "reduction": reduction_rows,
    "conversion": conversion_rows,
    "convert_sus": convert_sus_rows,
    "copy": copy_rows,
    "load_use": load_use_rows,
    "bank_conflict": bank_conflict_rows,
    "split": split_rows,
    "fault": fault_rows,
    "sizes": sizes_rows,
    "illegal": fault_rows,
    "reduce_sus": reduce_sus_rows,
    "late_sus": late_sus_rows,
    "bank_store": bank_store_rows,
    "two_sus": two_sus_rows,
    "sync_stop": sync_stop_rows,
    "sus_stop": sus_stop_rows,
    "stop_stop": stop_stop_rows,
    "stop_jalr": stop_stop_rows,
    "sync_sus": sync_sus_rows,
    "sync_jalr": sync_sus_rows,
    "split_return": split_return_rows,
    "loop_exit": loop_exit_rows,
    "lost_turn": lost_turn_rows,
    "second_entry": second_entry_rows,
    "regroup_sync": regroup_sync_rows,
    "stop_only": stop_only_rows,
    "redirect_join": redirect_join_rows,
    "round_robin": round_robin_rows,
}

FAULTS_PER_PACKET = {"fault": 16, "illegal": 16, "second_entry": 4}
