#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scan_shift.py : shift simulation through every scan chain
# -----------------------------------------------------------------------------

import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import scan_netlist as netlist  # noqa: E402

PATTERN_BITS = 96
PERIOD_NS = 10.0
SCAN_FLOP = re.compile(r"SDF")
BUFFER = re.compile(r"(BUF|HB)")
INVERTER = re.compile(r"(INV|CKINV)")
CLOCK_GATE = re.compile(r"ICG")


class Frame:
    """One level of hierarchy on a traced path: the module and the instance that holds it."""

    def __init__(self, module, instance, parent):
        self.module = module
        self.instance = instance
        self.parent = parent

    def path(self):
        names = []
        frame = self
        while frame.parent is not None:
            names.append(frame.instance[1])
            frame = frame.parent
        return "/".join(reversed(names))



def full_name(frame, name):
    prefix = frame.path()
    return f"{prefix}/{name}" if prefix else name


# ---------------------------------------------------------------- tracing
class Tracer:
    def __init__(self, modules, top):
        self.modules = modules
        self.top = top
        self.frames = {}
        for module in modules.values():
            if module.instances or module.assigns:
                netlist.build_drivers(module, modules)

    def child(self, frame, instance):
        key = (frame.path(), instance[1])
        if key not in self.frames:
            self.frames[key] = Frame(self.modules[instance[0]], instance, frame)
        return self.frames[key]

    def back(self, frame, bit, through_gates=False):
        """Follow a net back through buffers, inverters and hierarchy to what drives it.

        Gives (kind, frame, item, inversions): kind is 'flop' (item is the instance), 'port' (a top input),
        'cell' (any other driver), 'constant' or 'open'."""
        inversions = 0
        for _ in range(10000):
            if bit.startswith("1'b"):
                return "constant", frame, bit, inversions
            driver = frame.module.drivers.get(bit)
            if driver is None:
                return "open", frame, bit, inversions
            if driver[0] == "assign":
                bit = driver[1]
                continue
            if driver[0] == "input":
                if frame.parent is None:
                    return "port", frame, bit, inversions
                position = frame.module.port_bits(driver[1]).index(bit)
                bits = frame.instance[2].get(driver[1], [])
                if position >= len(bits):
                    return "open", frame.parent, f"{frame.instance[1]}.{bit}", inversions
                bit = bits[position]
                frame = frame.parent
                continue
            _, index, pin, position = driver
            instance = frame.module.instances[index]
            cell = instance[0]
            if cell in self.modules and self.modules[cell].drivers is not None:
                inner = self.child(frame, instance)
                bit = inner.module.port_bits(pin)[position]
                frame = inner
                continue
            if SCAN_FLOP.match(cell) and pin == "QN":
                return "flop", frame, instance, inversions
            if BUFFER.match(cell) and "A" in instance[2]:
                bit = instance[2]["A"][0]
                continue
            if INVERTER.match(cell) and "A" in instance[2]:
                inversions += 1
                bit = instance[2]["A"][0]
                continue
            if through_gates and CLOCK_GATE.match(cell) and pin == "GCLK":
                bit = instance[2]["CLK"][0]
                continue
            return "cell", frame, instance, inversions
        raise netlist.NetlistError(f"no end found tracing {bit}")

    def all_scan_flops(self, frame=None):
        frame = frame or Frame(self.top, None, None)
        for instance in frame.module.instances:
            cell = instance[0]
            if cell in self.modules and self.modules[cell].drivers is not None:
                yield from self.all_scan_flops(self.child(frame, instance))
            elif SCAN_FLOP.match(cell):
                yield frame, instance


