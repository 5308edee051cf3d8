#!/usr/bin/env python3
"""Crossing events by third of the core_clk period, from the bench logs of sign-off runs.

The bench prints, for each test section, how many crossing events (a request, an
acknowledge, the assertion or release of either reset) fell in each third of the core_clk
period, and fails a section that misses a third:

    [t ns] phase section NAME: A, B and C crossing events in thirds 0, 1 and 2 of core_clk

Each --run LABEL=FOLDER:DESIGN names the output folder of one sign-off run and the design
description whose bench runs it ran. Every run of that description must have its log in
FOLDER/bench/, name the description's core_clk period on its first line, end BENCH PASS and
print at least one section; every line that starts a section must be read; and every section
must meet all three thirds. A run that fails any of this fails the table (exit 1), and the
table says why. The table has one row for each section of each run and one column for each
sign-off run.
"""

import argparse
import json
import os
import re
import sys

SECTION_START = re.compile(r"^\[[0-9.]+ ns\] phase section ")
SECTION = re.compile(r"^\[[0-9.]+ ns\] phase section (.+): (\d+), (\d+) and (\d+) crossing events "
                     r"in thirds 0, 1 and 2 of core_clk$")
HEADER = re.compile(r"^\[0\.0 ns\] test \S+, seed \d+, core_clk ([0-9.]+) ns$")


def run_name(plusargs):
    """The log name that the sign-off command gives a run of the bench"""
    return ",".join(arg.lstrip("+") for arg in plusargs.split())


def read_log(path, period):
    """Sections of one log (name, counts) and its problems"""
    problems = []
    try:
        lines = open(path, errors="replace").read().splitlines()
    except OSError as error:
        return [], [f"{path}: {error}"]
    header = HEADER.match(lines[0]) if lines else None
    if not header:
        problems.append(f"{path}: first line names no core_clk period")
    elif abs(float(header.group(1)) - period) > 0.0005:
        problems.append(f"{path}: core_clk {header.group(1)} ns, the design description's is {period} ns")
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    if not verdicts or verdicts[-1] != "BENCH PASS":
        problems.append(f"{path}: does not end BENCH PASS")
    sections = []
    for line in lines:
        if not SECTION_START.match(line):
            continue
        match = SECTION.match(line)
        if not match:
            problems.append(f"{path}: unread section line: {line}")
            continue
        counts = tuple(int(match.group(k)) for k in (2, 3, 4))
        if 0 in counts:
            problems.append(f"{path}: section {match.group(1)} misses third {counts.index(0)}")
        sections.append((match.group(1), counts))
    if not sections:
        problems.append(f"{path}: no section printed")
    return sections, problems


def table(header, rows):
    widths = [max(len(str(row[c])) for row in [header] + rows) for c in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(v).ljust(w) for v, w in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--run", action="append", required=True, metavar="LABEL=FOLDER:DESIGN")
    parser.add_argument("--title", default="")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    problems = []
    columns = []
    found = {}
    order = []
    for spec in args.run:
        label, _, rest = spec.partition("=")
        folder, _, design = rest.rpartition(":")
        if not (label and folder and design):
            sys.exit(f"phase-sections: FAIL, --run {spec} is not LABEL=FOLDER:DESIGN")
        try:
            description = json.load(open(design))
            period = float(description["clocks"][0]["period_ns"])
            runs = [run_name(p) for p in description["bench"]["plusargs"]]
        except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
            sys.exit(f"phase-sections: FAIL, {design}: {error}")
        if not runs:
            problems.append(f"{design}: no bench runs")
        column = f"{label} ({period:g} ns)"
        columns.append(column)
        for name in runs:
            sections, run_problems = read_log(os.path.join(folder, "bench", f"run.{name}.log"), period)
            problems += run_problems
            for section, counts in sections:
                key = (name, section)
                if key not in order:
                    order.append(key)
                found[(name, section, column)] = counts

    rows = []
    previous = None
    for name, section in order:
        row = [name if name != previous else "", section]
        for column in columns:
            counts = found.get((name, section, column))
            if counts is None:
                problems.append(f"{column}: {name}: section {section} not printed")
                row.append("not printed")
            else:
                row.append(f"{counts[0]} / {counts[1]} / {counts[2]}" + (" (miss)" if 0 in counts else ""))
        rows.append(row)
        previous = name

    out = []
    if args.title:
        out += [args.title, ""]
    out += ["Crossing events (requests, acknowledges, reset changes) in thirds 0 / 1 / 2 of the",
            "core_clk period, for each section of each bench run, read from the bench logs of",
            "these sign-off runs: " + ", ".join(f"{spec.partition('=')[0]} ({spec.partition('=')[2].rpartition(':')[0]})"
                                                for spec in args.run) + ".",
            "Generated by scripts/phase_sections.py (make phase-sections).", ""]
    out += table(["run", "section"] + columns, rows)
    out.append("")
    if problems:
        out += ["FAIL:"] + [f"- {p}" for p in problems]
    else:
        out.append(f"PASS: {len(order)} sections in {len({n for n, _ in order})} runs, each read in every "
                   f"sign-off run and meeting all three thirds")
    with open(args.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    if problems:
        for p in problems[:20]:
            print(f"phase-sections: {p}")
        print(f"phase-sections: FAIL, {len(problems)} problems, see {args.out}")
        sys.exit(1)
    print(f"phase-sections: PASS, {len(order)} sections of {len({n for n, _ in order})} runs in "
          f"{len(columns)} sign-off runs, every third met; table in {args.out}")


if __name__ == "__main__":
    main()
