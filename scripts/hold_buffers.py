#!/usr/bin/env python3
"""Hold buffers of two layouts by the paths they fix, and an estimate of their removal.

Reads the lists of scripts/hold_buffers.tcl (one for each layout, corner and mode), the
clock arrivals of the sinks, the hold buffers of each stage database and the stage logs.
Fails on a missing or unparsed list, a list without buffers, or lists of one layout that
name different buffers.
"""

import argparse
import collections
import os
import re
import statistics
import sys

CORNERS = ("slow", "fast")
MODES = ("func", "shift")
COLUMNS = ("buffer cell area_um2 x_um y_um loads endpoints startpoints worst_endpoint worst_startpoint "
           "hold_slack_ns share_ns hold_slack_without_ns setup_slack_ns launch_pin launch_clock_ns capture_pin "
           "capture_clock_ns data_delay_ns hold_delay_ns path_buffers").split()
NUMBERS = ("area_um2", "x_um", "y_um")
OPTIONAL_NUMBERS = ("hold_slack_ns", "share_ns", "hold_slack_without_ns", "setup_slack_ns", "launch_clock_ns",
                    "capture_clock_ns", "data_delay_ns", "hold_delay_ns")
SRAMS = ("u_sym_sram", "u_llr_high_sram", "u_llr_low_sram", "u_point_sram", "u_hits_sram")
STAGE_NAMES = {"3_place": "placement", "4_cts": "clock tree", "5_route": "global routes",
               "eco_1": "ECO round 1", "eco_2": "ECO round 2"}
INSERTED = re.compile(r"Inserted (\d+) hold buffers")
REHUNG = re.compile(r"^eco: (\S+) (moves to|takes a delay|leaves its port delay)")


