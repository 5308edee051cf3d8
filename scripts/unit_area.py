#!/usr/bin/env python3
"""Cell area by unit of one or more finished layouts.

Reads each layout's DEF (COMPONENTS) and the Liberty files for the cells' areas, and sums the
area of every placed cell by what its instance name tells. Synthesis flattens the design, so
only the registers keep their unit's name (u_NAME) and the logic between them has none; the
repair, hold, port and scan-enable buffers, the clock tree (the tree stage's and the ECO's
buffers and the clock gates' drive buffers), the spare cells, and the fill, tap and antenna
cells are counted by their names' prefixes. The SRAM macros are counted apart. Prints one column per
--layout LABEL=DEF and the change between the first two. Fails on an unread file or a cell
with no area in the Liberty files.
"""

import argparse
import collections
import re
import sys

CELL = re.compile(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{")
AREA = re.compile(r"\barea\s*:\s*([0-9.eE+-]+)\s*;")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


def fail(text):
    sys.exit(f"unit-area: FAIL, {text}")


def liberty_areas(paths):
    areas = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        matches = list(CELL.finditer(text))
        for index, match in enumerate(matches):
            end = matches[index + 1].start() if index + 1 < len(matches) else len(text)
            area = AREA.search(text, match.end(), end)
            if area:
                areas.setdefault(match.group(1), float(area.group(1)))
    return areas


def unit_of(name, master):
    name = name.replace("\\", "")
    if master.startswith("RM_IHPSG13_"):
        return "SRAM macros"
    if re.search(r"(fill|decap|tap|antenna)", master):
        return "fill, tap and antenna"
    if re.match(r"^(clkbuf_|clkload|cts_|eco_skew_delay)", name):
        return "clock tree"
    if name.startswith("spare_"):
        return "spare cells"
    if name.startswith("scan_en_tree"):
        return "scan enable tree"
    if re.match(r"^hold\d", name):
        return "hold buffers"
    if re.match(r"^(rebuffer|load_slew|fanout|split|wire|max_cap|max_length)\d", name):
        return "repair buffers"
    if re.match(r"^(input|output)\d", name):
        return "port buffers"
    if re.match(r"^_\d+_$", name):
        return "logic (flat, no unit)"
    if name.startswith("u_"):
        return name.split(".", 1)[0] + ", named cells"
    return "pipeline registers and other named cells"


def read_def(path, areas):
    units = collections.Counter()
    counts = collections.Counter()
    inside = False
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in lines:
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not inside:
            continue
        match = COMPONENT.match(line)
        if not match:
            continue
        name, master = match.groups()
        if master not in areas:
            fail(f"{path}: no area for cell {master} of {name}")
        unit = unit_of(name, master)
        units[unit] += areas[master]
        counts[unit] += 1
    if not units:
        fail(f"{path}: no components read")
    return units, counts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--layout", action="append", required=True, metavar="LABEL=DEF")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    areas = liberty_areas(args.lib)
    columns = []
    for spec in args.layout:
        label, _, path = spec.partition("=")
        if not label or not path:
            fail(f"--layout {spec} is not LABEL=DEF")
        columns.append((label, path) + read_def(path, areas))
    names = sorted({unit for column in columns for unit in column[2]},
                   key=lambda unit: (unit in ("SRAM macros", "fill, tap and antenna"), unit))
    header = ["unit"] + [f"{label} um2 (cells)" for label, *_ in columns]
    if len(columns) > 1:
        header.append("change um2")
    rows = []
    for unit in names:
        row = [unit] + [f"{column[2][unit]:.0f} ({column[3][unit]})" for column in columns]
        if len(columns) > 1:
            row.append(f"{columns[1][2][unit] - columns[0][2][unit]:+.0f}")
        rows.append(row)
    for title, keep in (("cells without fill and macros", lambda u: u not in ("SRAM macros", "fill, tap and antenna")),):
        row = [title] + [f"{sum(v for u, v in column[2].items() if keep(u)):.0f}" for column in columns]
        if len(columns) > 1:
            row.append(f"{sum(v for u, v in columns[1][2].items() if keep(u)) - sum(v for u, v in columns[0][2].items() if keep(u)):+.0f}")
        rows.append(row)
    widths = [max(len(str(r[c])) for r in [header] + rows) for c in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    out = []
    if args.title:
        out += [args.title, ""]
    out += ["Generated by scripts/unit_area.py from " + ", ".join(f"{label} ({path})" for label, path, *_ in columns) + ".", ""]
    out += [rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    out += ["  ".join(str(v).ljust(w) for v, w in zip(row, widths)).rstrip() for row in rows]
    out.append(rule)
    print("\n".join(out))


if __name__ == "__main__":
    main()
