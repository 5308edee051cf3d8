#!/usr/bin/env python3
"""SRAM energy of the power check: windows against the whole run, and against the accesses.

Each --run LABEL=FOLDER names the output folder of a `signoff run --only power`; the first is
the whole workload run, the others are windows of it that are to add up to it (--sum, the
labels in order) or stand alone (the full-rate window). From each folder it reads:

- report.json: workload_ns, workload_energy_nj, power_mw and macro_power_mw;
- power/instances.tsv: the power of each SRAM instance (internal, switching, leakage);
- activity/activity.tcl: the activity the power was computed with, as {transitions per second,
  fraction of time high} for every pin, here the SRAM ports' clock, MEN, WEN and REN pins;
- power/macro*.lib: the SRAM Liberty that the check read, for the energy of the clock pins,
  which the Liberty gives under conditions on MEN, WEN and REN together.

For each SRAM instance and port it gives:

- accesses: the port's enabled cycles, cycles x the fraction of time MEN is high, where the
  port's WEN or REN is high exactly when MEN is (the same fraction and transition rate) and
  the other is low throughout, so that every enabled cycle is one read or one write;
- access energy: accesses x the clock pin's energy under the condition of that access;
- product energy: cycles x the sum over the clock pin's conditions of the condition's
  probability taken as the product of each pin's own fraction of time, x its energy, which
  is what an analysis that treats MEN, WEN and REN as independent gives.

and the instance's energy from the power check (total power x the window's length). Each
energy is in nJ. The text says where the check's energy follows the product and where the
accesses, and whether the windows add up to the whole run. Fails (exit 1) on a missing file,
an unread line or a port whose enables are not one read or one write per enabled cycle.
"""

import argparse
import glob
import json
import os
import re
import sys

PORTS = ("A", "B")
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def fail(text):
    sys.exit(f"sram-power: FAIL, {text}")


def liberty_clock_energy(paths):
    """{cell: {pin: [(when, rise, fall)]}} for the A_CLK and B_CLK pins"""
    cells = {}
    for path in paths:
        text = open(path).read()
        for cell_match in re.finditer(r"\bcell\s*\(\s*(\w+)\s*\)\s*\{", text):
            cell = cell_match.group(1)
            start = cell_match.end()
            pins = cells.setdefault(cell, {})
            for port in PORTS:
                pin = f"{port}_CLK"
                match = re.compile(r"\bpin\s*\(\s*" + pin + r"\s*\)\s*\{").search(text, start)
                if not match:
                    fail(f"{path}: no pin {pin} in {cell}")
                # the pin's group ends where the next pin group begins
                following = re.compile(r"\n\s*pin\s*\(").search(text, match.end())
                body = text[match.end():following.start() if following else len(text)]
                groups = []
                for group in re.finditer(r"internal_power\s*\(\s*\)\s*\{(.*?)\n\s*\}\s*\n\s*(?=internal_power|\}|related|pin|$)",
                                         body, re.S):
                    block = group.group(1)
                    when = re.search(r'when\s*:\s*"([^"]*)"', block)
                    rise = re.search(r'rise_power\s*\(\s*"?scalar"?\s*\)\s*\{\s*values\s*\(\s*"?([-0-9.eE]+)"?\s*\)', block)
                    fall = re.search(r'fall_power\s*\(\s*"?scalar"?\s*\)\s*\{\s*values\s*\(\s*"?([-0-9.eE]+)"?\s*\)', block)
                    if not (when and rise and fall):
                        fail(f"{path}: {cell} {pin}: unread internal_power group: {block.strip()[:120]}")
                    groups.append((when.group(1), float(rise.group(1)), float(fall.group(1))))
                if not groups:
                    fail(f"{path}: {cell} {pin}: no internal_power group")
                pins[pin] = groups
    return cells


def evaluate(expression, values):
    """Value of a Liberty when expression over MEN, WEN and REN of one port"""
    python = expression
    for name, value in values.items():
        python = re.sub(r"\b" + name + r"\b", str(int(value)), python)
    python = python.replace("!", " not ").replace("&", " and ").replace("|", " or ")
    if re.search(r"[A-Za-z_](?<!not)(?<!and)(?<!or)", re.sub(r"\b(not|and|or)\b", "", python)):
        fail(f"unread condition {expression}")
    return bool(eval(python, {"__builtins__": {}}))