def fail(text):
    sys.exit(f"hold-buffers: FAIL, {text}")


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def read_list(path):
    buffers = {}
    header = False
    for number, line in enumerate(read_lines(path), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split("\t")
        if fields[0] == "buffer":
            if fields != COLUMNS:
                fail(f"{path}:{number}: unknown columns")
            header = True
            continue
        if not header or len(fields) != len(COLUMNS):
            fail(f"{path}:{number}: cannot parse line: {line[:80]}")
        row = dict(zip(COLUMNS, fields))
        try:
            for key in NUMBERS:
                row[key] = float(row[key])
            for key in OPTIONAL_NUMBERS:
                row[key] = None if row[key] in ("none", "-") else float(row[key])
        except ValueError:
            fail(f"{path}:{number}: cannot parse line: {line[:80]}")
        if not re.fullmatch(r"hold\d+", row["buffer"]):
            fail(f"{path}:{number}: {row['buffer']} is no hold buffer")
        for key in ("loads", "endpoints", "startpoints", "path_buffers"):
            row[key] = [] if row[key] in ("-", "") else row[key].split(",")
        buffers[row["buffer"]] = row
    if not buffers:
        fail(f"{path}: no hold buffers listed")
    return buffers


def read_sinks(path):
    sinks = {}
    for number, line in enumerate(read_lines(path), 1):
        if line.startswith("#") or line.startswith("pin\t") or not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 4:
            fail(f"{path}:{number}: cannot parse line: {line[:80]}")
        try:
            sinks[fields[0]] = (float(fields[1]), float(fields[2]), "" if fields[3] == "-" else fields[3])
        except ValueError:
            fail(f"{path}:{number}: cannot parse line: {line[:80]}")
    if not sinks:
        fail(f"{path}: no clock sinks listed")
    return sinks


def read_ends(path):
    ends = []
    for number, line in enumerate(read_lines(path), 1):
        if line.startswith("#") or line.startswith("endpoint\t") or not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 7:
            fail(f"{path}:{number}: cannot parse line: {line[:80]}")
        try:
            ends.append({"worst_endpoint": fields[0], "worst_startpoint": fields[1], "slack": float(fields[2]),
                         "launch": float(fields[4]), "capture": float(fields[6])})
        except ValueError:
            fail(f"{path}:{number}: cannot parse line: {line[:80]}")
    if not ends:
        fail(f"{path}: no endpoints listed")
    return ends


def read_names(path):
    names = [line for line in read_lines(path) if line and not line.startswith("#")]
    for name in names:
        if not re.fullmatch(r"hold\d+", name):
            fail(f"{path}: cannot parse line: {name[:80]}")
    return set(names)


def unit_of(pin):
    if "/" not in pin:
        return "ports"
    name = pin.rsplit("/", 1)[0]
    if name.startswith("spare_"):
        return "spare cells"
    if name.startswith("u_"):
        return name.split(".", 1)[0]
    return "top level"


def is_sram_pin(pin):
    return any(pin.startswith(f"{sram}.u_macro/") for sram in SRAMS)


def kind_of(row, func_timed):
    start, end = row["worst_startpoint"], row["worst_endpoint"]
    if not func_timed:
        return "crossing, shift mode only"
    if end.endswith("/SCD"):
        return "scan path SI"
    if is_sram_pin(end):
        return "port to SRAM pin" if "/" not in start else "register to SRAM pin"
    if is_sram_pin(start):
        return "SRAM output to register"
    if "/" not in start:
        return "port to register"
    if "/" not in end:
        return "register to port"
    if unit_of(start) == unit_of(end):
        return "register to register, one unit"
    return "register to register, two units"


class Layout:
    def __init__(self, label, folder, lists, side, stages):
        self.label = label
        self.folder = folder
        self.runs = {}
        for corner in CORNERS:
            for mode in MODES:
                self.runs[corner, mode] = read_list(f"{lists}/{side}_{corner}_{mode}.tsv")
        names = set(self.runs["fast", "func"])
        for key, run in self.runs.items():
            if set(run) != names:
                fail(f"{lists}/{side}_{key[0]}_{key[1]}.tsv names other buffers than {side}_fast_func.tsv")
        self.sinks = read_sinks(f"{lists}/{side}_sinks_fast_func.tsv")

        # Endpoints at the first ECO round's input, the worst of both modes
        self.round1 = {}
        func_ends = set()
        for mode in MODES:
            for end in read_ends(f"{lists}/{side}_round1_fast_{mode}.tsv"):
                pin = end["worst_endpoint"]
                if mode == "func":
                    func_ends.add(pin)
                if pin not in self.round1 or end["slack"] < self.round1[pin]["slack"]:
                    self.round1[pin] = end
        for pin, end in self.round1.items():
            end["group"] = (unit_of(pin), kind_of(end, pin in func_ends))

        # Stage that put each buffer in
        self.stage = {}
        self.stage_counts = collections.Counter()
        self.log_counts = {}
        earlier = set()
        for stage in stages:
            present = read_names(f"{lists}/{side}_stage_{stage}.txt")
            for name in present - earlier:
                self.stage_counts[stage] += 1
                if name in names:
                    self.stage[name] = stage
            earlier |= present
            log = f"{folder}/{stage}.log"
            self.log_counts[stage] = sum(int(count) for count in INSERTED.findall("\n".join(read_lines(log))))
        self.removed = len(earlier - names)
        for name in names - set(self.stage):
            self.stage[name] = "final"

        # Sinks that the ECO's first round re-hung
        gates = collections.defaultdict(list)
        for pin, (_, _, gate) in self.sinks.items():
            if gate:
                gates[gate].append(pin)
        self.rehung = set()
        for line in read_lines(f"{folder}/eco_1.log"):
            match = REHUNG.match(line)
            if match:
                pin = match.group(1).replace("\\", "")
                instance = pin.rsplit("/", 1)[0]
                self.rehung.add(pin)
                self.rehung.update(gates.get(instance, []))

        # Worst path of each buffer over both corners and modes
        self.buffers = {}
        for name in names:
            timed = {key: run[name] for key, run in self.runs.items() if run[name]["hold_slack_ns"] is not None}
            base = self.runs["fast", "func"][name]
            if timed:
                worst_key = min(timed, key=lambda key: timed[key]["hold_slack_ns"])
                worst = timed[worst_key]
            else:
                worst_key, worst = None, base
            func_timed = any(key[1] == "func" for key in timed)
            related = set()
            for row in timed.values():
                related.update(row["path_buffers"])
            self.buffers[name] = {
                "cell": base["cell"], "area": base["area_um2"], "stage": self.stage[name], "timed": timed,
                "worst": worst, "worst_key": worst_key, "related": related & names,
                "unit": unit_of(worst["worst_endpoint"]) if timed else "untimed",
                "kind": kind_of(worst, func_timed) if timed else "no timed hold path",
                "without": min((row["hold_slack_without_ns"] for row in timed.values()), default=None),
                "setup": self.runs["slow", "func"][name]["setup_slack_ns"],
            }
        for name, buffer in self.buffers.items():
            for other in buffer["related"]:
                self.buffers[other]["related"].add(name)

    def group(self, name):
        buffer = self.buffers[name]
        return buffer["unit"], buffer["kind"]


def table(title, header, rows, note=""):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "", rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(v).ljust(w) for v, w in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    if note:
        lines += ["", note]
    return "\n".join(lines) + "\n"


def mean(values):
    values = [value for value in values if value is not None]
    return f"{statistics.fmean(values):.3f}" if values else "-"


def stage_table(layouts, stages):
    rows = []
    for stage in stages + ["final"]:
        row = [STAGE_NAMES.get(stage, "after the ECO")]
        for layout in layouts:
            kept = sum(1 for buffer in layout.buffers.values() if buffer["stage"] == stage)
            row += [layout.log_counts.get(stage, "-"), layout.stage_counts.get(stage, 0) if stage != "final" else "-", kept]
        row.append(f"{sum(1 for b in layouts[1].buffers.values() if b['stage'] == stage) - sum(1 for b in layouts[0].buffers.values() if b['stage'] == stage):+d}")
        rows.append(row)
    total = ["total"]
    for layout in layouts:
        total += [sum(layout.log_counts.values()), sum(layout.stage_counts.values()), len(layout.buffers)]
    total.append(f"{len(layouts[1].buffers) - len(layouts[0].buffers):+d}")
    rows.append(total)
    header = ["stage"]
    for layout in layouts:
        header += [f"{layout.label}: log", "database", "in final"]
    header.append("change in final")
    note = ("The log column sums the repair's counts of inserted hold buffers in the stage log, the database "
            "column counts the hold buffers that first appear in the stage's database, and the last counts "
            f"those of them left in the final layout ({layouts[0].label}: {layouts[0].removed} removed later, "
            f"{layouts[1].label}: {layouts[1].removed}).")
    return table("Hold buffers by the stage that inserted them", header, rows, note)


def group_table(layouts):
    counts = [collections.Counter() for _ in layouts]
    areas = [collections.Counter() for _ in layouts]
    for index, layout in enumerate(layouts):
        for name, buffer in layout.buffers.items():
            key = layout.group(name)
            counts[index][key] += 1
            areas[index][key] += buffer["area"]
    keys = sorted(set(counts[0]) | set(counts[1]),
                  key=lambda key: (-(areas[1][key] - areas[0][key]), key))
    rows = []
    for key in keys:
        rows.append([key[0], key[1], counts[0][key], f"{areas[0][key]:.0f}", counts[1][key], f"{areas[1][key]:.0f}",
                     f"{counts[1][key] - counts[0][key]:+d}", f"{areas[1][key] - areas[0][key]:+.0f}"])
    rows.append(["total", "", sum(counts[0].values()), f"{sum(areas[0].values()):.0f}", sum(counts[1].values()),
                 f"{sum(areas[1].values()):.0f}", f"{sum(counts[1].values()) - sum(counts[0].values()):+d}",
                 f"{sum(areas[1].values()) - sum(areas[0].values()):+.0f}"])
    header = ["endpoint unit", "kind", f"{layouts[0].label}", "um2", f"{layouts[1].label}", "um2", "change", "um2"]
    note = ("Each buffer counts once, in the group of the worst hold path through it over both corners and "
            "both modes. A scan path SI ends on a scan data pin (SCD); a crossing, shift mode only, has no "
            "hold check in the functional mode, where the register port crossings are false paths for hold.")
    return table("Hold buffers by the endpoint's unit and the kind of path", header, rows, note), keys, counts


def cause_table(layouts, keys, counts):
    base, new = layouts
    grown = [key for key in keys if counts[1][key] - counts[0][key] >= 10]
    rows = []
    for key in grown:
        for layout in layouts:
            names = [name for name in layout.buffers if layout.group(name) == key]
            paths = {}
            for name in names:
                row = layout.runs["fast", "func"][name] if layout.runs["fast", "func"][name]["hold_slack_ns"] is not None \
                    else layout.runs["fast", "shift"][name]
                if row["hold_slack_ns"] is not None:
                    paths[row["launch_pin"], row["capture_pin"]] = row
            other = base if layout is new else new
            launch_here, capture_here, launch_there, capture_there = [], [], [], []
            for (launch, capture), row in paths.items():
                if launch in layout.sinks and capture in layout.sinks and launch in other.sinks and capture in other.sinks:
                    launch_here.append(layout.sinks[launch][0])
                    capture_here.append(layout.sinks[capture][1])
                    launch_there.append(other.sinks[launch][0])
                    capture_there.append(other.sinks[capture][1])
            skew_here = [c - l for l, c in zip(launch_here, capture_here)]
            skew_there = [c - l for l, c in zip(launch_there, capture_there)]
            logic = [row["data_delay_ns"] - row["hold_delay_ns"] for row in paths.values()
                     if row["data_delay_ns"] is not None and row["hold_delay_ns"] is not None]
            rehung = sum(1 for (launch, capture) in paths if launch in layout.rehung or capture in layout.rehung)
            stages = collections.Counter(layout.buffers[name]["stage"] for name in names)
            rows.append([f"{key[0]}, {key[1]}" if layout is base else "", layout.label, len(names), len(paths),
                         mean(launch_here), mean(capture_here), mean(skew_here), mean(launch_there),
                         mean(capture_there), mean(skew_there), mean(logic), rehung,
                         " ".join(f"{STAGE_NAMES.get(s, s).replace(' ', '_')}:{stages[s]}" for s in STAGE_NAMES if stages[s])])
    header = ["group (grown by 10 or more)", "layout", "buffers", "paths", "launch", "capture", "skew",
              "launch other", "capture other", "skew other", "logic", "re-hung", "buffers by stage"]
    note = ("Fast corner, worst hold path of each buffer (functional mode where it has one). Launch is the early "
            "clock arrival at the launching clock pin, capture the late one at the capturing clock pin, skew "
            "their difference (ns); the columns marked other give the same pins' arrivals in the other layout. "
            "Logic is the data path delay from the launching clock pin less the hold buffers on it. Re-hung "
            "counts the paths whose launch or capture register, or its clock gate, the ECO's first round "
            "moved to another leaf or gave a delay buffer.")
    return table("Clock arrivals of the paths of the groups that grew", header, rows, note)


def round1_table(layouts, keys, counts):
    grown = [key for key in keys if counts[1][key] - counts[0][key] >= 10]
    tallies = []
    for layout in layouts:
        tally = collections.defaultdict(lambda: [0, 0, []])
        for pin, end in layout.round1.items():
            margin = 0.1 if is_sram_pin(pin) else 0.05
            if end["slack"] < margin + 0.05:
                entry = tally[end["group"]]
                entry[0 if end["slack"] < margin else 1] += 1
                entry[2].append(end["capture"] - end["launch"])
        tallies.append(tally)
    rows = []
    for key in grown + ["total"]:
        row = [key[0] if key != "total" else "total", key[1] if key != "total" else ""]
        for tally in tallies:
            entries = list(tally.values()) if key == "total" else [tally[key]]
            row += [sum(e[0] for e in entries), sum(e[1] for e in entries),
                    mean([skew for e in entries for skew in e[2]])]
        rows.append(row)
    header = ["endpoint unit", "kind"]
    for layout in layouts:
        header += [f"{layout.label}: miss", "narrow", "skew"]
    note = ("Endpoints of the routed database timed on the first ECO round's own extraction at the fast corner, "
            "the worst of both modes: miss is under the flow's hold margin (0.05 ns, 0.10 ns at SRAM pins), "
            "narrow within 0.05 ns above it; skew is the mean capture less launch clock arrival of both (ns).")
    return table("Endpoints that the first ECO round found short of hold or narrow", header, rows, note)


def floor_of(buffer, margins):
    if not margins:
        return 0.0
    return 0.1 if is_sram_pin(buffer["worst"]["worst_endpoint"]) else 0.05


def removal(layout, margins=False):
    """Greedy choice of buffers whose removal keeps every hold path at or above its floor.

    A buffer's removal takes its share from the worst hold path through it and from the
    worst path through every hold buffer on the same paths, at each corner and mode.
    """
    order = sorted((name for name, buffer in layout.buffers.items() if buffer["without"] is not None
                    and buffer["without"] >= floor_of(buffer, margins)),
                   key=lambda name: (-layout.buffers[name]["without"], name))
    taken = {}
    removed = set()
    for name in order:
        buffer = layout.buffers[name]
        affected = {name} | buffer["related"]
        ok = True
        for other in affected:
            floor = floor_of(layout.buffers[other], margins)
            for key, row in layout.buffers[other]["timed"].items():
                share = buffer["timed"].get(key, {}).get("share_ns") or 0.0
                if row["hold_slack_ns"] - taken.get((other, key), 0.0) - share < floor:
                    ok = False
                    break
            if not ok:
                break
        if not ok:
            continue
        removed.add(name)
        for other in affected:
            for key in layout.buffers[other]["timed"]:
                share = buffer["timed"].get(key, {}).get("share_ns") or 0.0
                taken[other, key] = taken.get((other, key), 0.0) + share
    return removed


def removal_table(layouts):
    rows = []
    notes = []
    for layout in layouts:
        buffers = layout.buffers
        alone = {name for name, b in buffers.items() if b["without"] is not None and b["without"] >= 0.0}
        margin = {name for name, b in buffers.items() if b["without"] is not None and
                  b["without"] >= floor_of(b, True)}
        untimed = [name for name, b in buffers.items() if not b["timed"]]
        setups = [b["setup"] for b in buffers.values() if b["setup"] is not None]
        for label, chosen in (("every hold buffer", set(buffers)),
                              ("removable alone, hold >= 0 ns", alone),
                              ("removable alone, hold >= the flow's margin", margin),
                              ("removable together, hold >= 0 ns", removal(layout)),
                              ("removable together, hold >= the flow's margin", removal(layout, True))):
            rows.append([layout.label, label, len(chosen), f"{sum(buffers[n]['area'] for n in chosen):.0f}",
                         " ".join(f"{STAGE_NAMES.get(s, s).replace(' ', '_')}:{c}" for s, c in
                                  sorted(collections.Counter(buffers[n]["stage"] for n in chosen).items(),
                                         key=lambda item: list(STAGE_NAMES).index(item[0]) if item[0] in STAGE_NAMES else 9))])
        notes.append(f"{layout.label}: {len(untimed)} buffers without a timed hold path; worst setup slack through "
                     f"a hold buffer {min(setups):+.3f} ns at the slow corner (functional mode), "
                     f"{sum(1 for s in setups if s < 1.0)} buffers on paths under 1 ns of setup slack.")
    header = ["layout", "buffers", "count", "um2", "by stage"]
    note = ("Hold slack without a buffer is the worst hold slack through it less its own delay and the wire "
            "behind it, at both corners and in both modes, with the constraints' 50 ps hold uncertainty. "
            "The flow's margin is 0.05 ns, 0.10 ns at SRAM pins. Buffers removed together take each one's "
            "delay from every hold path that they share. " + " ".join(notes))
    return table("Estimate of the buffers that could go", header, rows, note)


def group_removal_table(layout, together):
    counts = collections.Counter()
    removable = collections.Counter()
    area = collections.Counter()
    for name, buffer in layout.buffers.items():
        key = layout.group(name)
        counts[key] += 1
        if name in together:
            removable[key] += 1
            area[key] += buffer["area"]
    rows = [[key[0], key[1], counts[key], removable[key], f"{area[key]:.0f}"]
            for key in sorted(counts, key=lambda key: (-area[key], key)) if removable[key]]
    return table(f"{layout.label}: buffers removable together by group", ["endpoint unit", "kind", "buffers",
                 "removable", "um2"], rows)


def read_trim(folder):
    """Buffers that the hold trim stage took out and put back, or None where it did not run."""
    removed_path = f"{folder}/hold_trim_removed.tsv"
    if not os.path.exists(f"{folder}/hold_trim.odb"):
        return None
    removed = {}
    lines = [line for line in read_lines(removed_path) if not line.startswith("#")]
    if not lines or lines[0].split("\t")[:3] != ["buffer", "cell", "area_um2"]:
        fail(f"{removed_path} has no header line")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            removed[fields[0]] = float(fields[2])
        except (IndexError, ValueError):
            fail(f"{removed_path}:{number}: cannot parse '{line}'")
    put_back = {line.strip() for line in read_lines(f"{folder}/hold_trim_put_back.txt")
                if line.strip() and not line.startswith("#") and line.strip() != "buffer"}
    if put_back - set(removed):
        fail(f"{folder}/hold_trim_put_back.txt names buffers that were not removed")
    return removed, put_back


def trim_table(layouts):
    rows = []
    for layout in layouts:
        trim = read_trim(layout.folder)
        if trim is None:
            estimate = removal(layout, True)
            rows.append([layout.label, "not run", "-", "-",
                         f"{len(estimate)} ({sum(layout.buffers[n]['area'] for n in estimate):.0f} um2) by the estimate"])
            continue
        removed, put_back = trim
        kept = set(removed) - put_back
        rows.append([layout.label, "ran", len(kept), f"{sum(removed[n] for n in kept):.0f}",
                     f"{len(removed)} tried and kept, {len(put_back)} put back after routing"])
    note = ("The stage (flow/hold_trim.mk) takes a hold buffer out of the routed database only where the "
            "extracted timing keeps every endpoint behind it within the flow's hold margins and its setup "
            "positive, and puts back those behind any endpoint that the routed result leaves short. A layout "
            "without the stage gives the estimate of the table below that keeps the flow's margins.")
    return table("Hold buffers removed by the trim stage", ["layout", "stage", "removed", "um2", "detail"], rows, note)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lists", required=True)
    parser.add_argument("--new", required=True, metavar="LABEL=FOLDER")
    parser.add_argument("--base", required=True, metavar="LABEL=FOLDER")
    parser.add_argument("--stages", required=True)
    parser.add_argument("--command", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    stages = args.stages.split()
    layouts = []
    for side, spec in (("base", args.base), ("new", args.new)):
        label, _, folder = spec.partition("=")
        if not label or not folder:
            fail(f"{spec} is not LABEL=FOLDER")
        print(f"hold-buffers: reading the lists of {label} ({folder})")
        layouts.append(Layout(label, folder, args.lists, side, stages))

    text = f"Generated by {args.command} (scripts/hold_buffers.py).\n\n"
    text += stage_table(layouts, stages) + "\n"
    text += trim_table(layouts) + "\n"
    groups, keys, counts = group_table(layouts)
    text += groups + "\n"
    text += cause_table(layouts, keys, counts) + "\n"
    text += round1_table(layouts, keys, counts) + "\n"
    text += removal_table(layouts) + "\n"
    text += group_removal_table(layouts[1], removal(layouts[1]))
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"hold-buffers: {len(layouts[0].buffers)} and {len(layouts[1].buffers)} hold buffers tabulated in {args.output}")


if __name__ == "__main__":
    main()
