#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# pending.py : lockstep check of handler divergence against pending entries
# ------------------------------------------------------------------------------
"""Runs one packet's sixteen threads in lockstep, pair by pair, under the
scheduler's divergence rules, and reports what the instruction simulator alone
cannot see: a pair that needs a second pending entry at another PC than its
entry holds (the hardware stops those lanes with a fault, and lanes at the
entry's PC join it), a jalr whose target differs inside a fragment, and two
fragments that would need one buffer at two PCs.

Usage: pending.py CASE_FOLDER ...

This is a check of the handlers, not a model of the scheduler's timing. It
keeps these simplifications:
- Fragments run one at a time, lowest word PC first.
- Suspended pairs are regrouped only with pairs of the same packet, once
  nothing else of the packet can run. Like the status table's binding, one
  regroup takes the pairs suspended at the oldest suspension instruction, and
  pairs suspended elsewhere wait for a later one.
- The first fragment of a regrouped iteration follows the long row's resume
  PCs; short-row pairs join as further fragments.
- A control transfer of a whole fragment into a buffer that another fragment
  follows at another word goes to the pending entries, as a divided one does.
  A pair whose entry is already held queues those lanes behind it, and they
  take the entry when it is launched.
"""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from iss import (AT_SYNC, FAULTED, RUNNING, STOPPED, Context, Illegal, ModelError,  # noqa: E402
                 Thread, decode)
import vpu  # noqa: E402

CONTROL = ("branch", "jal", "jalr", "sus")


class Finding:
    def __init__(self, kind, text):
        self.kind = kind
        self.text = text

    def __repr__(self):
        return f"{self.kind}: {self.text}"


def buffer_of(word_pc):
    return word_pc >> 8


