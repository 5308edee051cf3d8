"""Congestion map picture"""

import re
import struct
import sys
import zlib

import numpy as np

table_path, def_path, report_path, image_path = sys.argv[1:5]
lef_paths = sys.argv[5:]
SCALE = 0.5  # pixels per um


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


# Read the die and the macros
sizes = {}
for lef_path in lef_paths:
    text = open(lef_path).read()
    for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
        sizes[name] = (float(width), float(height))
definition = open(def_path).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", definition).group(1))
die = [float(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", definition).groups()]
macros = []
for master, x, y, orient in re.findall(r"- \S+ (\S+) \+ (?:FIXED|FIRM|PLACED) \( (\d+) (\d+) \) (\S+)", definition):
    if master in sizes:
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        macros.append((float(x) / units, float(y) / units, width, height))
if not macros:
    sys.exit("congestion map: no macro found in " + def_path)

# Colour the usage of each gcell from cyan at 40% through yellow to red at 100%
width = int(die[2] * SCALE) + 1
height = int(die[3] * SCALE) + 1
pixels = np.zeros((height, width, 3), dtype=np.uint8)
cells = np.genfromtxt(table_path, delimiter=",", skip_header=1, ndmin=2)
if cells.shape[0] == 0 or cells.shape[1] != 5:
    sys.exit("congestion map: no heat map data in " + table_path)
for x0, y0, x1, y1, value in cells:
    share = min(max((value - 40.0) / 60.0, 0.0), 1.0)
    colour = (int(255 * min(1.0, 2 * share)), int(255 * min(1.0, 2 * (1 - share))), int(255 * max(0.0, 1 - 2 * share)))
    pixels[height - int(y1 * SCALE):height - int(y0 * SCALE), int(x0 * SCALE):int(x1 * SCALE)] = colour

# Grey out the macros
for x, y, macro_width, macro_height in macros:
    top = height - int((y + macro_height) * SCALE)
    bottom = height - int(y * SCALE)
    pixels[top:bottom, int(x * SCALE):int((x + macro_width) * SCALE)] = (90, 90, 90)

# Mark the edges that the flow's global route left over capacity
overflow = re.findall(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", open(report_path).read())
for x0, y0, x1, y1 in overflow:
    x0, y0, x1, y1 = (float(value) for value in (x0, y0, x1, y1))
    left = max(0, int(x0 * SCALE) - 2)
    right = min(width, int(x1 * SCALE) + 3)
    top = max(0, height - int(y1 * SCALE) - 2)
    bottom = min(height, height - int(y0 * SCALE) + 3)
    pixels[top:bottom, left:right] = (255, 255, 255)

write_png(image_path, pixels)
print(f"congestion map: {len(cells)} gcells, {len(macros)} macros, {len(overflow)} edges over capacity, {image_path}")
