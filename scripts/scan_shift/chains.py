# Scan chain tracer

import os
import re
import sys

netlist_path, header_path = sys.argv[1], sys.argv[2]
cut_path = sys.argv[3] if len(sys.argv) > 3 else None
chain_count = int(os.environ.get("SCAN_CHAINS", "8"))
print(f"chains: reading {netlist_path}")

# Read the flat netlist
# Each instance is kept as its master and a map from pin to net.
with open(netlist_path) as handle:
    text = re.sub(r"//.*", "", handle.read())
instances = {}
loads = {}
for master, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", text, re.M | re.S):
    if master in ("module", "input", "output", "wire", "assign"):
        continue
    pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body)}
    instances[name.strip()] = (master, pins)
    for pin, net in pins.items():
        loads.setdefault(net, []).append((name.strip(), pin))
aliases = {}
for target, source in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", text, re.M):
    aliases.setdefault(source.strip(), []).append(target.strip())
print(f"chains: {len(instances)} instances")

# Pins that pass a scan bit on, and whether they count a stage
def step(master, pin):
    if pin == "SCD" and "sdf" in master:
        return "Q", True
    if pin == "D" and re.match(r"sg13g2_dl", master) and not master.startswith("sg13g2_dlygate"):
        return "Q", False
    if pin == "A" and re.match(r"sg13g2_(buf|dlygate)", master):
        return "X", False
    if pin == "A" and master.startswith("sg13g2_inv"):
        return "Y", False
    return None


def next_element(net, chain):
    found = []
    pending = [(net, False)]
    seen = set()
    while pending:
        current, inverted = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if current == f"scan_out[{chain}]":
            found.append(("port", None, None, inverted))
        for alias in aliases.get(current, []):
            pending.append((alias, inverted))
        for name, pin in loads.get(current, []):
            master, pins = instances[name]
            move = step(master, pin)
            if move is None:
                continue
            output, counted = move
            if counted or output == "Q":
                found.append((name, pins.get(output), counted, inverted))
            else:
                pending.append((pins.get(output), inverted ^ master.startswith("sg13g2_inv")))
    return found


# Trace each chain from its scan_in port
lengths = []
inversions = []
middles = []
for chain in range(chain_count):
    net = f"scan_in[{chain}]"
    length = 0
    inverted = False
    while True:
        found = next_element(net, chain)
        if len(found) != 1:
            sys.exit(f"chains: chain {chain} is broken after {length} flops at net {net} ({len(found)} ways on)")
        name, net, counted, flip = found[0]
        inverted ^= flip
        if name == "port":
            break
        if counted:
            length += 1
            if chain == 3 and len(middles) == 0 and length == 50:
                middles.append(name)
        if length > len(instances):
            sys.exit(f"chains: chain {chain} loops")
    print(f"chains: chain {chain} has {length} flops{', inverted' if inverted else ''}")
    lengths.append(length)
    inversions.append(int(inverted))

# Compare with the stitch's own record where there is one
report_path = os.environ.get("SCAN_REPORT", "")
if report_path and os.path.exists(report_path):
    with open(report_path) as handle:
        stitched = {int(chain): int(count) for chain, count in re.findall(r"^chain (\d+) (\d+)", handle.read(), re.M)}
    for chain, length in enumerate(lengths):
        if stitched.get(chain) != length:
            sys.exit(f"chains: chain {chain} has {length} flops in the netlist and {stitched.get(chain)} in {report_path}")
    print(f"chains: every length agrees with {report_path}")

with open(header_path, "w") as handle:
    handle.write(f"localparam int CHAIN_LENGTH [{chain_count}] = '{{{', '.join(map(str, lengths))}}};\n")
    handle.write(f"localparam bit CHAIN_INVERTED [{chain_count}] = '{{{', '.join(map(str, inversions))}}};\n")
print(f"chains: wrote {header_path}")

# Write a copy with one chain cut
# The scan input of the 50th flop of chain 3 is tied low, for the check that must fail.
if cut_path:
    name = middles[0]
    pattern = re.compile(r"(" + re.escape(name) + r"\s*\(.*?\.SCD\s*\()([^()]*?)(\))", re.S)
    cut_text, count = pattern.subn(lambda match: match.group(1) + "1'b0" + match.group(3), text, count=1)
    if count != 1:
        sys.exit(f"chains: could not cut the scan input of {name}")
    with open(cut_path, "w") as handle:
        handle.write(cut_text)
    print(f"chains: wrote {cut_path} with the scan input of {name} tied low")
