# -----------------------------------------------------------------------------
# splice.py : changed nets' routes into the patched DEF
# -----------------------------------------------------------------------------
# python3 flow/b1/splice.py PATCHED.def ROUTED.def CHANGED.txt OUT.def A0.def M1_CHANGES.txt

import re
import sys


def sections(lines, name):
    """Entries of a DEF section, each a list of lines, keyed by the name after the dash."""
    entries = {}
    inside = False
    current = None
    for line in lines:
        words = line.split()
        if words[:1] == [name]:
            inside = True
            continue
        if inside and words[:2] == ["END", name]:
            break
        if not inside:
            continue
        if words[:1] == ["-"]:
            current = words[1].replace("\\", "")
            entries[current] = [line]
        elif current is not None:
            entries[current].append(line)
    return entries


# What a net holds on M1: its wires there, and its V1 vias with their M1 enclosures.
M1_ITEM = re.compile(r"(?:ROUTED|NEW)\s+M1\s+(?:TAPER\s+)?(\([^;]*?)(?=\s+NEW\s|\s*;|\s*$)", re.M)


def m1_items(entry):
    return sorted(" ".join(item.replace("TAPER", "").split()) for item in M1_ITEM.findall("".join(entry)))


def nets_of(path, names):
    """NETS entries of the named nets only, from a DEF too large to hold whole."""
    entries = {}
    inside = False
    current = None
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if words[:1] == ["NETS"]:
                inside = True
                continue
            if inside and words[:2] == ["END", "NETS"]:
                break
            if not inside:
                continue
            if words[:1] == ["-"]:
                current = words[1].replace("\\", "")
                if current in names:
                    entries[current] = []
            if current in entries:
                entries[current].append(line)
    return entries


def main():
    patched_path, routed_path, changed_path, out_path, a0_path, m1_path = sys.argv[1:7]
    patched = open(patched_path).read().splitlines(True)
    routed = open(routed_path).read().splitlines(True)
    changed = set(open(changed_path).read().split())

    routes = sections(routed, "NETS")
    missing = sorted(name for name in changed if name not in routes)
    if missing:
        print("splice: FAIL the routed DEF lacks " + " ".join(missing))
        sys.exit(1)
    # A net left with one pin (an old driver's output) has nothing to route.
    def pins(entry):
        return len([1 for first, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", "".join(entry))
                    if not re.match(r"[-\d*]", first)])
    unrouted = [name for name in changed
                if pins(routes[name]) > 1 and not any("ROUTED" in line for line in routes[name])]

    # Vias that the router made for the changed nets join the patched DEF's own.
    patched_vias = sections(patched, "VIAS")
    routed_vias = sections(routed, "VIAS")
    used = set()
    for name in changed:
        for line in routes[name]:
            used.update(re.findall(r"\)\s+(\S+)", line))
    extra = [routed_vias[name] for name in sorted(used) if name in routed_vias and name not in patched_vias]

    out = []
    section = None
    current = None
    count = 0
    for line in patched:
        words = line.split()
        if words[:1] in (["VIAS"], ["NETS"]):
            section = words[0]
            if section == "VIAS":
                total = int(words[1]) + len(extra)
                out.append("VIAS %d ;\n" % total)
                continue
        if section == "VIAS" and words[:2] == ["END", "VIAS"]:
            for entry in extra:
                out.extend(entry)
            section = None
        if section == "NETS" and words[:2] == ["END", "NETS"]:
            section = None
        if section == "NETS" and words[:1] == ["-"]:
            current = words[1].replace("\\", "")
            if current in changed:
                out.extend(routes[current])
                count += 1
        if section == "NETS" and current in changed:
            continue
        out.append(line)
    if "VIAS" not in [l.split()[0] for l in patched if l.split()] and extra:
        print("splice: FAIL the patched DEF has no VIAS section for %d new vias" % len(extra))
        sys.exit(1)
    if count != len(changed):
        print("splice: FAIL %d of %d changed nets found in the patched DEF" % (count, len(changed)))
        sys.exit(1)
    open(out_path, "w").write("".join(out))

    # The changed nets with an M1 wire or V1 via where A0 has none, or without one that A0 has there: sign-off's
    # comparison of M1 goes by place, so a via that passes from a tie net to another net on the same pin is no change.
    a0_entries = nets_of(a0_path, changed)
    a0_items = {name: set(m1_items(a0_entries.get(name, []))) for name in changed}
    b1_items = {name: set(m1_items(routes[name])) for name in changed}
    a0_all = set().union(*a0_items.values())
    b1_all = set().union(*b1_items.values())
    moved = sorted(name for name in changed if b1_items[name] - a0_all or a0_items[name] - b1_all)
    open(m1_path, "w").write("".join(name + "\n" for name in moved))
    print("splice: %d nets, %d new vias, %d with other M1 or V1 than A0, %d without routes%s" % (count, len(extra), len(moved), len(unrouted),
          (": " + " ".join(sorted(unrouted))) if unrouted else ""))
    if unrouted:
        sys.exit(1)


if __name__ == "__main__":
    main()
