# Points named by a failed equivalence proof

import re
import sys

log_paths, reference_path = sys.argv[1:-1], sys.argv[-1]

# Map the reference's register cells to the registers they hold
with open(reference_path) as handle:
    text = handle.read()
registers = {}
widths = {}
for found in re.finditer(r'#\((.*?)\)\s+(\S+)\s+\((.*?)\);', text, re.S):
    output = re.search(r'\.Q\(\\?([^ )\[]+)', found.group(3))
    width = re.search(r"\.WIDTH\(32'd(\d+)\)", found.group(1))
    if output:
        registers[found.group(2)] = output.group(1)
        widths[found.group(2)] = int(width.group(1)) if width else 1


def point_name(cell, bit):
    register = registers.get(cell, cell)
    return register if widths.get(cell) == 1 else f"{register}[{bit}]"


# Read the points from the diagnosis lines alone
points = []
for path in log_paths:
    with open(path) as handle:
        for line in handle:
            if "points that differ" in line:
                for name, bit in re.findall(r'(\S+?)\[(\d+)\]:data', line):
                    points.append(point_name(name, bit))
            if "registers without partner (none found)" in line:
                for name, bit in re.findall(r'golden (\S+?)\[(\d+)\]', line):
                    points.append(point_name(name, bit))
for point in dict.fromkeys(points):
    print(point)
