#!/usr/bin/env python3
"""Check a hold buffer trim on the extraction of the trimmed database.

Every endpoint that lost a hold buffer must keep its hold slack at or above its margin
and its setup slack above 0 in every scene that checks it, and no other endpoint may fall
under those bounds where it was not under them before. Where several sessions time the
same endpoint, the worse slack counts. Fails on a missing or unparsed report, an empty
list of removals, or an endpoint of a removed buffer that the reports leave out. Exit
code 3, with --failed, asks for the removals behind the short endpoints to be put back.
"""

import argparse
import statistics
import sys

SCENES = ("slow", "fast", "shift_slow", "shift_fast")
COLUMNS = ("buffer cell area_um2 x y orient kept_side kept_net removed_net endpoints moved "
           "surplus_before_ns surplus_estimate_ns").split()
PUT_BACK = 3


def fail(text):
    print(f"hold-trim: FAIL, {text}")
    sys.exit(1)


def read_lines(path):
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if lines and lines[-1] == "":
        lines.pop()
    return [(number, line) for number, line in enumerate(lines, 1) if not line.startswith("#")]


def number(text, path, line_number, dash=False):
    if dash and text == "-":
        return None
    try:
        return float(text)
    except ValueError:
        fail(f"{path}:{line_number}: cannot parse '{text}' as a number")


def read_removed(path):
    lines = read_lines(path)
    if not lines or lines[0][1].split("\t") != COLUMNS:
        fail(f"{path}: no header line of the expected columns")
    rows = {}
    for line_number, line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != len(COLUMNS) or fields[6] not in ("input", "output") or fields[0] in rows:
            fail(f"{path}:{line_number}: cannot parse line: {line[:80]}")
        row = dict(zip(COLUMNS, fields))
        row["area_um2"] = number(row["area_um2"], path, line_number)
        row["endpoints"] = [] if row["endpoints"] == "-" else row["endpoints"].split(",")
        for key in ("surplus_before_ns", "surplus_estimate_ns"):
            row[key] = number(row[key], path, line_number, dash=True)
        rows[row["buffer"]] = row
    if not rows:
        fail(f"{path}: no hold buffer removed, nothing to check")
    return rows


def read_put_back(path, removed):
    lines = read_lines(path)
    if not lines or lines[0][1] != "buffer":
        fail(f"{path}: no header line")
    names = set()
    for line_number, line in lines[1:]:
        if line not in removed:
            fail(f"{path}:{line_number}: {line[:80]} is no removed buffer")
        names.add(line)
    return names


def read_report(paths):
    """Merge the reports of several sessions, keeping the worse slack of each."""
    worst = {}
    ends = {}
    sram = {}
    for path in paths:
        seen = set()
        for line_number, line in read_lines(path):
            fields = line.split("\t")
            if fields[0] == "worst" and len(fields) == 4 and fields[1] in SCENES and fields[1] not in seen:
                seen.add(fields[1])
                figures = (number(fields[2], path, line_number), number(fields[3], path, line_number))
                worst[fields[1]] = tuple(map(worse, worst.get(fields[1], (None, None)), figures))
            elif (fields[0] == "end" and len(fields) == 6 and fields[2] in SCENES and fields[5] in ("0", "1")
                  and (fields[1], fields[2]) not in seen and sram.get(fields[1], fields[5] == "1") == (fields[5] == "1")):
                seen.add((fields[1], fields[2]))
                figures = (number(fields[3], path, line_number, dash=True), number(fields[4], path, line_number, dash=True))
                ends[fields[1], fields[2]] = tuple(map(worse, ends.get((fields[1], fields[2]), (None, None)), figures))
                sram[fields[1]] = fields[5] == "1"
            else:
                fail(f"{path}:{line_number}: cannot parse line: {line[:80]}")
    for scene in SCENES:
        if scene not in worst:
            fail(f"{', '.join(paths)}: no worst slack for the {scene} scene")
    return worst, ends, sram


def worse(first, second):
    if first is None:
        return second
    if second is None:
        return first
    return min(first, second)


