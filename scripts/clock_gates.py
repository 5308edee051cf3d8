# Clock gate count

import re
import sys

if len(sys.argv) < 3:
    sys.exit("clock-gates: usage: clock_gates.py NETLIST LIBERTY...")
netlist_path, liberty_paths = sys.argv[1], sys.argv[2:]


def fail(text):
    print(f"clock-gates: FAIL, {text}")
    sys.exit(1)


# Read the cells
# Each cell keeps its pin directions and functions, its flop clock pin, and for a clock gate
# its clock and gated clock pins.
cells = {}
for path in liberty_paths:
    cell = pin = None
    with open(path) as handle:
        for line in handle:
            found = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if found:
                cell = cells.setdefault(found.group(1), {"pins": {}, "functions": {}})
                pin = None
                continue
            if cell is None:
                continue
            found = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
            if found:
                pin = found.group(1)
                continue
            if re.match(r"\s*memory\s*\(", line):
                cell["memory"] = True
                continue
            found = re.match(r'\s*(\w+)\s*:\s*"?([^";]*)"?\s*;', line)
            if not found:
                continue
            key, value = found.groups()
            if key == "direction" and pin:
                cell["pins"][pin] = value
            elif key == "function" and pin:
                cell["functions"][pin] = value.strip()
            elif key == "clocked_on":
                cell["flop_clock"] = value.strip().strip("!'")
            elif key == "clock_gating_integrated_cell":
                cell["gate"] = True
            elif key == "clock_gate_clock_pin" and value == "true":
                cell["gate_clock"] = pin
            elif key == "clock_gate_out_pin" and value == "true":
                cell["gate_out"] = pin
if not cells:
    fail("no cell in " + " ".join(liberty_paths))


def kind_of(cell):
    if cell.get("memory"):
        return "memory"
    if cell.get("gate"):
        return "gate"
    if "flop_clock" in cell:
        return "flop"
    inputs = [pin for pin, way in cell["pins"].items() if way == "input"]
    outputs = [pin for pin, way in cell["pins"].items() if way == "output"]
    if len(inputs) == 1 and len(outputs) == 1:
        function = re.sub(r"[\s()]", "", cell["functions"].get(outputs[0], ""))
        if function in (inputs[0], f"!{inputs[0]}", f"{inputs[0]}'"):
            return "buffer"
    return "other"


for cell in cells.values():
    cell["kind"] = kind_of(cell)
    if cell["kind"] == "gate" and not ("gate_clock" in cell and "gate_out" in cell):
        fail("a clock gate cell lacks its clock or gated clock pin")
print(f"clock-gates: {len(cells)} cells read, "
      f"{sum(cell['kind'] == 'gate' for cell in cells.values())} of them clock gates")

# Read the flat netlist
with open(netlist_path) as handle:
    text = re.sub(r"//.*", "", handle.read())
module = re.search(r"^\s*module\s+(\w+)", text, re.M)
if not module or not re.search(r"^\s*endmodule\b", text, re.M):
    fail(f"{netlist_path} holds no whole module")
inputs = []
for width, names in re.findall(r"^\s*input\s+(\[[^\]]*\]\s*)?([^;]+);", text, re.M):
    if not width:
        inputs += [name.strip() for name in names.split(",")]
instances = {}
loads = {}
for master, name, body in re.findall(r"^\s*([\w$]+)\s+(\\\S+\s|[\w$]+)\s*\((.*?)\);", text, re.M | re.S):
    if master in ("module", "input", "output", "wire", "assign", "inout"):
        continue
    if master not in cells:
        fail(f"{name.strip()} is a {master}, which no library holds")
    pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body)}
    instances[name.strip()] = (master, pins)
    for pin, net in pins.items():
        if cells[master]["pins"].get(pin) == "input":
            loads.setdefault(net, []).append((name.strip(), pin))
if re.search(r"^\s*assign\s", text, re.M):
    fail(f"{netlist_path} has assign statements, which this count does not follow")
if not instances:
    fail(f"{netlist_path} holds no instance")
print(f"clock-gates: {len(instances)} instances in {module.group(1)}")

# Follow each input through buffers and gates to the flop clock pins
# An input that reaches a flop clock pin is a clock. A flop is gated when a gate lies
# between it and its clock.
clocks = {}
owner = {}
for port in inputs:
    flops = {}
    gates = set()
    pending = [(port, False)]
    seen = set()
    while pending:
        net, gated = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads.get(net, []):
            master, pins = instances[name]
            cell = cells[master]
            if cell["kind"] == "flop" and pin == cell["flop_clock"]:
                flops[name] = gated
            elif cell["kind"] == "gate" and pin == cell["gate_clock"]:
                gates.add(name)
                if cell["gate_out"] in pins:
                    pending.append((pins[cell["gate_out"]], True))
            elif cell["kind"] == "buffer":
                output = next(pin for pin, way in cell["pins"].items() if way == "output")
                if output in pins:
                    pending.append((pins[output], gated))
    if flops:
        clocks[port] = (flops, gates)
        for name in flops:
            if name in owner:
                fail(f"{name} is clocked from both {owner[name]} and {port}")
            owner[name] = port
if not clocks:
    fail("no input reaches a flop clock pin")

# Count the gates
all_gates = [name for name, (master, pins) in instances.items() if cells[master]["kind"] == "gate"]
all_flops = [name for name, (master, pins) in instances.items() if cells[master]["kind"] == "flop"]
if not all_gates:
    fail(f"{netlist_path} holds no clock gate")
clocked_gates = set().union(*(gates for flops, gates in clocks.values()))
for name in sorted(set(all_gates) - clocked_gates):
    print(f"clock-gates: {name} has no clock")
for name in sorted(set(all_flops) - set(owner)):
    print(f"clock-gates: flop {name} has no clock")

# Print the table
print(f"{'clock':<9} {'gates':>6} {'flops':>6} {'gated':>6} {'share':>7}")
for port, (flops, gates) in sorted(clocks.items(), key=lambda item: -len(item[1][0])):
    gated = sum(flops.values())
    print(f"{port:<9} {len(gates):>6} {len(flops):>6} {gated:>6} {100.0 * gated / len(flops):>6.1f}%")
gated = sum(sum(flops.values()) for flops, gates in clocks.values())
print(f"{'all':<9} {len(all_gates):>6} {len(all_flops):>6} {gated:>6} {100.0 * gated / len(all_flops):>6.1f}%")
print(f"clock-gates: PASS, {len(all_gates)} gates with {gated} of {len(all_flops)} flops behind them "
      f"({100.0 * gated / len(all_flops):.1f}%)")
