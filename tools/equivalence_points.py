# Points named by a failed equivalence proof

import re
import sys

log_paths, reference_path = sys.argv[1:-1], sys.argv[-1]

# Map the reference's register cells to the registers they hold
with open(reference_path) as handle:
    text = handle.read()
registers = {}
for found in re.finditer(r'\)\s+(\S+)\s+\((.*?)\);', text, re.S):
    output = re.search(r'\.Q\(\\?([^ )]+)\s*\)', found.group(2))
    if output:
        registers[found.group(1)] = output.group(1)

# Read the points from the diagnosis lines alone
points = []
for path in log_paths:
    with open(path) as handle:
        for line in handle:
            if "points that differ" in line or "no partner" in line or "unmatched" in line:
                for name, bit in re.findall(r'(\S+?)\[(\d+)\]:data', line):
                    points.append(f"{registers.get(name, name)}[{bit}]")
                points.extend(re.findall(r'\bu_regs\.\w+(?:\[\d+\])?', line))
for point in dict.fromkeys(points):
    print(point)
