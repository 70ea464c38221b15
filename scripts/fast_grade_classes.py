# -----------------------------------------------------------------------------
# fast_grade_classes.py : failing endpoints and macro stages by cause
# -----------------------------------------------------------------------------
# python3 scripts/fast_grade_classes.py [--period PS] [--dump PS] FAST_DIR
# FAST_DIR holds one folder a session (SCOPE_VT) as scripts/fast_grade.tcl writes them.

import argparse
import csv
import re
import sys
from collections import defaultdict

SCOPES = ["flat", "lane_cluster", "scratchpad", "wacke_vpu"]
THRESHOLDS = ["built", "best"]
COLUMNS = ["slack", "allowed", "kind", "start", "end", "launch", "clock_to_output", "capture", "crpr", "setup",
           "uncertainty", "cell_ps", "wire_ps", "macro_ps", "stages", "levels", "cells"]

CLASSES = ["macro access", "bank arbitration", "crossbars", "decode and issue fan-out", "ports and budgets",
           "crossings between levels", "other"]

COPY = re.compile(r"^(u_cluster[0-3]|u_scratchpad)/")
VIEW_PIN = re.compile(r"^(u_cluster[0-3]|u_scratchpad)/[A-Za-z_]+(\[\d+\])?$")

# The top's decoders and issue stage, whose operations fan out to every cluster.
DECODE = re.compile(r"^u_core\.u_(fetch\.dec_|issue\.)")

# Queue-head control and the per-bank arbiter state: the one-cycle decode, arbitration and select stage.
ARBITER_START = re.compile(r"g_queue\[\d+\]\.u_queue\.head_(eligible|onehot|valid|late|bank|rmw|write|word_store)\b"
                           r"|\.u_arbiter\.|\.rmw_pending\b|\.rmw_captured\b|^ingress_ready\b")
# The grant report and the queue bookkeeping that a grant updates.
ARBITER_END = re.compile(r"u_completion\.late_slot|\.head_late\b")
# Queue-head payload on its way through the request crossbar.
CROSSBAR_START = re.compile(r"g_queue\[\d+\]\.u_queue\.head_(data|mask|row|regset|slot|tag)\b")


def level_of(name, scope):
    if scope != "flat":
        return scope
    match = COPY.match(name)
    if not match:
        return "wacke_vpu"
    return "scratchpad" if match.group(1) == "u_scratchpad" else "lane_cluster"


def local(name):
    return COPY.sub("", name)


def is_port(name):
    return "/" not in name


def is_view_pin(name, scope):
    return scope == "wacke_vpu" and VIEW_PIN.match(name) is not None


def is_macro_pin(name):
    return "u_macro/" in name


def stem(name):
    name = re.sub(r"^u_cluster[0-3]/", "u_cluster*/", name)
    name = re.sub(r"\[\d+\]", "[*]", name)
    name = re.sub(r"\$_[A-Z0-9_]+_?/\w+$", "", name)
    name = re.sub(r"/(Q|QN|D|SI|ENA)$", "", name)
    return name


def classify(row, scope):
    start, end = row["start"], row["end"]
    if is_port(start) or is_port(end):
        return "ports and budgets"
    start_local, end_local = local(start), local(end)
    if DECODE.search(start_local) or DECODE.search(end_local):
        return "decode and issue fan-out"
    start_level, end_level = level_of(start, scope), level_of(end, scope)
    if start_level != end_level or is_view_pin(start, scope) or is_view_pin(end, scope):
        return "crossings between levels"
    if start_level == "scratchpad":
        if ARBITER_START.search(start_local) or ARBITER_END.search(end_local):
            return "bank arbitration"
        into_bank = "g_bank" in end_local and (is_macro_pin(end_local) or ".rmw_" in end_local)
        if CROSSBAR_START.search(start_local) and into_bank:
            return "crossbars"
        if is_macro_pin(start_local) and "u_response." in end_local:
            return "crossbars"
    if is_macro_pin(start) or is_macro_pin(end):
        return "macro access"
    return "other"