def check_packet(program, entry, length, data, base_row=0, lanes=16):
    """Returns a list of findings for one packet."""
    memory = bytearray(16384)
    base = base_row * 64
    memory[base:base + len(data)] = data
    context = Context(base, length, entry)
    threads = [Thread(lane, entry, context, program, memory) for lane in range(lanes)]
    findings = []

    running = {entry: set(range(lanes))}       # word pc -> lanes of that fragment
    pending = {}                               # pair -> (word pc, lanes)
    queued = {}                                # pair -> (word pc, lanes) behind its entry
    waiting = set()
    suspended = {}                             # pair -> (sus pc, class, {lane: resume pc})
    steps = 0

    def add_pending(pair, pc, lanes_to_park, divides=True):
        if pair in pending and pending[pair][0] != pc and not divides and pair not in queued:
            queued[pair] = (pc, set(lanes_to_park))
            return
        if pair in pending and pending[pair][0] != pc:
            findings.append(Finding("overflow", f"pair {pair} needs a second pending entry at "
                                    f"{pc >> 8}:{pc & 0xFF}"))
            for lane in lanes_to_park:
                threads[lane].state = FAULTED
            return
        pending.setdefault(pair, (pc, set()))[1].update(lanes_to_park)

    def place(pc, lanes_to_run):
        if not lanes_to_run:
            return
        for other in running:
            if other != pc and buffer_of(other) == buffer_of(pc) and running[other]:
                findings.append(Finding("buffer", f"buffer {buffer_of(pc)} needed at words "
                                        f"{other & 0xFF} and {pc & 0xFF}"))
        running.setdefault(pc, set()).update(lanes_to_run)

    while True:
        steps += 1
        if steps > 200000:
            findings.append(Finding("runaway", "no end after 200000 fragment steps"))
            break
        running = {pc: lanes_now for pc, lanes_now in running.items() if lanes_now}
        if running:
            pc = min(running)
            group = running.pop(pc)
            try:
                kind = decode(program[pc]).kind
            except Illegal:
                kind = "illegal"
            for lane in sorted(group):
                threads[lane].step()
            by_next = {}
            for lane in group:
                thread = threads[lane]
                if thread.state == RUNNING:
                    by_next.setdefault(thread.word_pc(), set()).add(lane)
                elif thread.state == AT_SYNC:
                    waiting.add(lane)
            if kind == "jalr" and len(by_next) > 1:
                findings.append(Finding("jalr", f"jalr at {pc >> 8}:{pc & 0xFF} with "
                                        f"{len(by_next)} targets"))
            if kind == "sus":
                for lane in group:
                    if threads[lane].state != RUNNING:
                        continue
                    pair = lane // 2
                    sus_pc, taken, klass = threads[lane].suspensions[-1]
                    record = suspended.setdefault(pair, [sus_pc, klass, {}])
                    record[2][lane] = threads[lane].word_pc()
                    if klass:
                        record[1] = 1
                for pair, record in suspended.items():
                    if len(set(record[2].values())) > 1:
                        record[1] = 1
                continue
            if len(by_next) <= 1 or kind not in CONTROL:
                for next_pc, lanes_next in by_next.items():
                    occupied = any(other != next_pc and buffer_of(other) == buffer_of(next_pc)
                                   and running[other] for other in running)
                    if kind in CONTROL and buffer_of(next_pc) != buffer_of(pc) and occupied:
                        for pair in sorted({lane // 2 for lane in lanes_next}):
                            add_pending(pair, next_pc,
                                        {lane for lane in lanes_next if lane // 2 == pair},
                                        divides=False)
                    else:
                        place(next_pc, lanes_next)
                continue
            fall_through = (pc + 1) & 0x3FF
            taken_pcs = [next_pc for next_pc in by_next if next_pc != fall_through]
            taken_lanes = set().union(*(by_next[next_pc] for next_pc in taken_pcs))
            not_taken = by_next.get(fall_through, set())
            target = taken_pcs[0]
            other_buffer = buffer_of(target) != buffer_of(pc) and all(
                buffer_of(other) != buffer_of(target) or other == target for other in running)
            if other_buffer:
                place(target, {lane for lane in taken_lanes})
                split_pairs = {lane // 2 for lane in taken_lanes} & {lane // 2 for lane in not_taken}
                stay = {lane for lane in not_taken if lane // 2 not in split_pairs}
                place(fall_through, stay)
                for pair in sorted(split_pairs):
                    add_pending(pair, fall_through, {lane for lane in not_taken if lane // 2 == pair})
            else:
                place(target, taken_lanes)
                for pair in sorted({lane // 2 for lane in not_taken}):
                    add_pending(pair, fall_through, {lane for lane in not_taken if lane // 2 == pair})
            continue

        if pending:
            lowest = min(pending)
            launch_pc = pending[lowest][0]
            for pair in sorted(pending):
                if pending[pair][0] == launch_pc:
                    lanes_now = pending.pop(pair)[1]
                    if pair in queued:
                        pending[pair] = queued.pop(pair)
                    running.setdefault(launch_pc, set()).update(
                        lane for lane in lanes_now if threads[lane].state == RUNNING)
            continue

        if waiting:
            passing = sorted(waiting)
            waiting.clear()
            by_pc = {}
            for lane in passing:
                threads[lane].state = RUNNING
                by_pc.setdefault(threads[lane].word_pc(), set()).add(lane)
            for pc, lanes_now in sorted(by_pc.items()):
                place(pc, lanes_now)
            continue

        if suspended:
            oldest = next(iter(suspended.values()))[0]
            rows = {}
            for pair, (sus_pc, klass, resume) in sorted(suspended.items()):
                if sus_pc == oldest:
                    rows.setdefault((sus_pc, klass), []).append((pair, resume))
            for members in rows.values():
                for pair, _ in members:
                    del suspended[pair]
            for (sus_pc, klass), members in sorted(rows.items(), key=lambda item: -item[0][1]):
                for pair, resume in members:
                    lanes_by_pc = {}
                    for lane, resume_pc in resume.items():
                        lanes_by_pc.setdefault(resume_pc, set()).add(lane)
                    first = min(lanes_by_pc, key=lambda resume_pc: (buffer_of(resume_pc)
                                                                     == buffer_of(sus_pc)))
                    place(first, lanes_by_pc.pop(first))
                    for resume_pc, lanes_now in lanes_by_pc.items():
                        add_pending(pair, resume_pc, lanes_now)
            continue
        break

    for thread in threads:
        if thread.state not in (STOPPED, FAULTED):
            findings.append(Finding("stuck", f"lane {thread.lane} ends {thread.state}"))
    return findings


def check_case(folder):
    program = vpu.read_program(os.path.join(folder, "programs.hex"))
    beats = vpu.read_ingress(os.path.join(folder, "ingress.hex"))
    result = vpu.run(program, beats, alone=vpu.runs_alone(folder))
    findings = []
    for packet in result.accepted:
        data = b"".join(beat.data for beat in packet.beats)
        for finding in check_packet(program, packet.entry, packet.length, data, packet.base_row):
            findings.append((packet.index, finding))
    return findings


def main(argv):
    if not argv:
        print("usage: pending.py CASE_FOLDER ...", file=sys.stderr)
        return 2
    failed = 0
    for folder in argv:
        try:
            findings = check_case(folder)
        except (ModelError, OSError, ValueError) as error:
            print(f"{folder}: FAIL {error}")
            failed += 1
            continue
        expected_faults = [item for item in findings if item[1].kind == "overflow"]
        others = [item for item in findings if item[1].kind != "overflow"]
        status = "ok" if not findings else f"{len(expected_faults)} overflow, {len(others)} other"
        print(f"{folder}: {status}")
        for index, finding in findings[:5]:
            print(f"    packet {index}: {finding}")
        failed += bool(findings)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
