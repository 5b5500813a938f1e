#!/usr/bin/env python3
# ============================================================================
# picture.py    Placement picture with the ECO's cells marked
# ============================================================================
"""Usage: picture.py FINAL.def NEW_CELLS.txt OUT.png

Draws the die outline, the SRAMs, every placed standard cell in grey and
the cells that the ECO added in red, one pixel per 0.25 um.
"""

import re
import struct
import sys
import zlib

SCALE = 4


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main() -> int:
    if len(sys.argv) != 4:
        print(__doc__)
        return 2
    def_path, list_path, out_path = sys.argv[1:]
    with open(list_path) as handle:
        new_cells = {line.strip().replace("\\", "") for line in handle if line.strip()}

    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.findall(r"-?\d+", re.search(r"DIEAREA([^;]*);", text).group(1))]
    die_x = max(die[0::2])
    die_y = max(die[1::2])
    width = die_x * SCALE // units + 1
    height = die_y * SCALE // units + 1

    background = (255, 255, 255)
    core = (235, 235, 235)
    cell = (150, 150, 150)
    macro = (120, 170, 220)
    marked = (220, 0, 0)
    rows = [[*background] * width for _ in range(height)]

    def paint(x0, y0, x1, y1, colour):
        for y in range(max(0, y0), min(height, y1 + 1)):
            row = rows[height - 1 - y]
            for x in range(max(0, x0), min(width, x1 + 1)):
                row[3 * x:3 * x + 3] = colour

    # The L: the whole box, less the notch above the lower leg's right part
    points = list(zip(die[0::2], die[1::2]))
    notch_x = min(x for x, y in points if 0 < x < die_x)
    notch_y = min(y for x, y in points if 0 < y < die_y)
    paint(0, 0, width, notch_y * SCALE // units, core)
    paint(0, 0, notch_x * SCALE // units, height, core)

    components = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
    counts = {"marked": 0, "cells": 0}
    pattern = re.compile(r"-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.S)
    for entry in components.split(";"):
        match = pattern.search(entry)
        if not match:
            continue
        name, master, x, y = match.group(1).replace("\\", ""), match.group(2), int(match.group(3)), int(match.group(4))
        if master.startswith(("FILLER", "TAPCELL")):
            continue
        px = x * SCALE // units
        py = y * SCALE // units
        if master.startswith("sram"):
            paint(px, py, px + int(23.472 * SCALE), py + int(24.840 * SCALE), macro)
            continue
        counts["cells"] += 1
        if name in new_cells:
            continue
        paint(px, py, px, py + 1, cell)
    for entry in components.split(";"):
        match = pattern.search(entry)
        if not match or match.group(1).replace("\\", "") not in new_cells:
            continue
        px = int(match.group(3)) * SCALE // units
        py = int(match.group(4)) * SCALE // units
        paint(px - 1, py - 1, px + 2, py + 2, marked)
        counts["marked"] += 1

    write_png(out_path, width, height, rows)
    print(f"picture: {counts['marked']} of {len(new_cells)} ECO cells marked among {counts['cells']} cells")
    return 0 if counts["marked"] == len(new_cells) else 1


if __name__ == "__main__":
    sys.exit(main())
