#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# spare_cones.py : B1 changes in spare gates, against their RTL
# ------------------------------------------------------------------------------
"""Compares the spare-gate lists of the B1 changes with the RTL expressions
over every input pattern, and fails on the first difference. A copy of the
arbitration list that drops a quad of heads must differ, or the comparison itself
is taken as broken."""

import sys

GATES = {
    "NAND2": lambda a, b: 1 - (a & b),
    "NOR2": lambda a, b: 1 - (a | b),
    "NAND4": lambda a, b, c, d: 1 - (a & b & c & d),
    "AOI21": lambda a1, a2, b: 1 - ((a1 & a2) | b),
    "INV": lambda a: 1 - a,
}

# ---------------------------------------------------------------- arbitration
# The LVT group of the arbitration spare sets: the queue heads and ingress_ready give their inverted outputs, and
# skid_high (at least two beats held) is a net of A0.
ARBITRATION = (
    [(f"quad_busy[{i}]", "NAND4", [f"head_idle[{4 * i + k}]" for k in range(4)]) for i in range(4)]
    + [(f"quad_idle[{i}]", "INV", [f"quad_busy[{i}]"]) for i in range(4)]
    + [("lane_waiting", "NAND4", [f"quad_idle[{i}]" for i in range(4)]),
       ("skid_low", "INV", ["skid_high"]),
       ("ingress_win", "AOI21", ["skid_low", "lane_waiting", "ready_low"])])

ARBITRATION_INPUTS = [f"head_idle[{i}]" for i in range(16)] + ["skid_high", "ready_low"]


def arbitration_rtl(v):
    waiting = any(not v[f"head_idle[{i}]"] for i in range(16))
    ready = not v["ready_low"]
    return {"ingress_win": int(ready and not (not v["skid_high"] and waiting))}


# ---------------------------------------------------------------- scheduler
SCHEDULER = [
    ("write_low", "INV", ["ctrl_write"]),
    ("keep_low", "NAND2", ["write_low", "short_first"]),
    ("load_low", "NAND2", ["ctrl_write", "wdata[1]"]),
    ("next_value", "NAND2", ["keep_low", "load_low"]),
    ("next_low", "NAND2", ["next_value", "reset_released"]),
    ("short_first_next", "INV", ["next_low"]),
    ("read_low", "NAND2", ["ctrl_read", "short_first"]),
    ("rdata_low", "INV", ["rdata_a0"]),
    ("rdata_next", "NAND2", ["rdata_low", "read_low"]),
    ("neither_full", "NOR2", ["flag_long", "flag_short"]),
    ("order_low", "NAND2", ["neither_full", "short_first"]),
    ("select_low", "INV", ["select_a0"]),
    ("select_next", "NAND2", ["select_low", "order_low"]),
]

SCHEDULER_INPUTS = ["ctrl_write", "wdata[1]", "short_first", "reset_released", "ctrl_read", "rdata_a0",
                    "flag_long", "flag_short", "select_a0"]


def scheduler_rtl(v):
    written = v["wdata[1]"] if v["ctrl_write"] else v["short_first"]
    neither_full = not v["flag_long"] and not v["flag_short"]
    return {"short_first_next": written & v["reset_released"],
            "rdata_next": v["rdata_a0"] | (v["ctrl_read"] & v["short_first"]),
            "select_next": int(bool(v["select_a0"]) or (neither_full and bool(v["short_first"])))}


# ---------------------------------------------------------------- comparison
def differences(gates, inputs, rtl, limit=None):
    """Input patterns on which the gates and the RTL differ, up to limit."""
    found = 0
    for pattern in range(1 << len(inputs)):
        values = {name: (pattern >> bit) & 1 for bit, name in enumerate(inputs)}
        for output, kind, operands in gates:
            values[output] = GATES[kind](*[values[name] for name in operands])
        if any(values[output] != value for output, value in rtl(values).items()):
            found += 1
            if found == limit:
                break
    return found


def main():
    failed = False
    for name, gates, inputs, rtl in (("arbitration", ARBITRATION, ARBITRATION_INPUTS, arbitration_rtl),
                                     ("scheduler", SCHEDULER, SCHEDULER_INPUTS, scheduler_rtl)):
        found = differences(gates, inputs, rtl)
        print(f"{name}: {len(gates)} gates, {1 << len(inputs)} patterns, {found} differences")
        failed |= found != 0

    wrong = [gate if gate[0] != "lane_waiting" else ("lane_waiting", "NAND4", ["quad_idle[0]"] * 2 + ["quad_idle[2]", "quad_idle[3]"])
             for gate in ARBITRATION]
    if differences(wrong, ARBITRATION_INPUTS, arbitration_rtl, limit=1) == 0:
        print("arbitration without the second quad of heads was not told apart")
        failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
