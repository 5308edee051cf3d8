#!/usr/bin/env python3
"""Power by unit, clock-gate duty and SRAM accesses of a sign-off run"""

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\S+)\s*\((.*)\);\s*$")
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
REGISTER_INPUTS = ("D", "SCD", "SCE", "RESET_B")
CLOCK_GATE = "sg13g2_slgcp_1"


def fail(message):
    print(f"power-analysis: FAIL, {message}")
    sys.exit(1)


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def read_netlist(path):
    cells = {}
    text = open(path).read()
    text = re.sub(r"\n\s+", " ", text)
    for line in text.split(";"):
        match = INSTANCE.match(line + ";")
        if not match:
            continue
        master, name, pins = match.groups()
        cells[clean(name)] = (master, {pin: clean(net) for pin, net in PIN.findall(pins) if net.strip()})
    if not cells:
        fail(f"no cell read from {path}")
    return cells


def read_activity(path):
    activity = {}
    for line in open(path):
        match = ACTIVITY.match(line.strip())
        if match:
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"no activity read from {path}")
    return activity


def read_power(path):
    power = {}
    lines = open(path).read().splitlines()
    if not lines or not lines[0].startswith("instance\tcell"):
        fail(f"{path} has no instance table")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"unparsed line in {path}: {line}")
        power[fields[0].replace("\\", "")] = (fields[1], float(fields[5]))
    return power


def unit_of(name):
    if name.startswith("spare_"):
        return "spare cells"
    if "." not in name:
        return "top level"
    return re.sub(r"\[\d+\]", "[]", name.split(".")[0])