# ---------------------------------------------------------------- macro stages
def macro_kind(name):
    if "u_regfile" in name:
        return "fakeregfile_64x64"
    return "fakeram7_256x32"


def stage_label(row, scope):
    start, end = local(row["start"]), local(row["end"])
    if is_macro_pin(start) and is_macro_pin(end):
        if "u_regfile" in start:
            return "register file read through the ALU to the write port"
        return "bank read merged into the bank write (read-modify-write)"
    if is_macro_pin(end):
        other = start
        if "g_bank" in end:
            if is_port(row["start"]) or level_of(row["start"], scope) != "scratchpad":
                return "bank write from another level"
            if ARBITER_START.search(other):
                return "lane request: arbitration and crossbar select to the bank"
            if CROSSBAR_START.search(other):
                return "lane request: queue head data through the crossbar"
            if "u_ingress." in other:
                return "ingress row write to the bank"
            if ".rmw_" in other:
                return "read-modify-write registers to the bank"
            if "u_egress." in other:
                return "egress row read to the bank"
            return "other paths into a bank: " + stem(other)
        if "u_regfile" in end:
            if is_port(row["start"]) or "u_response." in other:
                return "load response through the write-port select to the write port"
            if ".exec_q" in other:
                return "execute register to the write port"
            if "u_hold_buffer" in other:
                return "held load word to the write port"
            if ".issue_q" in other or "issue_op" in other:
                return "issue register to the read port"
            if "u_size_queue" in other:
                return "load size queue to the write port"
            if ".active_q" in other or ".sent_q" in other:
                return "lane state (active, sent) to the write port"
            return "register %s to the write port" % stem(other).split(".")[-1]
        if "u_buffer" in end:
            return "buffer address, enables and write data to the instruction buffer"
        return "other paths into a macro: " + stem(other)
    other = end
    if "g_bank" in start:
        if "u_response." in other:
            return "bank read through the response crossbar"
        if "u_egress." in other:
            return "bank read to the egress buffer"
        if ".rmw_" in other:
            return "bank read to the read-modify-write hold"
        return "other paths out of a bank: " + stem(other)
    if "u_regfile" in start:
        if ".req_bits_q" in other or ".req_valid_q" in other:
            return "register file read through the address unit to the request register"
        if ".ctl_" in other or ".taken_q" in other:
            return "register file read to the branch outcome registers"
        if ".exec_q" in other:
            return "register file read to the execute register"
        return "other paths out of a register file: " + stem(other)
    if "u_buffer" in start:
        if ".dec_" in other:
            return "instruction buffer read through the decoder"
        if "ibuf_rdata" in other:
            return "instruction buffer read to the APB read data"
        return "other paths out of an instruction buffer: " + stem(other)
    return "other macro paths: " + stem(start) + " to " + stem(other)


# ---------------------------------------------------------------- input
def read_rows(path):
    try:
        handle = open(path)
    except OSError as error:
        sys.exit("fast classes: FAIL cannot read %s (%s)" % (path, error.strerror))
    with handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != COLUMNS:
            sys.exit("fast classes: FAIL %s has the columns %s" % (path, header))
        rows = []
        for number, fields in enumerate(reader, start=2):
            if len(fields) != len(COLUMNS):
                sys.exit("fast classes: FAIL %s line %d has %d fields" % (path, number, len(fields)))
            row = dict(zip(COLUMNS, fields))
            # A slack just under zero is written as -0.00 and still fails.
            row["failing"] = row["slack"].startswith("-")
            try:
                for key in ("slack", "launch", "clock_to_output", "capture", "crpr", "setup", "uncertainty",
                            "cell_ps", "wire_ps"):
                    row[key] = float(row[key])
            except ValueError:
                sys.exit("fast classes: FAIL %s line %d has a field that is no number" % (path, number))
            rows.append(row)
    return rows


