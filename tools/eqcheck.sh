#!/bin/bash
# Equivalence of a layout netlist with the RTL

set -euo pipefail
file_list=$1
netlist=$2
stages=$3
work=$4
threads=${NUM_THREADS:-8}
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
cp -r "$stages" "$work/stages"

# Fill in the job
liberty=$(printf "'%s', " $cells $srams)
sed -e "s|@LIBERTY@|${liberty%, }|" -e "s|@THREADS@|$threads|" tools/eqcheck.yaml > "$work/job.yaml"
echo "eqcheck: proving $netlist against the RTL in $work"
cd "$work"
set +e
"${EQCHECK:-eqcheck}" --config job.yaml > run.log 2>&1
status=$?
set -e
tail -5 run.log
echo "eqcheck: exit $status"
exit $status
