#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# congestion_map.py : picture of global-route overflow
# -----------------------------------------------------------------------------
"""Draw the router's congestion report over the die as a PNG.

Usage: congestion_map.py REPORT DEF OUTPUT [WIDTH]

Each over-full gcell edge of the report is painted by its overflow (tracks of
usage over capacity): yellow for 1, orange for 2, red for 3 or more. Macros
and hardened blocks of the DEF are drawn in grey, so that the overflow can be
read against the floorplan.
"""

import re
import struct
import sys
import zlib

# ---------------------------------------------------------------- inputs
def read_report(path):
    spots = []
    overflow = None
    with open(path) as report:
        for line in report:
            found = re.search(r"capacity:(\d+) usage:(\d+)", line)
            if found:
                overflow = int(found.group(2)) - int(found.group(1))
            found = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", line)
            if found:
                if overflow is None:
                    raise SystemExit(f"{path}: a box without a capacity line")
                spots.append((overflow, *map(float, found.groups())))
                overflow = None
    return spots


def read_def(path):
    units = None
    die = None
    blocks = []
    component = None
    with open(path) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(n) for n in re.findall(r"-?\d+", line)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            found = re.match(r"\s*- (\S+) (\S+)", line)
            if found:
                component = found.group(2)
            found = re.search(r"(FIXED|FIRM|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if found and component and re.match(r"(fakeram|fakeregfile|lane_cluster|scratchpad)", component):
                blocks.append((component, float(found.group(2)), float(found.group(3)), found.group(4)))
            if line.startswith("END COMPONENTS"):
                break
    if units is None or die is None:
        raise SystemExit(f"{path}: no UNITS or DIEAREA line")
    return units, die, blocks


# ---------------------------------------------------------------- picture
SIZES = {"fakeram7_256x32": (8.36, 42.0), "fakeregfile_64x64": (8.36, 28.0)}


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as picture:
        picture.write(b"\x89PNG\r\n\x1a\n")
        picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        picture.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        picture.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) not in (4, 5):
        raise SystemExit(__doc__)
    spots = read_report(sys.argv[1])
    units, die, blocks = read_def(sys.argv[2])
    width = int(sys.argv[4]) if len(sys.argv) == 5 else 800
    x0, y0, x1, y1 = (value / units for value in die)
    scale = width / (x1 - x0)
    height = max(1, round((y1 - y0) * scale))
    rows = [[24, 24, 32] * width for _ in range(height)]

    def paint(box, colour):
        left = max(0, int((box[0] - x0) * scale))
        right = min(width, max(left + 1, int((box[2] - x0) * scale + 0.5)))
        bottom = max(0, int((box[1] - y0) * scale))
        top = min(height, max(bottom + 1, int((box[3] - y0) * scale + 0.5)))
        for y in range(bottom, top):
            row = rows[height - 1 - y]
            for x in range(left, right):
                row[3 * x:3 * x + 3] = colour

    for name, x, y, orient in blocks:
        size = SIZES.get(name)
        if size is None:
            continue
        w, h = size if orient in ("N", "S", "FN", "FS") else size[::-1]
        paint((x / units, y / units, x / units + w, y / units + h), [96, 96, 104])
    for overflow, bx0, by0, bx1, by1 in spots:
        colour = [255, 230, 0] if overflow <= 1 else [255, 140, 0] if overflow == 2 else [230, 20, 20]
        paint((bx0, by0, bx1, by1), colour)
    write_png(sys.argv[3], width, height, rows)
    print(f"congestion map: {len(spots)} over-full gcell edges drawn on {width} x {height} pixels")


if __name__ == "__main__":
    main()