# ---------------------------------------------------------------- report
# Delay of the buffers that hold repair put on the path, by the names that repair gives them.
def hold_delay(row):
    total = 0.0
    for cell in row["cells"].split():
        name, _, delay = cell.rsplit(":", 2)
        if re.search(r"(^|/)hold\d+$", name):
            total += float(delay)
    return total


def parts(row):
    skew = row["capture"] + row["crpr"] - row["launch"]
    return ("launch %6.1f  start %6.1f  logic %6.1f (hold buffers %5.1f)  wire %5.1f  capture %6.1f  crpr %4.1f  "
            "setup %5.1f  skew %+6.1f") % (row["launch"], row["clock_to_output"], row["cell_ps"], hold_delay(row),
                                           row["wire_ps"], row["capture"], row["crpr"], row["setup"], skew)


def allowed(rows, period, dump):
    timed = [row for row in rows if row["kind"] != "bound"]
    if not timed:
        return "under %d" % (period - dump)
    return "%.1f" % (period - round(min(row["slack"] for row in timed), 1))


def class_table(rows, scope, period, dump):
    grouped = defaultdict(list)
    for row in rows:
        grouped[classify(row, scope)].append(row)
    lines = []
    for name in CLASSES:
        members = grouped.get(name, [])
        failing = [row for row in members if row["failing"]]
        worst = min((row["slack"] for row in members), default=None)
        lines.append((name, len(failing), worst, allowed(members, period, dump), members))
    return lines


def subgroups(members):
    groups = defaultdict(list)
    for row in members:
        groups["%s -> %s" % (stem(row["start"]), stem(row["end"]))].append(row)
    return sorted(groups.items(), key=lambda item: min(row["slack"] for row in item[1]))


def print_classes(title, rows, scope, period, dump):
    print("\n%s" % title)
    print("  %-26s %8s %10s %10s" % ("class", "failing", "worst ps", "period ps"))
    table = class_table(rows, scope, period, dump)
    for name, failing, worst, period_allowed, members in table:
        worst_text = "%.1f" % worst if worst is not None else "-"
        print("  %-26s %8d %10s %10s" % (name, failing, worst_text, period_allowed))
    print("  %-26s %8d" % ("total", sum(entry[1] for entry in table)))
    for name, failing, worst, period_allowed, members in table:
        if not members:
            continue
        worst_row = min(members, key=lambda row: row["slack"])
        print("  %s, worst path: %s" % (name, parts(worst_row)))
        held = [hold_delay(row) for row in members if row["failing"] and hold_delay(row) > 0]
        if held:
            print("    %d of %d failing paths pass hold buffers, %.1f ps on average and %.1f ps at most" % (
                len(held), failing, sum(held) / len(held), max(held)))
        groups = subgroups(members)
        if name == "other":
            groups = [(key, group) for key, group in groups if any(row["failing"] for row in group)]
        limit = len(groups) if name == "other" else 8
        for key, group in groups[:limit]:
            count = sum(1 for row in group if row["failing"])
            print("    %5d %8.1f  %s" % (count, min(row["slack"] for row in group), key))
        if len(groups) > limit:
            print("    and %d more groups" % (len(groups) - limit))


