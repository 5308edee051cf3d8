# Deliberate test bug: one cell of the final layout moved or resized

import re
import sys

kind, path = sys.argv[1:3]

# Pick the first inverter that is no spare
with open(path) as handle:
    text = handle.read()
pattern = re.compile(r'^( *- (?!spare_)(\S+) )sg13g2_inv_2( .*?\+ (?:PLACED|FIXED) \( )(\d+) (\d+)( \) \S+ ;)', re.M)
found = pattern.search(text)
if not found:
    sys.exit("frozen_cell: no inverter found in " + path)
head, name, middle, x, y, tail = found.groups()
if kind == "move":
    changed = f"{head}sg13g2_inv_2{middle}{int(x) + 480} {y}{tail}"
elif kind == "resize":
    changed = f"{head}sg13g2_inv_4{middle}{x} {y}{tail}"
else:
    sys.exit("frozen_cell: the kind is move or resize")
text = text[:found.start()] + changed + text[found.end():]
with open(path, "w") as handle:
    handle.write(text)
print(f"frozen_cell: {kind} {name} in {path}")
