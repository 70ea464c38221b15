# -----------------------------------------------------------------------------
# layer_compare.py : A0 against B1 GDS, layer by layer
# -----------------------------------------------------------------------------
# $PYTHON_EXE scripts/layer_compare.py --tech TECH.lyt --out TABLE.rst --compare NAME A0.gds B1.gds CELL RULE ..
# CELL is - for the top cell; RULE is base (M1 and every layer beneath it equal) or all (every layer equal).

import argparse
import re
import sys

import klayout.db as db

# Layers that a metal-only revision may change: V1 and every metal and via above it.
CHANGEABLE = re.compile(r"^(V([1-9])|M([2-9]))(\.|$)")


def layer_names(tech):
    names = {}
    text = open(tech).read()
    for entry in re.findall(r"'([^':]+:\s*\d+/\d+)'", text):
        name, _, spec = entry.partition(":")
        layer, _, datatype = spec.strip().partition("/")
        names[(int(layer), int(datatype))] = name.strip()
    return names


def load(path, cell_name):
    layout = db.Layout()
    layout.read(path)
    if cell_name == "-":
        tops = layout.top_cells()
        if len(tops) != 1:
            raise RuntimeError("%s has %d top cells" % (path, len(tops)))
        return layout, tops[0]
    if not layout.has_cell(cell_name):
        raise RuntimeError("%s has no cell %s" % (path, cell_name))
    return layout, layout.cell(cell_name)


def texts(layout, cell, index):
    found = set()
    shapes = cell.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found.add((text.string, text.x, text.y))
        shapes.next()
    return found


def compare(name, a0_path, b1_path, cell_name, rule, names, threads):
    a0, a0_cell = load(a0_path, cell_name)
    b1, b1_cell = load(b1_path, cell_name)
    if a0.dbu != b1.dbu:
        raise RuntimeError("database units differ: %g and %g" % (a0.dbu, b1.dbu))

    keys = sorted({(info.layer, info.datatype) for info in a0.layer_infos()} |
                  {(info.layer, info.datatype) for info in b1.layer_infos()})

    # XOR of each layer, in tiles over both layouts at once
    processor = db.TilingProcessor()
    processor.dbu = a0.dbu
    processor.threads = threads
    processor.tile_size(50.0, 50.0)
    results = {}
    for number, key in enumerate(keys):
        a0_index = a0.find_layer(*key)
        b1_index = b1.find_layer(*key)
        if a0_index is None:
            a0_index = a0.layer(*key)
        if b1_index is None:
            b1_index = b1.layer(*key)
        processor.input("a%d" % number, a0, a0_cell.cell_index(), a0_index)
        processor.input("b%d" % number, b1, b1_cell.cell_index(), b1_index)
        results[key] = db.Region()
        processor.output("x%d" % number, results[key])
        processor.queue("_output(x%d, a%d ^ b%d)" % (number, number, number))
    processor.execute("layer comparison of " + name)

    rows = []
    failures = 0
    for key in keys:
        label = names.get(key, "")
        a0_index = a0.find_layer(*key)
        b1_index = b1.find_layer(*key)
        region = results[key]
        region.merge()
        differ = region.count()
        a0_texts = texts(a0, a0_cell, a0_index) if a0_index is not None else set()
        b1_texts = texts(b1, b1_cell, b1_index) if b1_index is not None else set()
        differ += len(a0_texts ^ b1_texts)
        may_change = rule == "base" and bool(CHANGEABLE.match(label))
        failed = differ > 0 and not may_change
        failures += failed
        rows.append((name, "%d/%d" % key, label or "-", differ, "FAIL" if failed else ("may differ" if may_change else "equal")))
    return rows, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--compare", nargs=5, action="append", required=True,
                        metavar=("NAME", "A0", "B1", "CELL", "RULE"))
    args = parser.parse_args()
    names = layer_names(args.tech)

    all_rows = []
    failures = 0
    for name, a0_path, b1_path, cell_name, rule in args.compare:
        if rule not in ("base", "all"):
            print("layer_compare: FAIL %s: unknown rule %s" % (name, rule))
            failures += 1
            continue
        try:
            rows, failed = compare(name, a0_path, b1_path, cell_name, rule, names, args.threads)
        except Exception as error:
            print("layer_compare: FAIL %s: %s" % (name, error))
            failures += 1
            continue
        all_rows.extend(rows)
        failures += failed
        changed = [row for row in rows if row[3]]
        print("layer_compare: %s %s, %d layers, %d differ (%s)%s" % (
            name, "FAIL" if failed else "PASS", len(rows), len(changed),
            " ".join("%s:%d" % (row[2] if row[2] != "-" else row[1], row[3]) for row in changed) or "none",
            ", rule " + rule))

    header = ("Comparison", "GDS layer", "Name", "Shapes that differ", "Verdict")
    widths = [max(len(str(row[k])) for row in all_rows + [header]) for k in range(len(header))]
    rule_line = "  ".join("=" * width for width in widths)
    with open(args.out, "w") as out:
        out.write(".. generated by scripts/layer_compare.py\n\n")
        out.write(rule_line + "\n")
        out.write("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip() + "\n")
        out.write(rule_line + "\n")
        for row in all_rows:
            out.write("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() + "\n")
        out.write(rule_line + "\n")
    print("layer_compare: %s, table in %s" % ("FAIL" if failures else "PASS", args.out))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
