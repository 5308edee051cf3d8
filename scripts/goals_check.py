#!/usr/bin/env python3
"""Clock skew and overflow goals of the finished layout"""

import argparse
import re
import sys

FLOPS = re.compile(r"^skew: \d+ flops of core_clk, \S+ to \S+ ns, mean \S+ ns, skew (\S+) ns$")
PORTS = re.compile(r"^skew: port register skew (\S+) ns")
CFG_PORTS = re.compile(r"^skew: cfg_clk port register skew (\S+) ns")
OVERFLOW = re.compile(r"^overflow: (\d+) tracks on (\d+) gcell edges")


def find(path, pattern):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        return None, str(error)
    for line in lines:
        match = pattern.match(line)
        if match:
            return match, line
    return None, f"no line of the form '{pattern.pattern}' in {path}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("skew_log")
    parser.add_argument("overflow_log")
    parser.add_argument("--clock-skew", type=float, required=True)
    parser.add_argument("--port-skew", type=float, required=True)
    parser.add_argument("--overflow", type=int, default=0)
    args = parser.parse_args()

    failed = False
    checks = [
        ("clock skew", args.skew_log, FLOPS, args.clock_skew, "ns"),
        ("port register skew", args.skew_log, PORTS, args.port_skew, "ns"),
        ("cfg_clk port register skew", args.skew_log, CFG_PORTS, args.port_skew, "ns"),
        ("global-route overflow", args.overflow_log, OVERFLOW, args.overflow, "tracks"),
    ]
    for name, path, pattern, limit, unit in checks:
        match, line = find(path, pattern)
        if match is None:
            print(f"goals: FAIL, {name}: {line}")
            failed = True
            continue
        value = float(match.group(1))
        verdict = "pass" if value <= limit else "FAIL"
        failed |= verdict == "FAIL"
        print(f"goals: {verdict} {name} {match.group(1)} {unit}, at most {limit} ({path})")
    if failed:
        print("goals: FAIL")
        return 1
    print("goals: PASS, clock skew, port register skew of both clocks and overflow within their goals")
    return 0


if __name__ == "__main__":
    sys.exit(main())
