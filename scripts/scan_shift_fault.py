#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scan_shift_fault.py : damaged netlist copies for the scan shift trial
# -----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^ (\w+) (\\\S+ |\S+) \((.*?)\);", re.S | re.M)


def pin_span(body, pin):
    match = re.search(r"\." + pin + r"\(([^()]*)\)", body)
    if match is None:
        sys.exit(f"fault: no pin {pin} in '{body[:80]}'")
    return match.span(1)


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a netlist with one scan fault in it.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--fault", required=True, choices=["cut", "swap", "gate"],
                        help="cut: one scan flop's SI tied low; swap: two scan flops exchange their SI nets; "
                             "gate: one clock gate's SE tied low")
    parser.add_argument("--index", type=int, default=100, help="which scan flop or clock gate, in file order")
    parser.add_argument("--other", type=int, default=600, help="the second scan flop of a swap")
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    flops = [m for m in INSTANCE.finditer(text) if m.group(1).startswith("SDF")]
    gates = [m for m in INSTANCE.finditer(text) if m.group(1).startswith("ICG")]

    # Each edit is a (start, end, new text) of the file
    edits = []
    if args.fault == "cut":
        flop = flops[args.index]
        start, end = pin_span(flop.group(3), "SI")
        edits.append((flop.start(3) + start, flop.start(3) + end, "1'b0"))
        print(f"fault: SI of {flop.group(2).strip()} tied low (was {flop.group(3)[start:end]})")
    elif args.fault == "swap":
        first, second = flops[args.index], flops[args.other]
        first_span = pin_span(first.group(3), "SI")
        second_span = pin_span(second.group(3), "SI")
        first_net = first.group(3)[first_span[0]:first_span[1]]
        second_net = second.group(3)[second_span[0]:second_span[1]]
        edits.append((first.start(3) + first_span[0], first.start(3) + first_span[1], second_net))
        edits.append((second.start(3) + second_span[0], second.start(3) + second_span[1], first_net))
        print(f"fault: {first.group(2).strip()} and {second.group(2).strip()} exchange their scan inputs "
              f"({first_net}, {second_net})")
    else:
        gate = gates[args.index]
        start, end = pin_span(gate.group(3), "SE")
        edits.append((gate.start(3) + start, gate.start(3) + end, "1'b0"))
        print(f"fault: SE of clock gate {gate.group(2).strip()} tied low (was {gate.group(3)[start:end]})")

    for start, end, new in sorted(edits, reverse=True):
        text = text[:start] + new + text[end:]
    Path(args.output).write_text(text)


if __name__ == "__main__":
    main()
