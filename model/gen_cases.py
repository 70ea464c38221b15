#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# gen_cases.py : writes the test vector folders under tests/cases
# ------------------------------------------------------------------------------
"""Test vectors for the Wacke-VPU testbench.

Usage: gen_cases.py [--out DIR] [CASE ...]      (default: every case)

The handler sources in tests/cases/handlers/ are assembled into one program
image, which every case loads. Entry points (buffer:word):

    filter         0:0     suspends to 1:16 (long) or stays in buffer 0 (short)
    reduction      2:0
    conversion     3:0
    convert_sus    3:96    suspends to 1:176 (long) or stays in buffer 3 (short)
    copy           2:128
    load_use       2:176
    bank_conflict  2:208
    fault          2:240
    split          3:160   odd words take the path at 1:0
    sizes          0:192   word, byte and halfword loads and stores, bit counts
    illegal        0:144   one illegal word per entry, 18 in every buffer
    reduce_sus     3:125   suspends to 1:144 (long) or stays in buffer 3 (short),
                           then sums through the scratchpad after a barrier
    late_sus       3:212   suspends to 0:239 (long) right behind a late load
    bank_store     3:81    six word stores from every lane into bank 0
    two_sus        0:180   suspends at 0:187 and at 1:227, both resume in
                           buffer 1
    split_late     1:232   split's result, each lane of a split pair loading
                           alone, odd words at 3:233, even words at 1:151
    copy_unrolled  0:142   copy's result without a loop for 1,024 bytes, other
                           lengths branch to copy at 2:128
    convert_narrow 0:142   conversion's result, written back by byte and
                           halfword stores
    loop_exit      0:48    alone in its image, a loop of (lane & 7) + 1
                           iterations, then a barrier
    lost_turn      0:48    alone in its image, a loop of (lane & 15) + 1
                           iterations left to an ALU operation, then a barrier
    second_entry   0:0     alone in its image, lanes 1, 5, 9 and 13 fault
                           at a second divergence of their pair

The cases in ALONE_HANDLERS load an image of their own handlers instead:

    sync_stop      0:0     odd lanes reach vpu.sync, vpu.stop while even
                           lanes wait in pending entries
    sus_stop       0:32    odd pairs reach vpu.sus, vpu.stop while even pairs
                           wait in pending entries, then pass a vpu.sync
    stop_stop      0:64    ends with vpu.stop, vpu.stop
    stop_jalr      0:64    ends with vpu.stop, jalr
    sync_sus       0:0     vpu.sync, then vpu.sus taken to 1:96
    sync_jalr      0:32    vpu.sync, then jalr to 0:96
    split_return   0:64    lane 0 splits pair 0 into buffer 1 and jumps back
                           to 0:74 (0:96 splits it with a vpu.sus into
                           buffer 2 instead)
    regroup_sync   0:32    in an image of its own; suspends to 2:0 (long) or
                           stays in buffer 0 (short), then waits at 0:49 or
                           0:54 by length
    stop_only      0:0     alone in its image, vpu.stop at the entry
    redirect_join  1:32    alone in its image, pairs 1 to 7 branch to 0:40
                           and jump back to 1:55, where pair 0 arrives from
                           its load
    round_robin    0:0     alone in its image, one lane's store at each bank,
                           then at each bank in turn, after a barrier, every
                           lane's store to one word

Each case folder holds four files, read with $readmemh. Every file starts
with a comment line.

    programs.hex   1024 lines of 8 digits, buffer b word w on line b*256+w
    ingress.hex    one beat a line, 137 digits: gap[7:0] last[3:0] tuser[23:0]
                   tdata[511:0]; gap is the idle cycles before the beat
    egress.hex     one expected beat a line, 151 digits: last[3:0] tuser[23:0]
                   tkeep[63:0] tdata[511:0]
    counts.hex     8 lines: ingress beats, egress beats, packets out, packets
                   dropped, thread faults, bytes handled, 0, 0

The expected results come from the model (vpu.py) and are checked against
the direct computations in reference.py before anything is written. They do
not depend on the ring row where a case starts, so cases can run one after
another without a reset. Cases:

    workload       36 packets of 1,024 bytes, back to back, filter, reduction
                   and conversion in turn
    conversion     24 conversion packets of 1,024 bytes, back to back
    copy           24 copy packets of 1,024 bytes, back to back
    copy_unrolled  24 copy_unrolled packets of 1,024 bytes, then 5 of other
                   lengths, which take the copy loop
    load_use       8 load_use packets of assorted lengths
    shared_buffer  12 packets, filter and convert_sus in turn, which resume in
                   buffer 1 at words 16 and 176, then 3 two_sus packets, the
                   first alone
    split          8 split packets, every pair split on data
    split_late     16 split_late packets of assorted lengths and gaps, the odd
                   lane of every pair taken, so that its loads meet the late
                   loads of an even lane of another packet
    narrow_store   12 convert_narrow packets of assorted lengths, every beat
                   one or two idle cycles after the one before, so that row
                   writes hold back the merged words of narrow stores
    lone_packet    one 64-byte convert_sus packet (pairs 0 to 4 long, 5 to 7
                   short), then after 255 idle cycles a burst of 6 of them
    byte_store     conversions and reductions of assorted lengths back to back,
                   until a packet wraps past ring row 255, then three more, and
                   four reduce_sus packets whose halves take opposite paths
    apb_busy       18 workload packets, back to back
    bank_conflict  8 bank_conflict packets of assorted lengths, 6 bank_store
                   packets, then 5 late_sus packets, the first alone
    malformed      good packets mixed with lengths 0 and 2,049, tlast early
                   and late, and one packet of the fault handler (16 faults)
    resets         6 short packets of the three workload handlers, and two
                   sizes packets ahead of the 1,024-byte filter packet
    sizes          10 sizes packets of assorted lengths, words of edge values
    illegal        every illegal entry once, each a one-row packet
    table          72 one-row conversion packets of assorted lengths, offered
                   in groups of nine while dispatch is off
    sync_stop      one sync_stop packet, then one sus_stop packet
    stop_stop      8 stop_stop packets of 1 to 400 bytes, all resident before
                   dispatch starts, so that the fifth reuses a slot
    stop_jalr      the same with stop_jalr
    sync_sus       one sync_sus packet, then one sync_jalr packet
    split_return   8 split_return packets of 129 to 2,048 bytes, one at a time,
                   split by the branch and by the vpu.sus in turn
    loop_exit      6 loop_exit packets of assorted lengths, each run alone, the
                   two lanes of every pair leaving the loop at different
                   iterations
    lost_turn      24 lost_turn packets of 129 to 2,048 bytes, each run
                   alone while the APB master reads words 0:48 to 0:63 back to
                   back, so that some fall-through turns of the loop's branch
                   are lost
    second_entry   6 second_entry packets of assorted lengths, back to back
                   (4 faults each)
    regroup_sync   8 packets, even lengths under 1,000 bytes and odd ones over
                   it in turn, all resident before dispatch is turned on, so
                   that each full row holds halves of two packets that wait at
                   different vpu.sync words
    egress_mixed   8 stop_only packets of 64, 640, 1, 128, 30, 30, 700 and 64
                   bytes, handled while egress is stalled
    status_idle    136 one-row stop_only packets, each run alone
    redirect_join  6 redirect_join packets of assorted lengths, each run alone
    bubble_read    160 redirect_join packets of 65 to 400 bytes, back to back,
                   while the APB master reads words 1:32 to 1:63 in random
                   order, back to back, so that some turns after the joined
                   pairs' load-use bubble are lost
    round_robin    16 round_robin packets of 209 to 1,993 bytes, each run
                   alone, one for each length & 15, so that every bank meets
                   every lane as the last one granted before its burst; the
                   expected word of each burst is the round robin's (the
                   model's settle_bursts)
"""

