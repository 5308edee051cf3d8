#!/bin/bash
# Equivalence of a layout netlist with the RTL

set -euo pipefail
file_list=$1
netlist=$2
stages=$3
work=$4
threads=${NUM_THREADS:-8}
fault=${EQUIVALENCE_FAULT:-}
read -r cells srams <<< "$LIB_FILES"

# The checker refuses paths through links and inputs beside its job, so it runs in the
# real folder with its inputs one level down.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/ref" "$work/net" "$work/stages"
mkdir -p "$work/ref" "$work/net"

echo "eqcheck: writing the reference from $file_list"
"${GATESYN:-gatesyn}" ref --top sdm $(printf -- '--lib %s ' $cells $srams) --remove-port scan_out \
    --findings "$work/ref/findings.txt" -o "$work/ref/sdm_ref.v" -f "$file_list" > "$work/ref.log" 2>&1 \
    || { tail -20 "$work/ref.log"; exit 4; }

# Take scan_out off a copy of the netlist
# The RTL ties it to 0 while the layout drives it from the chains, and the reference lacks it.
echo "eqcheck: copying $netlist without scan_out"
python3 - "$netlist" "$work/net/sdm.v" <<'PYTHON'
import re
import sys
text = open(sys.argv[1]).read()
header, rest = text.split(");", 1)
header = re.sub(r"\s*scan_out\s*,", "", header, count=1)
header = re.sub(r",\s*scan_out\s*$", "", header)
rest = re.sub(r"\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;", r"wire \1scan_out;", rest, count=1)
open(sys.argv[2], "w").write(header + ");" + rest)
PYTHON

# Plant a fault for the fault target
# The nearest XOR or XNOR gate at least three cells before the register's D pin becomes its
# complement, an error inside the product's adder tree.
if [ -n "$fault" ]; then
    python3 - "$work/net/sdm.v" "$fault" <<'PYTHON'
import re
import sys
path, register = sys.argv[1:]
text = open(path).read()
pattern = re.compile(r"^(\s*)(sg13g2_\w+)(\s+)(\\\S+|\S+)(\s*\()(.*?)(\);)", re.S | re.M)
net_pattern = r"(\\\S+\s|[^\s()]+)"
cells = {match.group(4): match for match in pattern.finditer(text)}
driver = {}
for name, match in cells.items():
    for net in re.findall(r"\.[XYQ]\(\s*" + net_pattern + r"\s*\)", match.group(6)):
        driver[net.strip()] = name
flop = cells.get("\\" + register + "$_DFF_P_")
if flop is None:
    sys.exit(f"eqcheck: no register {register} to plant the fault in")
start = re.search(r"\.D\(\s*" + net_pattern + r"\s*\)", flop.group(6)).group(1).strip()
pin_pattern = r"\.(\w+)\(\s*" + net_pattern + r"\s*\)"
found = None
level = [start]
seen = set(level)
for depth in range(1, 41):
    following = []
    for net in level:
        name = driver.get(net)
        if name is None or re.search(r"\.CLK\(", cells[name].group(6)):
            continue
        kind = cells[name].group(2)
        if depth >= 3 and kind in ("sg13g2_xor2_1", "sg13g2_xnor2_1"):
            found = name
            break
        for pin, source in re.findall(pin_pattern, cells[name].group(6)):
            source = source.strip()
            if pin not in ("X", "Y", "Q") and source not in seen:
                seen.add(source)
                following.append(source)
    if found:
        break
    level = following
if found is None:
    sys.exit(f"eqcheck: no XOR or XNOR gate before {register}")
name = found
kind = cells[name].group(2)
match = cells[name]
swapped = "sg13g2_xnor2_1" if kind == "sg13g2_xor2_1" else "sg13g2_xor2_1"
pins = match.group(6).replace(".X(", ".T(").replace(".Y(", ".X(").replace(".T(", ".Y(")
cell = match.group(1) + swapped + match.group(3) + name + match.group(5) + pins + match.group(7)
open(path, "w").write(text[:match.start()] + cell + text[match.end():])
print(f"eqcheck: fault planted, {name} before {register} is now {swapped} in place of {kind}")
PYTHON
fi

# Fill in the job, without hints where the stages folder is given as a dash
liberty=$(printf "'%s', " $cells $srams)
sed -e "s|@LIBERTY@|${liberty%, }|" -e "s|@THREADS@|$threads|" tools/eqcheck.yaml > "$work/job.yaml"
if [ "$stages" = "-" ]; then
    sed -i "/^hints:/d" "$work/job.yaml"
else
    cp -r "$stages" "$work/stages"
fi
# Name the resets where asked
# Without them a failing proof may find no relation between the registers and end with exit 2.
if [ -n "${EQUIVALENCE_RESET:-}" ]; then
    printf 'reset: {%s}\nreset_cycles: 4\n' "$EQUIVALENCE_RESET" >> "$work/job.yaml"
    echo "eqcheck: resets held for 4 cycles: $EQUIVALENCE_RESET"
fi
echo "eqcheck: proving $netlist against the RTL in $work"
cd "$work"
set +e
"${EQCHECK:-eqcheck}" --config job.yaml > run.log 2>&1
status=$?
set -e
tail -5 run.log
echo "eqcheck: exit $status"
exit $status
