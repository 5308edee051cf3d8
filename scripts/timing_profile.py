"""Setup timing profile of one layout stage, from scripts/timing_profile.tcl's reports.

Usage: timing_profile.py FOLDER STAGE [OUTPUT]

Reads FOLDER/summary.txt (each endpoint's worst path) and FOLDER/paths.txt (the worst
paths in full, clock trees expanded) and writes, to OUTPUT or standard output:
- WNS, TNS and the number of failing endpoints;
- the endpoints as a histogram by slack;
- the failing paths grouped by the units of their start and end;
- the worst paths, each split into clock, cells and wires.

A path's clock part is its launch latency less its capture latency, less the clock
reconvergence pessimism credit. The derates are 5% on cells and nets (constraints/func.sdc),
so the launch tree's own delay is latency / 1.05 and the capture tree's latency / 0.95; the
difference to the derated figures, less the credit on the common part, is the on-chip
variation that falls on the trees' uncommon part. Exits 1 on any line it cannot read.
"""
import re
import sys
from collections import Counter, defaultdict

LATE, EARLY = 1.05, 0.95
BINS = [-1.0, -0.5, -0.3, -0.2, -0.1, 0.0, 0.1, 0.2, 0.3, 0.5, 1.0]
SUMMARY = re.compile(r"^(\S+)(?: \([^)]*\))?\s+(\S+)(?: \([^)]*\))?\s+(-?\d+\.\d+)$")
POINT = re.compile(r"^\s*(-?\d+\.\d+)?\s+(-?\d+\.\d+)\s+([v^])?\s*(\S+) \(([^)]*)\)$")
NOTE = re.compile(r"^\s*(-?\d+\.\d+)?\s+(-?\d+\.\d+)\s+(?:[v^] )?(.+)$")


def unit(name):
    """Unit of an instance or port name: its top-level module instance, the lane for the
    lane array, "top" for the top level's own registers and "port" for a port."""
    if "$" not in name and "." not in name and "/" not in name:
        return "port"
    parts = name.split("/")[0].split(".")
    if parts[0].startswith("u_"):
        return parts[0]
    if parts[0].startswith("g_") and len(parts) > 1 and parts[1].startswith("u_"):
        return parts[1]
    return "top"


def fail(text):
    print(f"profile: FAIL, {text}")
    sys.exit(1)


def read_summary(path):
    endpoints = []
    with open(path) as handle:
        for line in handle:
            line = line.rstrip()
            # the timer's own notes can land in the report between its lines
            if not line or line.startswith(("Startpoint", "----", "max_delay", "[INFO", "[WARNING")):
                continue
            match = SUMMARY.match(line)
            if not match:
                fail(f"unread summary line in {path}: {line!r}")
            start, end, slack = match.groups()
            endpoints.append((start, end, float(slack)))
    if not endpoints:
        fail(f"no endpoint in {path}")
    return endpoints


def read_paths(path):
    """Split the full report into paths and each into its parts."""
    text = open(path).read()
    blocks = [b for b in re.split(r"\n(?=Startpoint: )", text) if b.startswith("Startpoint: ")]
    if not blocks:
        fail(f"no path in {path}")
    paths = []
    for block in blocks:
        start = re.search(r"^Startpoint: (\S+)", block, re.M).group(1)
        end = re.search(r"^Endpoint: (\S+)", block, re.M).group(1)
        group = re.search(r"^Path Group: (.+)$", block, re.M).group(1)
        slack_match = re.search(r"^\s*(-?\d+\.\d+)\s+slack", block, re.M)
        if not slack_match:
            fail(f"no slack for {end}")
        body = block.split("Description\n", 1)[1]
        body = body.split("\n-----", 1)[0]
        lines = [l for l in body.split("\n") if l.strip() and not set(l.strip()) <= {"-"}]
        # Launch: from the first clock edge to the data arrival; capture: after it
        arrival_at = next(i for i, l in enumerate(lines) if "data arrival time" in l)
        launch, capture = lines[:arrival_at], lines[arrival_at + 1:]
        parts = dict(start=start, end=end, group=group, slack=float(slack_match.group(1)),
                     launch_latency=0.0, capture_latency=0.0, crpr=0.0, uncertainty=0.0,
                     setup=0.0, cells=0.0, wires=0.0, external=0.0, stages=0, edge=0.0,
                     capture_edge=0.0)
        # The clock part ends at the first register clock pin or at the input port's delay
        in_clock, previous = True, None
        for line in launch:
            point = POINT.match(line)
            if point:
                incr, time, _, pin, cell = point.groups()
                incr = float(incr) if incr else 0.0
                inst = pin.rsplit("/", 1)[0] if "/" in pin else None
                if in_clock:
                    parts["launch_latency"] += incr
                    if cell not in ("in", "out") and pin.rsplit("/", 1)[-1].endswith(("CLK", "GATE_N")) \
                            and not cell.startswith(("sg13g2_buf", "sg13g2_inv", "sg13g2_slgcp")):
                        in_clock = False
                        previous = inst
                    elif cell == "in" and pin != "core_clk" and pin != "cfg_clk":
                        in_clock = False
                        parts["launch_latency"] -= incr
                        parts["wires"] += incr
                        previous = None
                    continue
                if inst is not None and inst == previous:
                    parts["cells"] += incr
                    parts["stages"] += 1
                else:
                    parts["wires"] += incr
                previous = inst
                continue
            note = NOTE.match(line)
            if not note:
                fail(f"unread path line for {end}: {line!r}")
            incr, time, what = note.groups()
            incr = float(incr) if incr else 0.0
            if what.startswith("clock ") and "edge" in what:
                parts["edge"] = incr
            elif what == "clock source latency":
                parts["launch_latency"] += incr
            elif what == "input external delay":
                in_clock = False
                parts["external"] += incr
            elif what in ("clock network delay (propagated)", "clock network delay (ideal)"):
                parts["launch_latency"] += incr
            else:
                fail(f"unread launch note for {end}: {line!r}")
        for line in capture:
            point = POINT.match(line)
            if point:
                parts["capture_latency"] += float(point.group(1) or 0.0)
                continue
            note = NOTE.match(line)
            if not note:
                fail(f"unread path line for {end}: {line!r}")
            incr, time, what = note.groups()
            incr = float(incr) if incr else 0.0
            if what.startswith("clock ") and "edge" in what:
                parts["capture_edge"] = incr
            elif what in ("clock source latency", "clock network delay (propagated)", "clock network delay (ideal)"):
                parts["capture_latency"] += incr
            elif what == "clock uncertainty":
                parts["uncertainty"] += incr
            elif what == "clock reconvergence pessimism":
                parts["crpr"] += incr
            elif what.startswith("library setup time") or what.startswith("library recovery time"):
                parts["setup"] += incr
            elif what in ("time borrowed from endpoint", "time given to startpoint"):
                parts["external"] += -incr
            elif what == "output external delay":
                parts["external"] += -incr
            elif what in ("data required time",) or what.startswith("max_delay") or what.startswith("path delay"):
                continue
            else:
                fail(f"unread capture note for {end}: {line!r}")
        late, early = parts["launch_latency"], parts["capture_latency"]
        ocv = (late - late / LATE) + (early / EARLY - early)
        parts["clock"] = late - early - parts["crpr"]
        parts["ocv_uncommon"] = ocv - parts["crpr"]
        paths.append(parts)
    return paths


