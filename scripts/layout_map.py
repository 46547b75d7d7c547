#!/usr/bin/env python3
"""Draws a placed or routed DEF as a small PNG: cell density, macros and the spare cell groups."""

import argparse
import fnmatch
import re
import struct
import sys
import zlib
from pathlib import Path

LEFT_OUT = re.compile(r"__(fill|tap|decap|diode)")
RAMP = [(0.0, (20, 24, 70)), (0.25, (30, 90, 200)), (0.45, (40, 190, 120)), (0.6, (230, 220, 40)), (0.8, (230, 60, 30))]


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            fields = line.split()
            if len(fields) >= 2 and fields[0] == "MACRO":
                macro = fields[1]
            elif macro and len(fields) >= 4 and fields[0] == "SIZE":
                sizes[macro] = (float(fields[1]), float(fields[3]))
    return sizes


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    body = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    components = []
    for match in re.finditer(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", body):
        name, master, x, y, orient = match.groups()
        components.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orient))
    return die, components


def colour(value):
    for (low, first), (high, second) in zip(RAMP, RAMP[1:]):
        if value <= high:
            t = max(0.0, (value - low) / (high - low))
            return tuple(int(a + (b - a) * t) for a, b in zip(first, second))
    return RAMP[-1][1]


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(v for pixel in pixels[row * width:(row + 1) * width] for v in pixel) for row in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                           + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--lef", nargs="+", required=True, type=Path)
    parser.add_argument("--spare", required=True, help="name pattern of the spare cells")
    parser.add_argument("--width", type=int, default=640)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    die, components = read_def(args.def_file)
    scale = args.width / (die[2] - die[0])
    width, height = args.width, int(round((die[3] - die[1]) * scale))
    area = [0.0] * (width * height)
    macros = []
    groups = {}
    missing = set()
    for name, master, x, y, orient in components:
        if master not in sizes:
            missing.add(master)
            continue
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        if w > 50 and h > 50:
            macros.append((x, y, x + w, y + h))
            continue
        if fnmatch.fnmatchcase(name, args.spare):
            groups.setdefault(name.split(".u_group.")[0], []).append((x + w / 2, y + h / 2))
        if LEFT_OUT.search(master):
            continue
        column = min(width - 1, int((x + w / 2 - die[0]) * scale))
        row = min(height - 1, int((die[3] - y - h / 2) * scale))
        area[row * width + column] += w * h
    if missing:
        sys.exit(f"layout map: no LEF size for {', '.join(sorted(missing)[:4])}")
    if not groups:
        sys.exit(f"layout map: no cell matches {args.spare}")

    # density over 3 by 3 pixels, as a share of their area
    pixel_area = (1 / scale) ** 2
    pixels = []
    for row in range(height):
        for column in range(width):
            total = sum(area[r * width + c] for r in range(max(0, row - 1), min(height, row + 2))
                        for c in range(max(0, column - 1), min(width, column + 2)))
            pixels.append(colour(total / (9 * pixel_area)))

    def fill(box, rgb, border=None):
        x0, y0, x1, y1 = (int((box[0] - die[0]) * scale), int((die[3] - box[3]) * scale),
                          int((box[2] - die[0]) * scale), int((die[3] - box[1]) * scale))
        for row in range(max(0, y0), min(height, y1 + 1)):
            for column in range(max(0, x0), min(width, x1 + 1)):
                edge = row in (y0, y1) or column in (x0, x1)
                pixels[row * width + column] = border if border and edge else rgb

    for box in macros:
        fill(box, (120, 20, 20), (200, 200, 200))
    for members in groups.values():
        x = sum(m[0] for m in members) / len(members)
        y = sum(m[1] for m in members) / len(members)
        half = 1.5 / scale
        fill((x - half, y - half, x + half, y + half), (255, 255, 255))
    write_png(args.out, pixels, width, height)
    print(f"layout map: {len(components)} cells, {len(macros)} macros, {len(groups)} spare groups, {width} x {height} pixels")


if __name__ == "__main__":
    main()
