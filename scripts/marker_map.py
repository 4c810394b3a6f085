#!/usr/bin/env python3
# =============================================================================
# marker_map.py
# Router marker density over the die, as a PNG
# =============================================================================

import argparse
import re
import struct
import sys
import zlib

parser = argparse.ArgumentParser()
parser.add_argument("report", help="detailed route marker report (-output_drc)")
parser.add_argument("def_file", help="DEF of the same database, for the die and the macros")
parser.add_argument("output", help="PNG to write")
parser.add_argument("--cell", type=float, default=2.0, help="bin size in um")
parser.add_argument("--scale", type=int, default=3, help="pixels per bin")
args = parser.parse_args()

# Die and macros
units = None
die = None
macros = []
macro_sizes = {}
with open(args.def_file) as handle:
    for line in handle:
        if units is None and line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif die is None and line.startswith("DIEAREA"):
            numbers = [float(value) for value in re.findall(r"-?\d+", line)]
            die = (numbers[2] / units, numbers[3] / units)
        match = re.search(r"- \S+ (fakeregfile_\w+) \+ (?:FIXED|PLACED) \( (\d+) (\d+) \) (\S+)", line)
        if match:
            macros.append((match[1], int(match[2]) / units, int(match[3]) / units))
if units is None or die is None or not macros:
    sys.exit("marker_map: FAIL the DEF gives no units, die area or macros")

for name in {macro[0] for macro in macros}:
    lef = f"/opt/orfs/flow/platforms/asap7/lef/{name}.lef"
    with open(lef) as handle:
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", handle.read())
    macro_sizes[name] = (float(size[1]), float(size[2]))

# Marker counts by bin
columns = int(die[0] / args.cell) + 1
rows = int(die[1] / args.cell) + 1
counts = [[0] * columns for _ in range(rows)]
markers = 0
with open(args.report) as handle:
    for line in handle:
        if "bbox" not in line:
            continue
        match = re.search(r"\(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)", line)
        if not match:
            sys.exit(f"marker_map: FAIL unparsed line: {line.strip()}")
        x = (float(match[1]) + float(match[3])) / 2
        y = (float(match[2]) + float(match[4])) / 2
        counts[min(rows - 1, int(y / args.cell))][min(columns - 1, int(x / args.cell))] += 1
        markers += 1
if markers == 0:
    sys.exit("marker_map: FAIL the report holds no markers")
peak = max(max(row) for row in counts)

# Image, north up
width = columns * args.scale
height = rows * args.scale
pixels = [[(0, 0, 0)] * width for _ in range(height)]
for row in range(rows):
    for column in range(columns):
        level = (counts[row][column] / peak) ** 0.5
        if level == 0:
            continue
        colour = (int(255 * min(1, 2 * level)), int(255 * max(0, 2 * level - 1)), 40)
        for dy in range(args.scale):
            for dx in range(args.scale):
                pixels[height - 1 - (row * args.scale + dy)][column * args.scale + dx] = colour

for name, x, y in macros:
    macro_width, macro_height = macro_sizes[name]
    left = int(x / args.cell * args.scale)
    right = min(width - 1, int((x + macro_width) / args.cell * args.scale))
    bottom = int(y / args.cell * args.scale)
    top = min(height - 1, int((y + macro_height) / args.cell * args.scale))
    for px in range(left, right + 1):
        pixels[height - 1 - bottom][px] = pixels[height - 1 - top][px] = (255, 255, 255)
    for py in range(bottom, top + 1):
        pixels[height - 1 - py][left] = pixels[height - 1 - py][right] = (255, 255, 255)

raw = b"".join(b"\x00" + bytes(value for pixel in line for value in pixel) for line in pixels)

def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

with open(args.output, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    handle.write(chunk(b"IEND", b""))
print(f"marker_map: {markers} markers, peak {peak} in a {args.cell} um bin, {width} x {height} pixels")
