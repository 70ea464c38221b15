#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# bound.py : handler length bound on the workload's handled payload
# ------------------------------------------------------------------------------
"""Bound that the handlers' own length sets on the reference workload.

Usage: bound.py

Runs the workload case through the model and counts, for each handler, the
operations of every thread. Issue gives at most 16 lane operations, or one
turn to each of 8 pairs, a cycle. A pair issues once for both its lanes, so
where only one lane of a pair runs (the reduction's final sum), the pair-turn
count is the tighter bound.
"""

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases  # noqa: E402
import vpu  # noqa: E402

PERIOD_NS = 1.176
LANE_OPS_PER_CYCLE = 16
PAIR_TURNS_PER_CYCLE = 8


def gbps(length, cycles):
    return length * 8 / (cycles * PERIOD_NS)


def main():
    program, entries = gen_cases.build_program()
    specs = gen_cases.case_workload(random.Random("wacke-vpu/workload"))
    beats = [beat for spec in specs for beat in gen_cases.beats_of(spec, entries)]
    result = vpu.run(program, beats)

    # per handler: packets, lane operations and pair-turns
    totals = {}
    for spec, packet in zip(specs, result.accepted):
        steps = [thread.steps for thread in packet.threads]
        pairs = sum(max(steps[2 * p], steps[2 * p + 1]) for p in range(len(steps) // 2))
        entry = totals.setdefault(spec.handler, [0, 0, 0, 0])
        entry[0] += 1
        entry[1] += sum(steps)
        entry[2] += pairs
        entry[3] += packet.length

    totals["workload"] = [sum(column) for column in zip(*totals.values())]
    print(f"{'Handler':<12} {'ops/thread':>10} {'ops/packet':>10} {'pair-turns':>10} "
          f"{'Gb/s (ops)':>10} {'Gb/s (turns)':>12}")
    for handler in gen_cases.WORKLOAD + ("workload",):
        packets, ops, turns, length = totals[handler]
        print(f"{handler:<12} {ops / packets / vpu.LANES:10.2f} {ops / packets:10.1f} "
              f"{turns / packets:10.1f} "
              f"{gbps(length, ops / LANE_OPS_PER_CYCLE):10.2f} "
              f"{gbps(length, turns / PAIR_TURNS_PER_CYCLE):12.2f}")

if __name__ == "__main__":
    main()