def print_macros(title, built, best, scope, period):
    stages = {}
    for source, rows in (("built", built), ("best", best)):
        for row in rows:
            key = (level_of(row["end"] if is_macro_pin(row["end"]) else row["start"], scope),
                   macro_kind(row["end"] if is_macro_pin(row["end"]) else row["start"]), stage_label(row, scope))
            ends = stages.setdefault(key, {"built": {}, "best": {}})[source]
            if row["end"] not in ends or row["slack"] < ends[row["end"]]["slack"]:
                ends[row["end"]] = row
    print("\n%s" % title)
    print("  %-12s %-18s %-70s %6s %8s %8s %8s %8s" % ("level", "macro", "stage", "ends", "built", "period",
                                                        "best", "period"))
    details = []
    for key in sorted(stages, key=lambda key: min(row["slack"] for row in stages[key]["best"].values())
                      if stages[key]["best"] else 1e9):
        entry = stages[key]
        worst_built = min(entry["built"].values(), key=lambda row: row["slack"]) if entry["built"] else None
        worst_best = min(entry["best"].values(), key=lambda row: row["slack"]) if entry["best"] else None
        cells = []
        for row in (worst_built, worst_best):
            cells += ["%.1f" % row["slack"], "%.1f" % (period - round(row["slack"], 1))] if row else ["-", "-"]
        print("  %-12s %-18s %-70s %6d %8s %8s %8s %8s" % (key[0], key[1], key[2][:70],
                                                            max(len(entry["built"]), len(entry["best"])), *cells))
        if worst_best:
            details.append("  %-70s %s" % (key[2][:70], parts(worst_best)))
    print("  Worst path of each stage at the best threshold voltage (ps):")
    for line in details:
        print(line)


def print_ports(title, built, best, scope):
    groups = defaultdict(lambda: {"built": [], "best": []})
    for source, rows in (("built", built), ("best", best)):
        for row in rows:
            if classify(row, scope) != "ports and budgets":
                continue
            port, side = (row["end"], "out") if is_port(row["end"]) else (row["start"], "in")
            groups[(re.sub(r"\[\d+\]", "[*]", port), side)][source].append(row)
    print("\n%s" % title)
    print("  %-22s %-4s %8s %9s %8s %9s" % ("port", "side", "failing", "built ps", "failing", "best ps"))
    for (port, side), entry in sorted(groups.items(), key=lambda item: min(row["slack"] for row in
                                                                             item[1]["built"] + item[1]["best"])):
        cells = []
        for source in ("built", "best"):
            rows = entry[source]
            cells += [sum(1 for row in rows if row["failing"]),
                      "%.1f" % min(row["slack"] for row in rows) if rows else "-"]
        print("  %-22s %-4s %8d %9s %8d %9s" % (port, side, *cells))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--period", type=float, default=1000.0)
    parser.add_argument("--dump", type=float, default=150.0)
    parser.add_argument("folder")
    arguments = parser.parse_args()
    period, dump = arguments.period, arguments.dump

    print("Endpoints under %.0f ps of slack at a clk period of %.0f ps; the period a class allows is the period less "
          "its worst slack" % (dump, period))
    for scope in SCOPES:
        for threshold in THRESHOLDS:
            rows = read_rows("%s/%s_%s/endpoints.tsv" % (arguments.folder, scope, threshold))
            print_classes("Classes, %s, %s" % (scope, threshold), rows, scope, period, dump)

    for scope in SCOPES:
        print_ports("Ports of %s by group, worst slack with the released budgets" % scope,
                    read_rows("%s/%s_built/endpoints.tsv" % (arguments.folder, scope)),
                    read_rows("%s/%s_best/endpoints.tsv" % (arguments.folder, scope)), scope)

    trial = read_rows("%s/flat_built/trial_failing.tsv" % arguments.folder)
    print_classes("Classes left failing after the flat SLVT trial", trial, "flat", period, 0)

    for scope in SCOPES:
        built = read_rows("%s/%s_built/macro_in.tsv" % (arguments.folder, scope)) + \
            read_rows("%s/%s_built/macro_out.tsv" % (arguments.folder, scope))
        best = read_rows("%s/%s_best/macro_in.tsv" % (arguments.folder, scope)) + \
            read_rows("%s/%s_best/macro_out.tsv" % (arguments.folder, scope))
        print_macros("Macro stages, %s (worst slack and the period it allows, as built and with every data-path "
                     "cell at SLVT)" % scope, built, best, scope, period)


if __name__ == "__main__":
    main()