def read_run(folder):
    try:
        report = json.load(open(os.path.join(folder, "report.json")))
    except (OSError, ValueError) as error:
        fail(f"{folder}/report.json: {error}")
    figures = {}
    for name in ("workload_ns", "workload_energy_nj", "power_mw", "macro_power_mw"):
        entry = report.get("figures", {}).get(name)
        if isinstance(entry, dict):
            entry = entry.get("value")
        if not isinstance(entry, (int, float)) or isinstance(entry, bool):
            fail(f"{folder}/report.json: no figure {name}")
        figures[name] = float(entry)
    srams = {}
    try:
        with open(os.path.join(folder, "power", "instances.tsv")) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
                fail(f"{folder}/power/instances.tsv: unread header")
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 6:
                    fail(f"{folder}/power/instances.tsv: unread line {line.strip()}")
                if fields[1].startswith("RM_IHPSG13_"):
                    srams[fields[0]] = {"cell": fields[1], "internal_w": float(fields[2]),
                                        "switching_w": float(fields[3]), "leakage_w": float(fields[4]),
                                        "total_w": float(fields[5])}
    except OSError as error:
        fail(str(error))
    if not srams:
        fail(f"{folder}/power/instances.tsv: no SRAM instance")
    activity = {}
    try:
        applied = False
        for line in open(os.path.join(folder, "activity", "activity.tcl")):
            # the table of activities, then the loop that applies them
            if line.startswith("foreach {objects setter}"):
                applied = True
                break
            match = ACTIVITY.match(line.strip())
            if not match:
                if line.strip():
                    fail(f"{folder}/activity/activity.tcl: unread line {line.strip()[:100]}")
                continue
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
        if not applied:
            fail(f"{folder}/activity/activity.tcl: no line that applies the activities")
    except OSError as error:
        fail(str(error))
    libs = sorted(glob.glob(os.path.join(folder, "power", "macro*.lib")))
    if not libs:
        fail(f"{folder}/power: no SRAM Liberty")
    return {"figures": figures, "srams": srams, "activity": activity, "libs": libs}