import argparse
import functools
import glob
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import asm  # noqa: E402
import reference  # noqa: E402
import vpu  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
HANDLER_SOURCES = os.path.join(ROOT, "tests", "cases", "handlers")
CASES_FOLDER = os.path.join(ROOT, "tests", "cases")
HEADER = vpu.HEX_HEADER


# ------------------------------------------------------------------------------
# Program image
# ------------------------------------------------------------------------------

# Handlers that only some cases load. Every other case keeps the image of the
# common handlers, so that the testbench writes these words only where needed.
OPTIONAL_HANDLERS = {"sizes": ("sizes",), "resets": ("sizes",), "illegal": ("illegal",),
                     "byte_store": ("reduce_sus",), "bank_conflict": ("late_sus", "bank_store"),
                     "shared_buffer": ("two_sus",), "split_late": ("split_late",),
                     "copy_unrolled": ("copy_unrolled",),
                     "narrow_store": ("convert_narrow",)}

# Handlers that share words with other optional handlers. They are left out of
# the image of every handler and assembled only for the cases that name them.
OWN_IMAGE_HANDLERS = ("copy_unrolled", "convert_narrow")

# Cases whose handlers sit at fixed words that the common handlers use. Their
# image holds these handlers alone, and their packets name the entry.
ALONE_HANDLERS = {"sync_stop": ("sync_stop", "sus_stop"), "stop_stop": ("stop_stop",),
                  "stop_jalr": ("stop_jalr",), "sync_sus": ("sync_sus", "sync_jalr"),
                  "split_return": ("split_return",), "loop_exit": ("loop_exit",),
                  "lost_turn": ("lost_turn",),
                  "second_entry": ("second_entry",), "regroup_sync": ("regroup_sync",),
                  "egress_mixed": ("stop_only",), "status_idle": ("stop_only",),
                  "redirect_join": ("redirect_join",), "bubble_read": ("redirect_join",),
                  "round_robin": ("round_robin",)}


