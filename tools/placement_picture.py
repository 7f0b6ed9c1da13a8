#!/usr/bin/env python3
"""Draws the placement of a routed nextpnr design as a small PNG, one colour per unit."""
import json
import re
import struct
import sys
import zlib

SCALE = 5

# unit colours, matched against the start of a cell's hierarchical name
UNITS = [
    ("rgmii port", r"lane\[\d\]\.port", (230, 159, 0)),
    ("parser", r"lane\[\d\]\.parser", (86, 180, 233)),
    ("hold buffer", r"lane\[\d\]\.hold", (0, 158, 115)),
    ("cache bank", r"channel\[\d\]\.bank", (213, 94, 0)),
    ("sdram channel", r"channel\[\d\]\.io\.memory", (204, 121, 167)),
    ("crossbar", r"crossbar", (240, 228, 66)),
    ("merge and statistics", r"(merge|statistics)", (0, 114, 178)),
    ("registers", r"registers", (120, 120, 120)),
]
OTHER = (200, 200, 200)
BACKGROUND = (255, 255, 255)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(c for pixel in row for c in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                     + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def from_svg(path, out):
    """Placement render of nextpnr's --placed-svg, for runs that never finished routing."""
    rectangle = re.compile(r'<rect x="([0-9.]+)" y="([0-9.]+)" width="[0-9.]+" height="[0-9.]+" stroke="#[0-9A-Fa-f]+" fill="#([0-9A-Fa-f]{6})"')
    view = re.search(r'viewBox="0 0 ([0-9.]+) ([0-9.]+)"', open(path).read(4096))
    if not view:
        sys.exit("no viewBox in the SVG")
    shrink = 8.0
    width, height = int(float(view.group(1)) / shrink) + 1, int(float(view.group(2)) / shrink) + 1
    pixels = [[BACKGROUND] * width for _ in range(height)]
    placed = 0
    with open(path) as handle:
        for line in handle:
            match = rectangle.match(line)
            if not match or match.group(3).upper() == "FFFFFF":
                continue
            x, y = int(float(match.group(1)) / shrink), int(float(match.group(2)) / shrink)
            pixels[y][x] = (200, 60, 40)
            placed += 1
    if not placed:
        sys.exit("no placed cells found in the SVG")
    write_png(out, width, height, pixels)
    print(f"{placed} placed cells drawn")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: placement_picture.py ROUTED.json|PLACED.svg OUT.png")
    if sys.argv[1].endswith(".svg"):
        from_svg(sys.argv[1], sys.argv[2])
        return
    design = json.load(open(sys.argv[1]))
    module = next(iter(design["modules"].values()))
    patterns = [(name, re.compile(pattern), colour) for name, pattern, colour in UNITS]

    located = []
    counts = {}
    for name, cell in module["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not match:
            continue
        colour, unit = OTHER, "other"
        for unit_name, pattern, unit_colour in patterns:
            if pattern.match(name):
                colour, unit = unit_colour, unit_name
                break
        counts[unit] = counts.get(unit, 0) + 1
        located.append((int(match.group(1)), int(match.group(2)), colour))
    if not located:
        sys.exit("no placed cells found: is this a routed design?")

    columns = max(x for x, _, _ in located) + 1
    rows = max(y for _, y, _ in located) + 1
    width, height = columns * SCALE, rows * SCALE
    pixels = [[BACKGROUND] * width for _ in range(height)]
    for x, y, colour in located:
        for dy in range(SCALE - 1):
            for dx in range(SCALE - 1):
                pixels[y * SCALE + dy][x * SCALE + dx] = colour
    write_png(sys.argv[2], width, height, pixels)
    for unit, count in sorted(counts.items()):
        print(f"{unit:22} {count:7} cells")


if __name__ == "__main__":
    main()