def trace_chains(tracer, errors, reached):
    top = Frame(tracer.top, None, None)
    scan_out = top.module.port_bits("scan_out")
    scan_in = top.module.port_bits("scan_in")
    chains = []
    for out_bit in scan_out:
        index = int(re.search(r"\[(\d+)\]", out_bit).group(1)) if "[" in out_bit else 0
        kind, frame, item, inversions = tracer.back(top, out_bit)
        flops = []
        seen = set()
        while kind == "flop":
            name = full_name(frame, item[1])
            if name in seen:
                errors.append(f"chain {index}: loop at {name}")
                break
            seen.add(name)
            reached.add(name)
            flops.append((frame, item))
            inversions += 1
            kind, frame, item, more = tracer.back(frame, item[2]["SI"][0])
            inversions += more
        if kind != "port":
            where = full_name(frame, item[1]) if kind == "cell" else item
            errors.append(f"chain {index}: {out_bit} ends at a {kind} ({where}) after {len(flops)} flops, not at scan_in")
            continue
        if item not in scan_in:
            errors.append(f"chain {index}: {out_bit} is fed from {item}, not from its own scan_in")
        if not flops:
            errors.append(f"chain {index}: no flop between {item} and {out_bit}")
            continue

        # Clock and scan enable of each member
        clocks = {}
        for member_frame, member in flops:
            clock_kind, _, clock_item, clock_inversions = tracer.back(member_frame, member[2]["CLK"][0], True)
            clock = clock_item if clock_kind == "port" else f"{clock_kind}"
            if clock_inversions % 2:
                clock += " (inverted)"
            clocks.setdefault(clock, []).append(full_name(member_frame, member[1]))
            enable_kind, _, enable_item, enable_inversions = tracer.back(member_frame, member[2]["SE"][0])
            if enable_kind != "port" or enable_item != "scan_en" or enable_inversions % 2:
                errors.append(f"chain {index}: {full_name(member_frame, member[1])} has SE from {enable_kind} "
                              f"{enable_item if enable_kind != 'cell' else enable_item[1]}, not scan_en")
        if len(clocks) > 1:
            summary = ", ".join(f"{clock}: {len(names)} flops (first {names[0]})" for clock, names in clocks.items())
            errors.append(f"chain {index}: flops on more than one clock ({summary})")
        clock = max(clocks, key=lambda c: len(clocks[c]))
        if clock not in [p[0] for p in top.module.ports]:
            errors.append(f"chain {index}: clock of its flops is not a port ({clock})")
        chains.append({"index": index, "scan_in": item, "scan_out": out_bit, "length": len(flops),
                       "inverting": inversions % 2 == 1, "clock": clock})
    return chains


# ---------------------------------------------------------------- testbench
def declaration(direction, msb, lsb, name):
    width = f" [{msb}:{lsb}]" if msb is not None else ""
    return f"  {'logic' if direction == 'input' else 'wire '}{width:<9} {name}"


