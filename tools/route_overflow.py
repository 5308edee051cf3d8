#!/usr/bin/env python3
"""Global-route overflow after the route stage's repair"""

import re
import sys

# The route stage prints the two marker lines around its incremental global route. The
# router reports edges over the adjusted capacity as GRT-9010 and is silent when there
# are none.
START = "route: repair on the global routes"
END = "route: global routes repaired"
OVERFLOW = re.compile(r"\[INFO GRT-9010\] (\d+) gcell edges? exceeds? the adjusted capacity by (\d+) tracks?")


def main():
    if len(sys.argv) != 2:
        print("overflow: FAIL, usage: route_overflow.py ROUTE_LOG")
        return 1
    try:
        lines = open(sys.argv[1]).read().splitlines()
    except OSError as error:
        print(f"overflow: FAIL, {error}")
        return 1
    if START not in lines or END not in lines or lines.index(END) < lines.index(START):
        print(f"overflow: FAIL, {sys.argv[1]} has no repaired global route between its markers")
        return 1
    section = lines[lines.index(START):lines.index(END)]
    edges = 0
    tracks = 0
    for line in section:
        if "GRT-9010" not in line:
            continue
        match = OVERFLOW.search(line)
        if not match:
            print(f"overflow: FAIL, unparsed line: {line}")
            return 1
        edges = int(match.group(1))
        tracks = int(match.group(2))
    print(f"overflow: {tracks} tracks on {edges} gcell edges after the route stage's repair")
    return 0


if __name__ == "__main__":
    sys.exit(main())