def main():
    if len(sys.argv) not in (3, 4):
        fail("usage: timing_profile.py FOLDER STAGE [OUTPUT]")
    folder, stage = sys.argv[1], sys.argv[2]
    out = open(sys.argv[3], "w") if len(sys.argv) == 4 else sys.stdout
    endpoints = read_summary(f"{folder}/summary.txt")
    paths = read_paths(f"{folder}/paths.txt")

    failing = [e for e in endpoints if e[2] < 0]
    wns = min(e[2] for e in endpoints)
    tns = sum(e[2] for e in failing)
    print(f"profile: {stage}: {len(endpoints)} endpoints, WNS {wns:+.3f} ns, TNS {tns:.3f} ns, "
          f"{len(failing)} failing", file=out)

    counts = Counter()
    for _, _, slack in endpoints:
        label = None
        for low, high in zip([-1e9] + BINS, BINS + [1e9]):
            if low <= slack < high:
                label = (low, high)
                break
        counts[label] += 1
    print("\nEndpoints by setup slack (ns)", file=out)
    for low, high in zip([-1e9] + BINS, BINS + [1e9]):
        name = (f"< {high:+.1f}" if low < -1e8 else f">= {low:+.1f}" if high > 1e8
                else f"{low:+.1f} to {high:+.1f}")
        print(f"  {name:>16}  {counts[(low, high)]:6d}", file=out)

    groups = defaultdict(lambda: [0, 0.0, 0.0])
    for start, end, slack in failing:
        key = (unit(start), unit(end))
        groups[key][0] += 1
        groups[key][1] = min(groups[key][1], slack)
        groups[key][2] += slack
    print("\nFailing endpoints by start and end unit", file=out)
    print(f"  {'start':<16} {'end':<16} {'count':>6} {'worst':>8} {'tns':>9}", file=out)
    for (start, end), (count, worst, total) in sorted(groups.items(), key=lambda kv: kv[1][2]):
        print(f"  {start:<16} {end:<16} {count:6d} {worst:8.3f} {total:9.3f}", file=out)
    if not groups:
        print("  none", file=out)

    paths.sort(key=lambda p: p["slack"])
    print(f"\nWorst {min(20, len(paths))} paths (ns): the clock part is launch less capture latency less"
          " the pessimism credit; OCV is the derates' share on the trees' uncommon part", file=out)
    print(f"  {'slack':>7} {'clock':>6} {'OCV':>6} {'launch':>6} {'capture':>7} {'cells':>6} {'stages':>6}"
          f" {'wires':>6} {'setup':>6}  start -> end", file=out)
    for p in paths[:20]:
        print(f"  {p['slack']:7.3f} {p['clock']:6.3f} {p['ocv_uncommon']:6.3f} {p['launch_latency']:6.3f}"
              f" {p['capture_latency']:7.3f} {p['cells']:6.3f} {p['stages']:6d} {p['wires']:6.3f}"
              f" {p['setup']:6.3f}  {p['start']} -> {p['end']}", file=out)


if __name__ == "__main__":
    main()
