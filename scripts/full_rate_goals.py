#!/usr/bin/env python3
"""Power goals at one symbol per cycle, over the full-rate window of the workload run.

The window runs from the 2,000th to the 10,000th LLR word that the workload run checks, whose
times the bench log of the same build gives ('[T ns] N LLR words checked'). It must be 8,000
core_clk cycles long within half a cycle, so that it holds one word per cycle, and the power
check over it (--window, the output folder of `signoff run --only power` with that window)
must have judged the same span. Two goals, each at most --goal mW:

- full_rate_power_mw: the power check's power_mw over the window;
- full_rate_access_mw: the same with the SRAM clock pins' energy counted from the accesses
  (--sram-json, written by scripts/sram_power.py over the same window).

It also prints the IR drop that the window run gives at that power (ir_drop_pct, ir_drop_mv).

A goal that fails stands open where tb/pending has a row of the project's own whose key is
CONFIG.GOAL (no colon); such a row under a goal that passes fails the check, since it must
be removed. Exit 1 on a failed goal, an unread file or line, or a stale row.
"""

import argparse
import json
import re
import sys

CHECKED = re.compile(r"^\[([0-9.]+) ns\] (\d+) LLR words checked")
GOALS = ("full_rate_power_mw", "full_rate_access_mw")


def fail(text):
    print(f"full-rate goals: FAIL, {text}")
    sys.exit(1)


def read_json(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")


def pending_rows(path, config):
    rows = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in lines:
        if not line.strip() or line.startswith("#"):
            continue
        key, _, reason = line.partition(" ")
        if key.startswith(config + ".") and ":" not in key:
            rows[key[len(config) + 1:]] = reason.strip()
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--config", required=True, help="configuration name, sdm or sdm_150")
    parser.add_argument("--log", required=True, help="bench log of the workload run of the same build")
    parser.add_argument("--window", required=True, help="output folder of the power check over the window")
    parser.add_argument("--sram-json", required=True)
    parser.add_argument("--period", type=float, required=True, help="core_clk period in ns")
    parser.add_argument("--goal", type=float, required=True, help="bound of both goals in mW")
    parser.add_argument("--pending", default="tb/pending")
    args = parser.parse_args()

    # the window from the workload log
    times = {}
    try:
        log = open(args.log).read().splitlines()
    except OSError as error:
        fail(f"cannot read {args.log}: {error}")
    for line in log:
        match = CHECKED.match(line)
        if match:
            times[int(match.group(2))] = float(match.group(1))
    if 2000 not in times or 10000 not in times:
        fail(f"no line for the 2,000th or the 10,000th LLR word in {args.log}")
    span = times[10000] - times[2000]
    cycles = span / args.period
    if abs(cycles - 8000) > 0.5:
        fail(f"the window from {times[2000]} to {times[10000]} ns is {cycles:.1f} cycles, not 8,000 at one word per cycle")
    print(f"full-rate goals: window {times[2000]} to {times[10000]} ns of {args.log}, {cycles:.1f} cycles for 8,000 words")

    # the power check judged that window
    report = read_json(f"{args.window}/report.json")
    figures = report.get("figures", {})

    def figure(name):
        if name not in figures:
            fail(f"no figure {name} in {args.window}/report.json")
        value = figures[name]
        return value["value"] if isinstance(value, dict) else value

    judged = figure("workload_ns")
    if abs(judged - span) > args.period / 2:
        fail(f"the power check judged {judged} ns, the window is {span:.3f} ns")
    values = {"full_rate_power_mw": figure("power_mw")}
    print(f"full-rate goals: IR drop at this power {figure('ir_drop_pct'):.3f}% ({figure('ir_drop_mv'):.3f} mV), "
          f"from the same window run")
    sram = read_json(args.sram_json)
    try:
        label = next(iter(sram["results"]))
        values["full_rate_access_mw"] = sram["corrected_nj"][label] / sram["results"][label]["ns"] * 1e3
        sram_ns = sram["results"][label]["ns"]
    except (KeyError, StopIteration, ZeroDivisionError) as error:
        fail(f"no corrected energy in {args.sram_json}: {error}")
    if abs(sram_ns - span) > args.period / 2:
        fail(f"{args.sram_json} covers {sram_ns} ns, the window is {span:.3f} ns")

    rows = pending_rows(args.pending, args.config)
    failed = False
    opened = []
    for goal in GOALS:
        value = values[goal]
        met = value <= args.goal
        row = rows.pop(goal, None)
        if met and row is not None:
            print(f"full-rate goals: FAIL {goal} {value:.2f} mW meets its goal of {args.goal} mW, but {args.pending} "
                  f"still has the row {args.config}.{goal}; remove it")
            failed = True
        elif met:
            print(f"full-rate goals: pass {goal} {value:.2f} mW, at most {args.goal} mW")
        elif row is not None:
            print(f"full-rate goals: OPEN {goal} {value:.2f} mW, over its goal of {args.goal} mW "
                  f"(row {args.config}.{goal} in {args.pending}: {row})")
            opened.append(goal)
        else:
            print(f"full-rate goals: FAIL {goal} {value:.2f} mW, over its goal of {args.goal} mW")
            failed = True
    for key in rows:
        print(f"full-rate goals: FAIL, {args.pending} has the row {args.config}.{key}, which names no goal")
        failed = True
    if failed:
        print("full-rate goals: FAIL")
        return 1
    if opened:
        print(f"full-rate goals: OPEN, {', '.join(opened)} over the goal and listed in {args.pending}")
    else:
        print("full-rate goals: PASS, both full-rate power goals met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
