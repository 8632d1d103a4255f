#!/usr/bin/env python3
"""Picture of a global route's overflow over the macros of a placed DEF."""

import argparse
import re
import struct
import sys
import zlib
from pathlib import Path

from check_floorplan import Def, read_lef_sizes

BACKGROUND = (24, 24, 32)
ROWS = (58, 62, 74)
SRAM = (120, 150, 110)
BLOCK = (150, 110, 120)
SOFT = (200, 200, 90)


def overflow_boxes(path):
    """Gcell edges over capacity in the router's congestion report, with their overflow."""
    text = Path(path).read_text()
    pattern = (r"violation type: (\w+) congestion.*?congestion:(\d+)\s*"
               r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
    return [(int(m.group(2)), tuple(float(m.group(i)) for i in range(3, 7)))
            for m in re.finditer(pattern, text, re.S)]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(v for p in pixels[y * width:(y + 1) * width] for v in p) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) +
                           chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed DEF")
    parser.add_argument("report", help="congestion report of the global route")
    parser.add_argument("image", help="PNG to write")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--width", type=int, default=800, help="picture width in pixels")
    arguments = parser.parse_args()

    design = Def(arguments.def_file)
    masters = read_lef_sizes(arguments.lef)
    left, bottom, right, top = design.die
    scale = arguments.width / (right - left)
    width = arguments.width
    height = max(1, round((top - bottom) * scale))
    pixels = [BACKGROUND] * (width * height)

    def fill(box, colour, outline=False):
        x0, y0, x1, y1 = (round((box[0] - left) * scale), round((top - box[3]) * scale),
                          round((box[2] - left) * scale), round((top - box[1]) * scale))
        x0, x1 = max(0, x0), min(width, max(x1, x0 + 1))
        y0, y1 = max(0, y0), min(height, max(y1, y0 + 1))
        for y in range(y0, y1):
            for x in range(x0, x1):
                if not outline or y in (y0, y1 - 1) or x in (x0, x1 - 1):
                    pixels[y * width + x] = colour

    for site, x, y, count_x, _, step_x, _ in design.rows:
        fill((x, y, x + count_x * step_x, y + masters.get(site, {"size": (0, 3.78)})["size"][1]), ROWS)
    for entry in design.components.values():
        master = masters.get(entry["master"])
        if master and master["class"] == "BLOCK" and entry["place"]:
            x, y = entry["place"]
            size_x, size_y = master["size"]
            fill((x, y, x + size_x, y + size_y), SRAM if entry["master"].startswith("RM_") else BLOCK)
    for soft, box in design.blockages:
        if soft:
            fill(box, SOFT, outline=True)

    boxes = overflow_boxes(arguments.report)
    reach = 2 / scale
    for overflow, box in boxes:
        level = min(1.0, overflow / 4)
        fill((box[0] - reach, box[1] - reach, box[2] + reach, box[3] + reach), (255, round(200 * (1 - level)), 0))
    write_png(arguments.image, width, height, pixels)
    print(f"{arguments.image}: {len(boxes)} gcell edges over capacity, {sum(o for o, _ in boxes)} tracks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