def write_testbench(path, top, chains, seed):
    clocks = sorted({chain["clock"] for chain in chains})
    resets = [p[0] for p in top.ports if re.fullmatch(r"(rst_n|presetn)", p[0])]
    lines = ["// Written by scripts/scan_shift.py", "", "module scan_shift_tb;", "  timeunit 1ns;",
             "  timeprecision 1ps;", ""]

    # Ports of the level
    for name, direction, msb, lsb in top.ports:
        if direction == "input":
            value = "1'b1" if name in ("scan_en", "test_mode") or name in resets else "'0"
            lines.append(declaration(direction, msb, lsb, name) + f" = {value};")
        else:
            lines.append(declaration(direction, msb, lsb, name) + ";")
    lines.append("")
    connections = ",\n".join(f"    .{name:<16}({name})" for name, _, _, _ in top.ports)
    lines += [f"  {top.name} dut (", connections, "  );", ""]

    # Chains
    longest = max(chain["length"] for chain in chains) + PATTERN_BITS
    lines += [f"  localparam int CHAINS = {len(chains)};", f"  localparam int STREAM = {longest};",
              "  bit stream [CHAINS][STREAM];", "  int errors = 0;", "  int checked [CHAINS];", ""]
    lines.append("  function automatic logic chain_out(int chain);")
    lines.append("    case (chain)")
    for number, chain in enumerate(chains):
        lines.append(f"      {number}: return {chain['scan_out']};")
    lines += ["      default: return 1'bx;", "    endcase", "  endfunction", ""]
    lines.append("  task automatic drive(int chain, bit value);")
    lines.append("    case (chain)")
    for number, chain in enumerate(chains):
        lines.append(f"      {number}: {chain['scan_in']} = value;")
    lines += ["    endcase", "  endtask", ""]

    # Check of one chain before a rising edge
    lines += [
        "  task automatic check(int chain, int cycle, int length, bit inverting);",
        "    logic seen;",
        "    logic expected;",
        "    seen = chain_out(chain);",
        "    if (cycle < length) return;",
        "    expected = stream[chain][cycle - length] ^ inverting;",
        "    if (seen !== expected) begin",
        "      errors++;",
        "      if (errors <= 20) $display(\"SCAN MISMATCH chain %0d cycle %0d: saw %b, expected %b\", "
        "chain, cycle, seen, expected);",
        "    end else begin",
        "      checked[chain]++;",
        "    end",
        "  endtask", ""]

    # Shift, one clock domain at a time
    lines += ["  initial begin", "    int unsigned state;", "    logic held [CHAINS];",
              f"    state = 32'd{seed};", "    for (int c = 0; c < CHAINS; c++) begin",
              "      for (int k = 0; k < STREAM; k++) begin",
              "        state ^= state << 13;", "        state ^= state >> 17;", "        state ^= state << 5;",
              "        stream[c][k] = state[7];", "      end", "    end",
              f"    #({PERIOD_NS / 2});"]
    for clock in clocks:
        members = [n for n, chain in enumerate(chains) if chain["clock"] == clock]
        others = [n for n, chain in enumerate(chains) if chain["clock"] != clock]
        cycles = max(chains[n]["length"] for n in members) + PATTERN_BITS
        lines.append("")
        lines.append(f"    // {clock}")
        for n in others:
            lines.append(f"    held[{n}] = chain_out({n});")
        lines.append(f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin")
        for n in members:
            lines.append(f"      drive({n}, stream[{n}][cycle]);")
        lines.append(f"      #({PERIOD_NS / 2});")
        for n in members:
            lines.append(f"      check({n}, cycle, {chains[n]['length']}, 1'b{int(chains[n]['inverting'])});")
        for n in others:
            lines.append(f"      if (chain_out({n}) !== held[{n}]) begin")
            lines.append("        errors++;")
            lines.append(f"        if (errors <= 20) $display(\"SCAN MISMATCH chain {n} moved while {clock} shifted\");")
            lines.append("        held[{0}] = chain_out({0});".format(n))
            lines.append("      end")
        lines.append(f"      {clock} = 1'b1;")
        lines.append(f"      #({PERIOD_NS / 2});")
        lines.append(f"      {clock} = 1'b0;")
        lines.append("    end")
    lines.append("")
    for n, chain in enumerate(chains):
        expected = chain_checks(chains, n)
        lines.append(f"    if (checked[{n}] != {expected}) errors++;")
        lines.append(f"    $display(\"SCAN CHAIN %0d %s -> %s length %0d %s on %s: %0d of %0d bits matched\", "
                     f"{chain['index']}, \"{chain['scan_in']}\", \"{chain['scan_out']}\", {chain['length']}, "
                     f"\"{'inverting' if chain['inverting'] else 'non-inverting'}\", \"{chain['clock']}\", "
                     f"checked[{n}], {expected});")
    lines += ["    if (errors == 0) $display(\"SCAN PASS\");",
              "    else $display(\"SCAN FAIL %0d errors\", errors);",
              "    $finish;", "  end", "", "endmodule", ""]
    Path(path).write_text("\n".join(lines))


def chain_checks(chains, n):
    clock = chains[n]["clock"]
    cycles = max(c["length"] for c in chains if c["clock"] == clock) + PATTERN_BITS
    return cycles - chains[n]["length"]


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--partition", action="append", default=[], metavar="NETLIST",
                        help="netlist of a hardened partition that the level instantiates")
    parser.add_argument("--model", action="append", default=[], help="model of a macro")
    parser.add_argument("--cells", required=True, help="folder of the kit's Verilog cell models")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulate", required=True,
                        help="simulator command, with {files} for the file list and {top} for the top")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    errors = []

    # Netlist and its hierarchy
    models = netlist.cell_models(args.cells, work)
    modules = netlist.read_modules(models + [Path(m) for m in args.model], structural=False)
    for path in args.partition + [args.netlist]:
        netlist.read_modules([path], modules)
    if args.level not in modules:
        sys.exit(f"scan: {args.netlist} has no module {args.level}")
    tracer = Tracer(modules, modules[args.level])

    # Chains
    reached = set()
    chains = sorted(trace_chains(tracer, errors, reached), key=lambda chain: chain["index"])
    flops = [full_name(frame, instance[1]) for frame, instance in tracer.all_scan_flops()]
    off = [name for name in flops if name not in reached]
    if off:
        errors.append(f"{len(off)} of {len(flops)} scan flops are on no chain (first {off[0]})")
    outputs = len(modules[args.level].port_bits("scan_out"))
    print(f"scan: {args.level}: {outputs} scan outputs, {len(chains)} chains traced, {len(flops)} scan flops")
    for chain in chains:
        print(f"scan: chain {chain['index']} {chain['scan_in']} -> {chain['scan_out']}: {chain['length']} flops "
              f"on {chain['clock']}, {'inverting' if chain['inverting'] else 'non-inverting'}")
    for error in errors:
        print(f"scan: ERROR {error}")
    if not chains:
        print("scan: FAIL no chain could be traced")
        return 1

    # Simulation
    bench = work / "scan_shift_tb.sv"
    write_testbench(bench, modules[args.level], chains, args.seed)
    files = work / "files.f"
    files.write_text("\n".join(str(Path(f).resolve()) for f in models + args.model + args.partition
                               + [args.netlist, bench]) + "\n")
    command = args.simulate.format(files=shlex.quote(str(files)), top="scan_shift_tb", work=shlex.quote(str(work)))
    log = work / "simulation.log"
    with open(log, "w") as output:
        status = subprocess.run(command, shell=True, stdout=output, stderr=subprocess.STDOUT, cwd=work).returncode
    text = log.read_text()
    for line in text.splitlines():
        if line.startswith("SCAN"):
            print(f"scan: {line}")
    reported = len(re.findall(r"^SCAN CHAIN ", text, re.M))
    if status != 0:
        errors.append(f"simulator exited with {status} (see {log})")
    if reported != len(chains) or not re.search(r"^SCAN PASS$", text, re.M):
        errors.append(f"simulation did not pass every chain (see {log})")
    if errors:
        print(f"scan: FAIL {args.level}, {len(errors)} errors")
        return 1
    print(f"scan: PASS {args.level}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
