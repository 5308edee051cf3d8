# Metal-only change: find the decode nets

import random
import re
import sys

netlist_path, liberty_path, out_path = sys.argv[1:4]

# Read the cell functions
# Each combinational output's Liberty function becomes a Python expression on integers
# whose bits are simulation vectors.
functions = {}
outputs = {}
cell = None
pin = None
with open(liberty_path) as handle:
    for line in handle:
        found = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if found:
            cell = found.group(1)
            outputs[cell] = set()
            continue
        found = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if found:
            pin = found.group(1)
            continue
        found = re.match(r'\s*direction\s*:\s*"?output"?', line)
        if found and cell:
            outputs[cell].add(pin)
            continue
        found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if found and cell and pin:
            text = found.group(1).replace('!', '~').replace('*', '&').replace('+', '|')
            if not re.search(r'\bI?Q|int_', text):
                functions[(cell, pin)] = text
print(f"eco_nets: {len(functions)} cell functions from {liberty_path}")

# Read the netlist
instance_pattern = re.compile(r'^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);', re.S | re.M)
with open(netlist_path) as handle:
    text = handle.read()
instances = {}
driver = {}
for found in instance_pattern.finditer(text):
    master, name, body = found.groups()
    pins = {pin: net.strip() for pin, net in re.findall(r'\.(\w+)\(([^()]*)\)', body)}
    instances[name] = (master, pins)
    for pin, net in pins.items():
        if pin in outputs.get(master, ()):
            driver[net] = (name, pin)
if not instances:
    sys.exit("eco_nets: no instances read")
print(f"eco_nets: {len(instances)} instances in {netlist_path}")


def net_of(instance, pin):
    for key, (master, pins) in instances.items():
        if key.lstrip('\\').strip() == instance:
            return pins[pin]
    sys.exit(f"eco_nets: no instance {instance}")


# Find the register outputs that the decode reads
def register_net(name):
    for key, (master, pins) in instances.items():
        if 'Q' in pins and pins['Q'].lstrip('\\').strip() == name:
            return pins['Q']
    sys.exit(f"eco_nets: no register drives {name}")


address = [register_net(f'u_regs.access_addr[{bit}]') for bit in range(16)]
write = register_net('u_regs.access_we')

# Collect the cones in front of the read data bits that change
roots = [net_of(f'u_regs.rdata[{bit}]$_DFF_PP0_', 'D') for bit in (0, 1, 4)]
cone = {}
order = []


def visit(net):
    stack = [(net, False)]
    while stack:
        current, done = stack.pop()
        if done:
            order.append(current)
            continue
        if current in cone:
            continue
        cone[current] = True
        source = driver.get(current)
        if source is None:
            continue
        master, pins = instances[source[0]]
        if (master, source[1]) not in functions:
            continue
        stack.append((current, True))
        for pin, input_net in pins.items():
            if pin != source[1] and input_net not in cone:
                stack.append((input_net, False))


for root in roots:
    visit(root)
print(f"eco_nets: {len(cone)} nets in the read data cones")

# Simulate the cones
# Addresses are drawn mostly from the low registers, so that each decode is seen often.
random.seed(1)
width = 8192
mask = (1 << width) - 1
values = {}
address_words = []
write_bits = 0
for index in range(width):
    kind = index % 4
    word = random.choice([0, 1, 2, 3, 4]) if kind < 2 else (random.randrange(64) if kind == 2 else random.randrange(65536))
    address_words.append(word)
    if random.random() < 0.5:
        write_bits |= 1 << index
for bit in range(16):
    values[address[bit]] = sum(((word >> bit) & 1) << index for index, word in enumerate(address_words))
values[write] = write_bits
constants = {"1'b0": 0, "1'b1": mask}


def value(net):
    if net in values:
        return values[net]
    if net in constants:
        return constants[net]
    source = driver.get(net)
    if source is None or (instances[source[0]][0], source[1]) not in functions:
        values[net] = random.getrandbits(width)
        return values[net]
    master, pins = instances[source[0]]
    expression = functions[(master, source[1])]
    names = {pin: value(input_net) for pin, input_net in pins.items() if pin != source[1]}
    result = eval(re.sub(r'\b([A-Z]\w*)\b', lambda found: f'names["{found.group(1)}"]', expression)) & mask
    values[net] = result
    return result


for net in order:
    value(net)


def decode(word):
    return sum(1 << index for index, found in enumerate(address_words) if found == word)


targets = {
    'read_id': decode(0) & ~write_bits & mask,
    'read_status': decode(2) & ~write_bits & mask,
    'is_id': decode(0),
    'is_status': decode(2),
    'write': write_bits,
}

# Simulate the nets just behind the LLR handshake
# A net that already gives the stall saves the spare gates and their long wires.
loads = {}
for name, (master, pins) in instances.items():
    for pin, net in pins.items():
        if driver.get(net, (None,))[0] != name:
            loads.setdefault(net, []).append(name)


def port_buffer(pin, port):
    for name, (master, pins) in instances.items():
        if pins.get(pin, '').strip() == port and master.startswith('sg13g2_buf'):
            return pins
    sys.exit(f"eco_nets: no buffer at port {port}")


output_pins = port_buffer('X', 'llr_valid')
input_pins = port_buffer('A', 'llr_ready')
valid_net = output_pins['A']
ready_net = input_pins['X']
values[valid_net] = random.getrandbits(width)
values[ready_net] = random.getrandbits(width)
targets['stall'] = values[valid_net] & ~values[ready_net] & mask
nearby = set()
frontier = {valid_net, ready_net}
for depth in range(3):
    following = set()
    for net in frontier:
        for name in loads.get(net, []):
            master, pins = instances[name]
            for pin, output in pins.items():
                if driver.get(output) == (name, pin) and (master, pin) in functions:
                    following.add(output)
    nearby |= following
    frontier = following
for net in sorted(nearby):
    value(net)
order.extend(sorted(nearby))
found_nets = {'llr_valid': (valid_net, 1), 'llr_ready': (ready_net, 1)}
print(f"eco_nets: {len(nearby)} nets behind the LLR handshake")

# Match each target, in either polarity
for target, signature in targets.items():
    for net in order:
        if values[net] == signature:
            found_nets.setdefault(target, (net, 1))
        elif values[net] == (~signature & mask):
            found_nets.setdefault(target + '_n', (net, 0))
for target in targets:
    for name in (target, target + '_n'):
        if name in found_nets:
            print(f"eco_nets: {name} is {found_nets[name][0]}")

with open(out_path, 'w') as handle:
    handle.write(f"# Generated by flow/eco_nets.py from {netlist_path}\n")
    for name, (net, polarity) in sorted(found_nets.items()):
        handle.write(f"set eco_net({name}) {{{net.lstrip(chr(92)).strip()}}}\n")
print(f"eco_nets: wrote {out_path}")