def by_mode(worst, scenes, side):
    return "/".join(f"{worst[scene][side]:.3f}" for scene in scenes)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--removed", required=True, help="list of removed hold buffers")
    parser.add_argument("--put-back", required=True, help="list of the removed buffers that were put back")
    parser.add_argument("--before", required=True, nargs="+", help="timing reports of the database before the trim")
    parser.add_argument("--after", required=True, nargs="+", help="timing reports of the trimmed database")
    parser.add_argument("--estimate", nargs="+", help="timing report of the trim session's estimate, for comparison")
    parser.add_argument("--hold-margin", type=float, required=True)
    parser.add_argument("--sram-hold-margin", type=float, required=True)
    parser.add_argument("--failed", help="file for the failing endpoints, which may then be put back")
    args = parser.parse_args()

    removed = read_removed(args.removed)
    put_back = read_put_back(args.put_back, removed)
    before_worst, before_ends, _ = read_report(args.before)
    after_worst, after_ends, sram = read_report(args.after)

    # Endpoints that lost a buffer
    own = {}
    for name, row in removed.items():
        if name not in put_back:
            for end in row["endpoints"]:
                own.setdefault(end, []).append(name)
    failing = {}
    for end in sorted(own):
        if end not in sram:
            fail(f"no timing of {end}, an endpoint of {own[end][0]}, in {', '.join(args.after)}")
        margin = args.sram_hold_margin if sram[end] else args.hold_margin
        checked = False
        for scene in SCENES:
            if (end, scene) not in after_ends:
                fail(f"no timing of {end}, an endpoint of {own[end][0]}, for the {scene} scene")
            hold, setup = after_ends[end, scene]
            if hold is not None:
                checked = True
                if hold < margin:
                    failing[end] = f"hold {hold:.5f} ns under {margin:.2f} ns at {scene}"
            if setup is not None and setup <= 0.0:
                failing[end] = f"setup {setup:.5f} ns at {scene}"
        if not checked:
            fail(f"{end}, an endpoint of {own[end][0]}, has no hold check in any scene")

    # Other endpoints
    # One under its margin or under zero setup must have been so before, and no worse.
    for (end, scene), (hold, setup) in sorted(after_ends.items()):
        if end in own:
            continue
        margin = args.sram_hold_margin if sram[end] else args.hold_margin
        before_hold, before_setup = before_ends.get((end, scene), (None, None))
        if hold is not None and hold < margin and (before_hold is None or hold < before_hold):
            failing[end] = f"hold {hold:.5f} ns under {margin:.2f} ns at {scene}, not behind a removed buffer"
        if setup is not None and setup <= 0.0 and (before_setup is None or setup < before_setup):
            failing[end] = f"setup {setup:.5f} ns at {scene}, not behind a removed buffer"

    kept = [row for name, row in removed.items() if name not in put_back]
    area = sum(row["area_um2"] for row in kept)
    print(f"hold-trim: {len(own)} endpoints of {len(kept)} removed buffers checked, "
          f"{len(sram)} endpoints timed in all")
    for scene in SCENES:
        print(f"hold-trim: {scene} worst setup {before_worst[scene][0]:.4f} -> {after_worst[scene][0]:.4f} ns, "
              f"hold {before_worst[scene][1]:.4f} -> {after_worst[scene][1]:.4f} ns")

    # Compare the trim session's estimate
    if args.estimate:
        _, estimate_ends, _ = read_report(args.estimate)
        errors = []
        for end in own:
            for scene in SCENES:
                hold = after_ends[end, scene][0]
                estimate = estimate_ends.get((end, scene), (None, None))[0]
                if hold is not None and estimate is not None:
                    errors.append(hold - estimate)
        if errors:
            print(f"hold-trim: hold slack on the extraction less the trim's estimate, at the endpoints of removed buffers: "
                  f"mean {statistics.mean(errors):+.4f} ns, from {min(errors):+.4f} to {max(errors):+.4f} ns "
                  f"over {len(errors)} scene endpoints")

    if failing:
        for end, reason in sorted(failing.items()):
            print(f"hold-trim: {end}: {reason}")
        if args.failed:
            with open(args.failed, "w") as handle:
                handle.write(f"# Written by scripts/hold_trim_check.py from {', '.join(args.after)}\nendpoint\n")
                handle.write("".join(f"{end}\n" for end in sorted(failing)))
            print(f"hold-trim: {len(failing)} endpoints short, written to {args.failed} to put their buffers back")
            sys.exit(PUT_BACK)
        fail(f"{len(failing)} endpoints short")

    print(f"hold-trim: {len(kept)} hold buffers removed ({area:.1f} um2), {len(put_back)} put back, "
          f"worst hold func/shift fast {by_mode(after_worst, ('fast', 'shift_fast'), 1)} "
          f"slow {by_mode(after_worst, ('slow', 'shift_slow'), 1)} ns "
          f"(before {by_mode(before_worst, ('fast', 'shift_fast'), 1)} {by_mode(before_worst, ('slow', 'shift_slow'), 1)}), "
          f"worst setup func/shift slow {by_mode(after_worst, ('slow', 'shift_slow'), 0)} "
          f"fast {by_mode(after_worst, ('fast', 'shift_fast'), 0)} ns "
          f"(before {by_mode(before_worst, ('slow', 'shift_slow'), 0)} {by_mode(before_worst, ('fast', 'shift_fast'), 0)})")


if __name__ == "__main__":
    main()