def port_energy(run, instance, port, groups, period):
    """Accesses, access energy, product energy and the port's enables"""
    act = run["activity"]
    ns = run["figures"]["workload_ns"]
    pins = {}
    for pin in ("CLK", "MEN", "WEN", "REN"):
        key = f"{instance}.{port}_{pin}"
        if key not in act:
            fail(f"no activity for {key}")
        pins[pin] = act[key]
    # Allow one clock edge either way, since the window's bounds are logged to 0.1 ns
    clock_rate = pins["CLK"][0]
    edges = clock_rate * ns * 1e-9
    if abs(edges - 2.0 * ns / period) > 1.0 + 1e-5 * edges:
        fail(f"{instance}.{port}_CLK: {clock_rate:g} transitions per second, not core_clk's")
    cycles = ns / period
    men = pins["MEN"][1]
    wen = pins["WEN"][1]
    ren = pins["REN"][1]
    if men == 0 and wen == 0 and ren == 0:
        kind, values = "idle", None
    elif wen == 0 and abs(ren - men) < 1e-6 and pins["REN"][0] == pins["MEN"][0]:
        kind, values = "read", {"MEN": 1, "WEN": 0, "REN": 1}
    elif ren == 0 and abs(wen - men) < 1e-6 and pins["WEN"][0] == pins["MEN"][0]:
        kind, values = "write", {"MEN": 1, "WEN": 1, "REN": 0}
    else:
        fail(f"{instance} port {port}: MEN {men:g}, WEN {wen:g}, REN {ren:g}: not one read or one write per enabled cycle")
    accesses = cycles * men
    access_energy = 0.0
    if values:
        for when, rise, fall in groups:
            if evaluate(when.replace(f"{port}_", ""), values):
                access_energy += (rise + fall) * accesses * 1e-3  # pJ to nJ
    product = 0.0
    for when, rise, fall in groups:
        probability = 0.0
        for m in (0, 1):
            for w in (0, 1):
                for r in (0, 1):
                    if evaluate(when.replace(f"{port}_", ""), {"MEN": m, "WEN": w, "REN": r}):
                        probability += ((men if m else 1 - men) * (wen if w else 1 - wen) *
                                        (ren if r else 1 - ren))
        product += probability * (rise + fall) * cycles * 1e-3
    return {"kind": kind, "cycles": cycles, "men": men, "men_rate": pins["MEN"][0],
            "accesses": accesses, "access_nj": access_energy, "product_nj": product,
            "men_transitions": pins["MEN"][0] * ns * 1e-9}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--run", action="append", required=True, metavar="LABEL=FOLDER")
    parser.add_argument("--sum", nargs="+", required=True, help="labels of the windows that cover the whole run")
    parser.add_argument("--period", type=float, required=True, help="core_clk period in ns")
    parser.add_argument("--title", default="")
    parser.add_argument("--out", required=True)
    parser.add_argument("--json")
    args = parser.parse_args()

    runs = {}
    order = []
    for spec in args.run:
        label, _, folder = spec.partition("=")
        if not label or not folder:
            fail(f"--run {spec} is not LABEL=FOLDER")
        runs[label] = read_run(folder)
        runs[label]["folder"] = folder
        order.append(label)
    whole = order[0]
    for label in args.sum:
        if label not in runs:
            fail(f"--sum names {label}, which is no --run")
    cells = liberty_clock_energy(runs[whole]["libs"])

    results = {}
    for label in order:
        run = runs[label]
        ns = run["figures"]["workload_ns"]
        per = {}
        for instance, data in sorted(run["srams"].items()):
            inst = instance.rsplit(".", 1)[0] if instance.endswith(".u_macro") else instance
            ports = {}
            for port in PORTS:
                groups = cells.get(data["cell"], {}).get(f"{port}_CLK")
                if groups is None:
                    fail(f"no Liberty clock energy for {data['cell']}")
                ports[port] = port_energy(run, instance, port, groups, args.period)
            per[inst] = {"tool_nj": data["total_w"] * ns, "internal_nj": data["internal_w"] * ns,
                         "ports": ports,
                         "access_nj": sum(p["access_nj"] for p in ports.values()),
                         "product_nj": sum(p["product_nj"] for p in ports.values())}
        results[label] = {"ns": ns, "energy_nj": run["figures"]["workload_energy_nj"],
                          "power_mw": run["figures"]["power_mw"],
                          "macro_nj": run["figures"]["macro_power_mw"] * ns * 1e-3, "srams": per}

    # windows against the whole run
    ws = [results[label] for label in args.sum]
    sum_ns = sum(w["ns"] for w in ws)
    sum_energy = sum(w["energy_nj"] for w in ws)
    sum_macro = sum(w["macro_nj"] for w in ws)
    whole_r = results[whole]
    problems = []
    # the windows' bounds are rounded to the ps, so a gap or an overlap of half a cycle is real
    if abs(sum_ns - whole_r["ns"]) > args.period / 2:
        problems.append(f"the windows cover {sum_ns:.3f} ns, the whole run {whole_r['ns']:.3f} ns")

    def pct(a, b):
        return 100.0 * (a - b) / b if b else float("nan")

    out = []
    if args.title:
        out += [args.title, ""]
    out += ["Energy of the power check (nJ) over the whole workload run and over windows of it.",
            "Generated by scripts/sram_power.py (make power-windows) from: " +
            ", ".join(f"{label} ({runs[label]['folder']})" for label in order) + ".", ""]
    rows = [[label, f"{results[label]['ns']:.1f}", f"{results[label]['ns'] / args.period:.1f}",
             f"{results[label]['power_mw']:.2f}", f"{results[label]['energy_nj']:.1f}",
             f"{results[label]['macro_nj']:.1f}"] for label in order]
    rows.append([" + ".join(args.sum), f"{sum_ns:.1f}", f"{sum_ns / args.period:.1f}",
                 f"{sum_energy / sum_ns * 1e3:.2f}", f"{sum_energy:.1f}", f"{sum_macro:.1f}"])
    out += table(["run", "ns", "cycles", "power_mw", "energy_nj", "sram_nj"], rows)
    out += ["", f"Windows summed against the whole run: energy {pct(sum_energy, whole_r['energy_nj']):+.2f}%, "
            f"SRAM energy {pct(sum_macro, whole_r['macro_nj']):+.2f}%, the rest "
            f"{pct(sum_energy - sum_macro, whole_r['energy_nj'] - whole_r['macro_nj']):+.2f}%.", ""]

    out += ["Each SRAM instance: the check's energy, and the clock pins' energy from the accesses and",
            "from the product of the pins' own probabilities (both ports), with each port's MEN:",
            "fraction of time high and transitions in the window.", ""]
    rows = []
    for label in order:
        for inst, data in results[label]["srams"].items():
            ports = data["ports"]
            rows.append([label, inst, f"{data['tool_nj']:.1f}", f"{data['access_nj']:.1f}",
                         f"{data['product_nj']:.1f}",
                         "  ".join(f"{p} {ports[p]['kind']} {ports[p]['men']:.4f}/{ports[p]['men_transitions']:.0f}"
                                   for p in PORTS)])
    for inst in results[whole]["srams"]:
        rows.append([" + ".join(args.sum), inst,
                     f"{sum(results[l]['srams'][inst]['tool_nj'] for l in args.sum):.1f}",
                     f"{sum(results[l]['srams'][inst]['access_nj'] for l in args.sum):.1f}",
                     f"{sum(results[l]['srams'][inst]['product_nj'] for l in args.sum):.1f}", ""])
    out += table(["run", "instance", "check_nj", "access_nj", "product_nj", "MEN of port A and B"], rows)

    # Each port's enabled cycles
    out += ["", "Each SRAM port: its access, the cycles of the window with MEN high, and its clock pin's",
            "energy from the accesses and from the product of the pins' own probabilities.", ""]
    rows = []
    for label in order:
        for inst, data in results[label]["srams"].items():
            for port in PORTS:
                entry = data["ports"][port]
                rows.append([label, inst, port, entry["kind"], f"{entry['men']:.4f}", f"{entry['accesses']:.0f}",
                             f"{entry['cycles']:.0f}", f"{entry['access_nj']:.1f}", f"{entry['product_nj']:.1f}",
                             f"{entry['access_nj'] - entry['product_nj']:+.1f}"])
    out += table(["run", "instance", "port", "access", "MEN high", "enabled cycles", "cycles", "access_nj",
                  "product_nj", "difference_nj"], rows)

    # which rule the check follows
    out.append("")
    summary = {}
    for label in order:
        tool = sum(d["tool_nj"] for d in results[label]["srams"].values())
        access = sum(d["access_nj"] for d in results[label]["srams"].values())
        product = sum(d["product_nj"] for d in results[label]["srams"].values())
        summary[label] = {"tool_nj": tool, "access_nj": access, "product_nj": product}
        out.append(f"{label}: SRAM energy of the check {tool:.1f} nJ; clock pins by the product {product:.1f} nJ "
                   f"({pct(product, tool):+.1f}% of the check's), by the accesses {access:.1f} nJ "
                   f"({pct(access, tool):+.1f}%); the check's other SRAM energy (other pins, leakage) "
                   f"{tool - product:.1f} nJ.")
    corrected = {}
    for label in order:
        s = summary[label]
        r = results[label]
        energy = r["energy_nj"] - s["product_nj"] + s["access_nj"]
        corrected[label] = energy
        out.append(f"{label}: with the clock pins' energy from the accesses: {energy:.1f} nJ, "
                   f"{energy / r['ns'] * 1e3:.2f} mW (the check: {r['power_mw']:.2f} mW).")
    if problems:
        out += ["", "FAIL:"] + [f"- {p}" for p in problems]
    with open(args.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    if args.json:
        with open(args.json, "w") as handle:
            json.dump({"results": results, "summary": summary, "corrected_nj": corrected,
                       "sum": {"ns": sum_ns, "energy_nj": sum_energy, "macro_nj": sum_macro}}, handle, indent=1)
    print("\n".join(out[-(2 * len(order) + 1):]))
    if problems:
        sys.exit("sram-power: FAIL, " + "; ".join(problems))
    print(f"sram-power: windows {' + '.join(args.sum)} give {sum_energy:.1f} nJ against {whole_r['energy_nj']:.1f} nJ "
          f"({pct(sum_energy, whole_r['energy_nj']):+.2f}%); table in {args.out}")


def table(header, rows):
    widths = [max(len(str(row[c])) for row in [header] + rows) for c in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(v).ljust(w) for v, w in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


if __name__ == "__main__":
    main()
