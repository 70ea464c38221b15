#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# four_state.py : unknown control outputs after reset
# -----------------------------------------------------------------------------

import argparse
import json
import re
import shlex
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import scan_netlist as netlist  # noqa: E402

BENCH = Path("tb/four_state/vpu_four_state_tb.sv")
BENCH_TOP = "vpu_four_state_tb"


def rtl_files(root):
    """The design's sources in design.json order, packages first within each pattern."""
    design = json.loads((root / "design.json").read_text())
    files = []
    for pattern in design["files"]:
        found = sorted(root.glob(pattern))
        if not found:
            raise FileNotFoundError(f"{pattern} matches nothing under {root}")
        found = [f for f in found if f.name.endswith("_pkg.sv")] + [f for f in found if not f.name.endswith("_pkg.sv")]
        files += [f for f in found if f not in files]
    return design["top"], files


def main():
    parser = argparse.ArgumentParser(description="Run the top from an unknown state through reset and check that "
                                                 "no one-bit output is unknown afterwards.")
    parser.add_argument("--root", default=".", help="source tree holding design.json and the RTL")
    parser.add_argument("--netlist", help="run this netlist of the top instead of the RTL")
    parser.add_argument("--partition", action="append", default=[], metavar="NETLIST")
    parser.add_argument("--cells", help="folder of the kit's Verilog cell models (with --netlist)")
    parser.add_argument("--model", action="append", default=[], help="further cell models (with --netlist)")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulate", required=True,
                        help="simulator command, with {files} for the file list and {top} for the top")
    args = parser.parse_args()

    root = Path(args.root).resolve()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    bench = Path(__file__).resolve().parent.parent / BENCH
    errors = []

    # Sources
    top, sources = rtl_files(root)
    models = sorted((root / "rtl" / "models").glob("*.sv"))
    if args.netlist:
        if not args.cells:
            sys.exit("four-state: --netlist needs --cells")
        cells = netlist.cell_models(args.cells, work)
        macros = [m for m in models if not m.name.startswith(("ICG", "DFF", "SDF"))]
        files = cells + [Path(m).resolve() for m in args.model] + macros + \
            [Path(p).resolve() for p in args.partition + [args.netlist]]
        what = f"netlist {args.netlist}"
    else:
        files = models + sources
        what = "RTL"

    # Every one-bit output of the top but the scan outputs must be watched by the bench
    ports = netlist.read_modules([f for f in sources if f.stem == top], structural=False)[top].ports
    watched = set(re.findall(r'"(\w+)"', bench.read_text()))
    for name, direction, msb, _ in ports:
        if direction == "output" and msb is None and not name.startswith("scan_") and name not in watched:
            errors.append(f"the bench does not watch the output {name}")

    # Simulation
    listing = work / "files.f"
    listing.write_text("\n".join(str(f) for f in files + [bench]) + "\n")
    command = args.simulate.format(files=shlex.quote(str(listing)), top=BENCH_TOP)
    log = work / "simulation.log"
    with open(log, "w") as output:
        status = subprocess.run(command, shell=True, stdout=output, stderr=subprocess.STDOUT, cwd=work).returncode
    text = log.read_text()
    for line in text.splitlines():
        if line.startswith("FOUR-STATE"):
            print(f"four-state: {line[11:]}")
    if status != 0:
        errors.append(f"simulator exited with {status} (see {log})")
    if not re.search(r"^FOUR-STATE PASS$", text, re.M):
        errors.append(f"no pass from the bench (see {log})")
    for error in errors:
        print(f"four-state: ERROR {error}")
    print(f"four-state: {'FAIL' if errors else 'PASS'} {what}")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