@functools.lru_cache(maxsize=None)
def assemble_handlers(extra=None):
    """Every handler (extra None), or the common ones and those named in extra."""
    optional = {name for names in OPTIONAL_HANDLERS.values() for name in names}
    paths = []
    for path in sorted(glob.glob(os.path.join(HANDLER_SOURCES, "*.s"))):
        name = os.path.splitext(os.path.basename(path))[0]
        if name in OWN_IMAGE_HANDLERS and (extra is None or name not in extra):
            continue
        if any(name in names for names in ALONE_HANDLERS.values()):
            continue
        if extra is None or name not in optional or name in extra:
            paths.append(path)
    return asm.assemble_files(paths)


def build_program():
    image, assembler = assemble_handlers()
    entries = {name: assembler.label(name, "entry") for name in reference.HANDLERS
               if name in assembler.symbols}
    return list(image), entries


def case_program(name):
    if name in ALONE_HANDLERS:
        image, _ = assemble_alone(ALONE_HANDLERS[name])
    else:
        image, _ = assemble_handlers(OPTIONAL_HANDLERS.get(name, ()))
    return list(image)


@functools.lru_cache(maxsize=None)
def assemble_alone(names):
    return asm.assemble_files([os.path.join(HANDLER_SOURCES, name + ".s") for name in names])


def alone_entry(name, label="entry"):
    """Word PC of a label in a handler that is assembled alone."""
    _, assembler = assemble_alone((name,))
    return assembler.label(name, label)


def illegal_entries():
    """Word PCs of the illegal words, in address order."""
    _, assembler = assemble_handlers()
    labels = [name for name in assembler.symbols["illegal"] if name != "first_stop"]
    return sorted(assembler.label("illegal", name) for name in labels)


# ------------------------------------------------------------------------------
# Packet data
# ------------------------------------------------------------------------------

class PacketSpec:
    """One packet offered at ingress. beats and last_beat override the framing, and
    beat_gap is the idle cycles before every beat after the first."""

    def __init__(self, handler, length, data, gap=0, beats=None, last_beat=None, entry=None,
                 beat_gap=0):
        self.handler = handler
        self.length = length
        self.data = data
        self.gap = gap
        self.beats = beats
        self.last_beat = last_beat
        self.entry = entry
        self.beat_gap = beat_gap