def is_register(master):
    return "dfrbp" in master or master.startswith("sg13g2_dll")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("signoff_dir")
    parser.add_argument("--clock", default="core_clk")
    args = parser.parse_args()

    cells = read_netlist(args.netlist)
    activity = read_activity(f"{args.signoff_dir}/activity/activity.tcl")
    power = read_power(f"{args.signoff_dir}/power/instances.tsv")
    print(f"power-analysis: {len(cells)} cells, {len(activity)} pin activities, {len(power)} instance powers")

    # Index the nets
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in ("X", "Y", "Q", "GCLK", "L_HI", "L_LO") or pin.startswith(("A_DOUT", "B_DOUT")):
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))

    # Follow each clock gate to the flops behind it
    gates = {}
    owner = {}
    for name, (master, pins) in cells.items():
        if master != CLOCK_GATE:
            continue
        flops = []
        tree = []
        pending = [pins["GCLK"]]
        while pending:
            net = pending.pop()
            for load, pin in loads[net]:
                load_master = cells[load][0]
                if is_register(load_master) and pin == "CLK":
                    flops.append(load)
                elif load_master.startswith(("sg13g2_buf", "sg13g2_inv")):
                    tree.append(load)
                    output = cells[load][1].get("X", cells[load][1].get("Y"))
                    pending.append(output)
        gates[name] = (flops, tree)
        for cell in tree:
            owner[cell] = unit_of(name)

    # Give each logic cell the unit of the nearest register that it feeds
    pending = collections.deque()
    for name, (master, pins) in cells.items():
        if is_register(master) or master.startswith("RM_"):
            owner[name] = unit_of(name)
            for pin, net in pins.items():
                if pin in REGISTER_INPUTS or (master.startswith("RM_") and pin not in ("A_CLK", "B_CLK")):
                    pending.append((net, unit_of(name)))
    while pending:
        net, unit = pending.popleft()
        driver = drivers.get(net)
        if driver is None:
            continue
        name = driver[0]
        if name in owner:
            continue
        owner[name] = unit
        for pin, input_net in cells[name][1].items():
            if drivers.get(input_net, (None, None))[0] != name:
                pending.append((input_net, unit))

    # Add the power by unit and kind
    gated_tree = {cell for flops, tree in gates.values() for cell in tree}
    kinds = collections.defaultdict(lambda: collections.Counter())
    totals = collections.Counter()
    for name, (master, watts) in power.items():
        if master.startswith("sg13g2_fill"):
            continue
        if master.startswith("RM_"):
            kind = "SRAM"
        elif master == CLOCK_GATE:
            kind = "clock gates"
        elif is_register(master):
            kind = "registers"
        elif name in gated_tree:
            kind = "clock tree behind gates"
        elif name.startswith(("clkbuf", "cts_")):
            kind = "clock tree"
        else:
            kind = "logic"
        unit = owner.get(name, "clock tree" if kind == "clock tree" else "unattributed")
        kinds[unit][kind] += watts * 1e3
        totals[kind] += watts * 1e3
    order = ["registers", "clock gates", "clock tree behind gates", "clock tree", "logic", "SRAM"]
    print()
    print("Power by unit and kind (mW)")
    print("  " + f"{'unit':22s}" + "".join(f"{kind[:12]:>13s}" for kind in order) + f"{'total':>9s}")
    for unit, counter in sorted(kinds.items(), key=lambda item: -sum(item[1].values())):
        print("  " + f"{unit:22s}" + "".join(f"{counter[kind]:13.3f}" for kind in order) + f"{sum(counter.values()):9.3f}")
    print("  " + f"{'all':22s}" + "".join(f"{totals[kind]:13.3f}" for kind in order) + f"{sum(totals.values()):9.3f}")

    # Report the duty of every clock gate
    clock = activity.get(args.clock)
    if clock is None:
        fail(f"no activity of {args.clock}")
    edges = clock[0] / 2.0
    groups = collections.defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0])
    print()
    print("Clock gates by unit: gates, flops behind them, mean open share weighted by flops, power of the flops and trees behind (mW)")
    rows = []
    for name, (flops, tree) in gates.items():
        key = f"{name}.GCLK"
        if key not in activity:
            fail(f"no activity of {key}")
        duty = activity[key][0] / 2.0 / edges
        watts = sum(power.get(cell, ("", 0.0))[1] for cell in flops + tree + [name]) * 1e3
        rows.append((name, len(flops), duty, watts))
        group = groups[re.sub(r"\[\d+\]", "[]", name.rsplit(".", 2)[0]) if "." in name else name]
        group[0] += 1
        group[1] += len(flops)
        group[2] += duty * len(flops)
        group[4] += watts
    for group, (count, flops, weighted, _, watts) in sorted(groups.items(), key=lambda item: -item[1][4]):
        print(f"  {group:40s} {count:5d} {flops:6d} {weighted / max(flops, 1):7.3f} {watts:8.3f}")
    histogram = collections.Counter()
    for name, flops, duty, watts in rows:
        band = "open under 5%" if duty < 0.05 else "open 5 to 50%" if duty < 0.5 else "open 50 to 95%" if duty < 0.95 else "open 95% or more"
        histogram[band] += 1
        histogram[band + " flops"] += flops
    print()
    for band in ("open under 5%", "open 5 to 50%", "open 50 to 95%", "open 95% or more"):
        print(f"  {band:18s} {histogram[band]:5d} gates {histogram[band + ' flops']:6d} flops")

    # Count the SRAM accesses
    symbols = activity["sym_valid"][1] * activity["sym_ready"][1]
    print()
    print(f"SRAM accesses per cycle and per accepted symbol ({symbols:.3f} symbols per cycle)")
    for name, (master, pins) in sorted(cells.items()):
        if not master.startswith("RM_"):
            continue
        figures = []
        for port, enable in (("A", "REN"), ("A", "WEN"), ("B", "REN"), ("B", "WEN")):
            men = activity.get(f"{name}.{port}_MEN")
            access = activity.get(f"{name}.{port}_{enable}")
            if men is None or access is None:
                fail(f"no activity of {name}.{port}_MEN or {port}_{enable}")
            share = min(men[1], access[1])
            figures.append(f"{port} {enable[0].lower()} {share:.3f} {share / symbols:.2f}")
        print(f"  {name:28s} " + ", ".join(figures))
    print("power-analysis: done")


if __name__ == "__main__":
    main()