def random_rows(rng, length):
    rows = max(1, -(-length // 64))
    return bytearray(rng.getrandbits(8) for _ in range(rows * 64))


def filter_data(rng, length, selectors=None):
    data = random_rows(rng, length)
    for offset in range(0, len(data), 4):
        if rng.random() < 0.5:
            data[offset] = reference.FILTER_KEY
    if selectors is not None:
        for pair, bit in enumerate(selectors):
            data[8 * pair + 1] = (data[8 * pair + 1] & 0xFE) | bit
    return data


def convert_sus_data(rng, length, selectors=None):
    data = random_rows(rng, length)
    if selectors is not None:
        for pair, bit in enumerate(selectors):
            data[8 * pair + 1] = (data[8 * pair + 1] & 0xFD) | (bit << 1)
    return data


def load_use_data(rng, length):
    data = random_rows(rng, length)
    for offset in range(0, len(data), 4):
        if rng.random() < 0.4:
            data[offset:offset + 4] = reference.LOAD_USE_MATCH.to_bytes(4, "little")
    return data


def split_data(rng, length):
    data = random_rows(rng, length)
    for pair in range(8):
        odd_lane = rng.randrange(2)
        for lane in (2 * pair, 2 * pair + 1):
            bit = 1 if lane % 2 == odd_lane else 0
            data[4 * lane] = (data[4 * lane] & 0xFE) | bit
    return data


def sizes_data(rng, length):
    """Words of edge values for the bit counts and the sign of each narrow load."""
    data = random_rows(rng, length)
    for offset in range(0, len(data), 4):
        kind = rng.randrange(8)
        bit = rng.randrange(32)
        if kind == 0:
            value = rng.choice((0, 0xFFFFFFFF, 0x80000000, 0x7FFFFFFF, 1, 0x00008080))
        elif kind == 1:
            value = 1 << bit
        elif kind == 2:
            value = ~(1 << bit) & 0xFFFFFFFF
        elif kind == 3:
            value = (0xFFFFFFFF << bit) & 0xFFFFFFFF
        elif kind == 4:
            value = 0xFFFFFFFF >> bit
        elif kind == 5:
            value = rng.getrandbits(32) & rng.getrandbits(32) & rng.getrandbits(32)
        else:
            continue
        data[offset:offset + 4] = value.to_bytes(4, "little")
    return data


DATA = {"filter": filter_data, "convert_sus": convert_sus_data, "load_use": load_use_data,
        "split": split_data, "sizes": sizes_data, "reduce_sus": convert_sus_data}


def make_packet(rng, handler, length, gap=0, **options):
    maker = DATA.get(handler, random_rows)
    data = maker(rng, length, **options) if options else maker(rng, length)
    return PacketSpec(handler, length, data, gap)


def beats_of(spec, entries):
    entry = spec.entry if spec.entry is not None else entries[spec.handler]
    tuser = ((spec.length & 0x3FFF) << 10) | entry
    count = spec.beats if spec.beats is not None else max(1, -(-spec.length // 64))
    last_beat = spec.last_beat if spec.last_beat is not None else count
    data = bytes(spec.data)
    beats = []
    for index in range(count):
        chunk = data[index * 64:(index + 1) * 64]
        chunk = chunk + bytes(64 - len(chunk))
        gap = spec.gap if index == 0 else spec.beat_gap
        beats.append(vpu.Beat(chunk, tuser, index + 1 == last_beat, gap))
    return beats[:last_beat]


# ------------------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------------------

WORKLOAD = ("filter", "reduction", "conversion")


def case_workload(rng):
    return [make_packet(rng, WORKLOAD[index % 3], 1024) for index in range(36)]


def case_conversion(rng):
    return [make_packet(rng, "conversion", 1024) for _ in range(24)]


def case_copy(rng):
    return [make_packet(rng, "copy", 1024) for _ in range(24)]


def case_copy_unrolled(rng):
    _, assembler = assemble_handlers(("copy_unrolled",))
    entry = assembler.label("copy_unrolled", "entry")
    lengths = [1024] * 24 + [64, 1, 700, 1000, 2048]
    return [PacketSpec("copy", length, random_rows(rng, length), entry=entry) for length in lengths]


def case_load_use(rng):
    return [make_packet(rng, "load_use", length)
            for length in (64, 1, 100, 1024, 200, 2048, 513, 129)]


def case_shared_buffer(rng):
    lengths = (1024, 1024, 700, 1024, 1024, 333, 1024, 64, 1024, 1024, 1000, 1024)
    packets = [make_packet(rng, ("filter", "convert_sus")[index % 2], length)
               for index, length in enumerate(lengths)]

    # both suspensions resume in buffer 1, at words 3 and 228
    for index, length in enumerate((64, 128, 64)):
        packets.append(make_packet(rng, "two_sus", length, gap=255 if index == 0 else 0))
    return packets


def case_split(rng):
    return [make_packet(rng, "split", length)
            for length in (64, 1, 128, 1024, 77, 500, 2048, 64)]


def case_lone_packet(rng):
    packets = [make_packet(rng, "convert_sus", 64, selectors=[1, 1, 1, 1, 1, 0, 0, 0])]
    for index, length in enumerate((1024, 200, 1024, 65, 1024, 130)):
        packets.append(make_packet(rng, "convert_sus", length, gap=255 if index == 0 else 0))
    return packets


def case_byte_store(rng):
    packets = []
    rows = 0
    while True:
        handler = "reduction" if len(packets) % 3 == 2 else "conversion"
        length = rng.choice((1, 2, 3, 5, 63, 64, 65, 130, 255, 700, 1024, 1027, 2048))
        count = -(-length // 64)
        if rows + count == 256:
            continue
        packets.append(make_packet(rng, handler, length))
        rows += count
        if rows > 256:
            break
    for length in (5, 64, 1027):
        packets.append(make_packet(rng, "conversion", length))

    # Pairs 0 to 3 of the first packet and 4 to 7 of the second take the long
    # path, so each regrouped row holds half of both packets across a barrier
    halves = ([1, 1, 1, 1, 0, 0, 0, 0], [0, 0, 0, 0, 1, 1, 1, 1])
    packets.append(make_packet(rng, "reduce_sus", 1024, gap=200, selectors=halves[0]))
    packets.append(make_packet(rng, "reduce_sus", 1024, selectors=halves[1]))
    packets.append(make_packet(rng, "reduce_sus", 700, selectors=[1] * 8))
    packets.append(make_packet(rng, "reduce_sus", 1024))
    return packets


def case_apb_busy(rng):
    return [make_packet(rng, WORKLOAD[index % 3], 1024) for index in range(18)]


def case_bank_conflict(rng):
    packets = [make_packet(rng, "bank_conflict", length)
               for length in (1024, 64, 2048, 300, 1024, 1, 960, 1024)]
    packets.extend(make_packet(rng, "bank_store", 1024) for _ in range(6))

    # Bit 10 of the length picks the half of the packet that takes the long
    # path, so rows mix the pairs of two packets
    for index, length in enumerate((1024, 1000, 1024, 1500, 980)):
        packets.append(make_packet(rng, "late_sus", length, gap=255 if index == 0 else 0))
    return packets


def bad_packet(rng, length, beats, last_beat=None, gap=0):
    data = bytes(rng.getrandbits(8) for _ in range(64 * beats))
    return PacketSpec("reduction", length, data, gap, beats, last_beat)


def case_malformed(rng):
    def good():
        handler = rng.choice(WORKLOAD)
        return make_packet(rng, handler, rng.randint(1, 2048), gap=rng.randint(0, 20))

    packets = [good(), good()]
    packets.append(bad_packet(rng, 0, 1, gap=3))
    packets.append(good())
    packets.append(bad_packet(rng, 2049, 33))
    packets.append(good())
    packets.append(bad_packet(rng, 300, 5, last_beat=3))
    packets.append(good())
    packets.append(bad_packet(rng, 100, 4, gap=7))
    packets.append(bad_packet(rng, 64, 2))
    packets.append(good())
    packets.append(make_packet(rng, "fault", 128, gap=2))
    packets.append(bad_packet(rng, 2049, 1))
    packets.append(bad_packet(rng, 2048, 31))
    packets.append(good())
    packets.append(good())
    return packets


def case_resets(rng):
    specs = (("filter", 100), ("reduction", 64), ("conversion", 200), ("filter", 1024),
             ("reduction", 37), ("conversion", 64))
    packets = [make_packet(rng, handler, length) for handler, length in specs]

    # the core reset meets sizes handlers with loads of every size in flight
    sizes_rng = random.Random("wacke-vpu/resets/sizes")
    packets[3:3] = [make_packet(sizes_rng, "sizes", length) for length in (960, 640)]
    return packets


def case_sizes(rng):
    return [make_packet(rng, "sizes", length)
            for length in (1024, 64, 2048, 333, 1024, 1, 130, 1024, 700, 1024)]


def case_illegal(rng):
    # Back to back, so that the faults of successive packets meet in FAULTS.
    packets = []
    for entry in illegal_entries():
        length = rng.randint(1, 64)
        packets.append(PacketSpec("illegal", length, random_rows(rng, length), gap=0,
                                  entry=entry))
    return packets


def case_table(rng):
    return [make_packet(rng, "conversion", rng.randint(1, 64)) for _ in range(72)]


def case_split_late(rng):
    # Odd lanes hold odd words, so the odd lane of every pair runs alone first
    _, assembler = assemble_handlers(("split_late",))
    entry = assembler.label("split_late", "entry")
    packets = []
    for _ in range(16):
        length = rng.choice((256, 512, 640, 1024, 1500))
        data = random_rows(rng, length)
        for lane in range(16):
            data[4 * lane] = (data[4 * lane] & 0xFE) | (lane & 1)
        packets.append(PacketSpec("split", length, data, gap=rng.choice((0, 40, 90, 150)), entry=entry))
    return packets


def case_split_return(rng):
    # One packet at a time. The branch and the vpu.sus that split pair 0 take turns.
    packets = []
    for index, length in enumerate((192, 129, 1024, 200, 2048, 640, 130, 1500)):
        entry = alone_entry("split_return", ("entry", "entry_sus")[index % 2])
        packets.append(PacketSpec("split_return", length, random_rows(rng, length), gap=255,
                                  entry=entry))
    return packets


def case_narrow_store(rng):
    # A beat that arrives alone waits for a cycle without a valid queue head,
    # which is the cycle after a grant, so most rows land behind a merge.
    _, assembler = assemble_handlers(("convert_narrow",))
    entry = assembler.label("convert_narrow", "entry")
    packets = []
    for _ in range(12):
        length = rng.choice((64, 130, 700, 1024, 1027, 2048))
        packets.append(PacketSpec("conversion", length, random_rows(rng, length),
                                  gap=rng.choice((0, 1, 2)), entry=entry,
                                  beat_gap=rng.choice((1, 1, 2))))
    return packets


def case_sync_stop(rng):
    return [PacketSpec("sync_stop", 64, random_rows(rng, 64), entry=alone_entry("sync_stop")),
            PacketSpec("sus_stop", 128, random_rows(rng, 128), gap=255, entry=alone_entry("sus_stop"))]


def case_stop_stop(rng, handler="stop_stop"):
    return [PacketSpec(handler, length, random_rows(rng, length), entry=alone_entry(handler))
            for length in (1, 400, 64, 130, 7, 256, 333, 65)]


def case_stop_jalr(rng):
    return case_stop_stop(rng, "stop_jalr")


def case_sync_sus(rng):
    return [PacketSpec(handler, 128, random_rows(rng, 128), gap=255, entry=alone_entry(handler))
            for handler in ("sync_sus", "sync_jalr")]


def case_loop_exit(rng):
    entry = alone_entry("loop_exit")
    return [PacketSpec("loop_exit", length, random_rows(rng, length), entry=entry)
            for length in (128, 65, 1024, 700, 2048, 100)]


def case_lost_turn(rng):
    entry = alone_entry("lost_turn")
    lengths = [129, 2048] + [rng.randint(129, 2048) for _ in range(22)]
    return [PacketSpec("lost_turn", length, random_rows(rng, length), entry=entry) for length in lengths]


def case_second_entry(rng):
    entry = alone_entry("second_entry")
    return [PacketSpec("second_entry", length, random_rows(rng, length), entry=entry)
            for length in (65, 1024, 200, 128, 2048, 640)]


def case_regroup_sync(rng):
    # Even lengths under 1,000 bytes and odd ones over it, so that each full
    # row pairs halves of two packets that end at different vpu.sync words
    entry = alone_entry("regroup_sync")
    lengths = (130, 1027, 640, 1501, 998, 1099, 200, 2047)
    return [PacketSpec("regroup_sync", length, random_rows(rng, length), entry=entry)
            for length in lengths]


def case_egress_mixed(rng):
    entry = alone_entry("stop_only")
    return [PacketSpec("stop_only", length, random_rows(rng, length), entry=entry)
            for length in (64, 640, 1, 128, 30, 30, 700, 64)]


def case_status_idle(rng):
    entry = alone_entry("stop_only")
    lengths = [rng.randint(1, 64) for _ in range(136)]
    return [PacketSpec("stop_only", length, random_rows(rng, length), entry=entry)
            for length in lengths]


def case_redirect_join(rng):
    entry = alone_entry("redirect_join")
    return [PacketSpec("redirect_join", length, random_rows(rng, length), entry=entry)
            for length in (128, 65, 700, 1024, 2048, 100)]


def case_bubble_read(rng):
    entry = alone_entry("redirect_join")
    lengths = [65, 400] + [rng.randint(65, 400) for _ in range(158)]
    return [PacketSpec("redirect_join", length, random_rows(rng, length), entry=entry) for length in lengths]


def case_round_robin(rng):
    # One packet for each c = length & 15, so that every bank sees every lane as the last one granted
    # before its burst; 128 to 2,047 bytes drawn
    entry = alone_entry("round_robin")
    shifts = list(range(16))
    rng.shuffle(shifts)
    return [PacketSpec("round_robin", length, random_rows(rng, length), entry=entry)
            for length in (128 + 16 * rng.randint(0, 119) + shift for shift in shifts)]


CASES = {
    "workload": case_workload,
    "conversion": case_conversion,
    "copy": case_copy,
    "copy_unrolled": case_copy_unrolled,
    "load_use": case_load_use,
    "shared_buffer": case_shared_buffer,
    "split": case_split,
    "lone_packet": case_lone_packet,
    "byte_store": case_byte_store,
    "apb_busy": case_apb_busy,
    "bank_conflict": case_bank_conflict,
    "malformed": case_malformed,
    "resets": case_resets,
    "sizes": case_sizes,
    "illegal": case_illegal,
    "table": case_table,
    "split_late": case_split_late,
    "narrow_store": case_narrow_store,
    "sync_stop": case_sync_stop,
    "stop_stop": case_stop_stop,
    "stop_jalr": case_stop_jalr,
    "sync_sus": case_sync_sus,
    "split_return": case_split_return,
    "loop_exit": case_loop_exit,
    "lost_turn": case_lost_turn,
    "second_entry": case_second_entry,
    "regroup_sync": case_regroup_sync,
    "egress_mixed": case_egress_mixed,
    "status_idle": case_status_idle,
    "redirect_join": case_redirect_join,
    "bubble_read": case_bubble_read,
    "round_robin": case_round_robin,
}


# ------------------------------------------------------------------------------
# Checking and writing
# ------------------------------------------------------------------------------

def build_case(name, program, entries):
    rng = random.Random(f"wacke-vpu/{name}")
    specs = CASES[name](rng)
    beats = []
    for spec in specs:
        beats.extend(beats_of(spec, entries))
    result = vpu.run(program, beats, alone=name in vpu.ALONE_CASES)

    handled = [spec for spec in specs if spec.beats is None]
    if len(handled) != len(result.accepted):
        raise vpu.ModelError(f"{name}: {len(result.accepted)} packets accepted, "
                             f"{len(handled)} intended")
    offset = 0
    for spec, packet in zip(handled, result.accepted):
        rows = packet.rows
        data = b"".join(beat[3] for beat in result.egress[offset:offset + rows])
        offset += rows
        expected = reference.HANDLERS[spec.handler](bytes(spec.data[:64 * rows]), spec.length)
        if data != expected:
            raise vpu.ModelError(f"{name}: packet {packet.index} ({spec.handler}, "
                                 f"{spec.length} bytes) differs from reference.py")
    return beats, result


def write_case(folder, program, beats, result):
    os.makedirs(folder, exist_ok=True)
    vpu.write_lines(os.path.join(folder, "programs.hex"), [f"{word:08x}" for word in program])
    vpu.write_lines(os.path.join(folder, "ingress.hex"), [vpu.ingress_line(beat) for beat in beats])
    vpu.write_lines(os.path.join(folder, "egress.hex"),
                    [vpu.egress_line(*beat) for beat in result.egress])
    vpu.write_lines(os.path.join(folder, "counts.hex"), [f"{count:08x}" for count in result.counts()])


# The scratchpad bench of revision B1 holds its row and load outcomes to this table.
ARBITRATION_CASE = "b1_arbitration"


def write_arbitration(folder, revisions):
    os.makedirs(folder, exist_ok=True)
    for revision in revisions:
        vpu.write_lines(os.path.join(folder, f"expected_{revision}.hex"),
                        [f"{value:08x}" for value in vpu.arbitration_table(revision)])
        problems = vpu.check_arbitration(folder, revision)
        if problems:
            raise vpu.ModelError(f"{ARBITRATION_CASE}: {problems[0]}")
        print(f"{ARBITRATION_CASE:14s} {revision}  {vpu.arbitration_table(revision)}")


def main(argv=None):
    parser = argparse.ArgumentParser(description="write the Wacke-VPU test vectors")
    parser.add_argument("cases", nargs="*", help="case names (default: all)")
    parser.add_argument("--out", default=CASES_FOLDER, help="folder that receives the case folders")
    parser.add_argument("--revision", choices=vpu.REVISIONS, action="append",
                        help="revision of the arbitration table (default: both)")
    arguments = parser.parse_args(argv)
    names = arguments.cases or list(CASES) + [ARBITRATION_CASE]
    revisions = arguments.revision or list(vpu.REVISIONS)
    if ARBITRATION_CASE in names:
        names.remove(ARBITRATION_CASE)
        try:
            write_arbitration(os.path.join(arguments.out, ARBITRATION_CASE), revisions)
        except vpu.ModelError as error:
            print(f"gen_cases: {error}", file=sys.stderr)
            return 1
    unknown = [name for name in names if name not in CASES]
    if unknown:
        print(f"gen_cases: unknown case {unknown[0]}", file=sys.stderr)
        return 2
    try:
        _, entries = build_program()
        for name in names:
            program = case_program(name)
            beats, result = build_case(name, program, entries)
            folder = os.path.join(arguments.out, name)
            write_case(folder, program, beats, result)
            problems = vpu.check_case(folder)
            if problems:
                raise vpu.ModelError(f"{name}: written files do not read back: {problems[0]}")
            print(f"{name:14s} packets {len(result.accepted):3d}  dropped {result.dropped}  "
                  f"beats in {len(beats):4d} out {len(result.egress):4d}  faults {result.faults}")
    except (asm.AsmError, vpu.ModelError) as error:
        print(f"gen_cases: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
