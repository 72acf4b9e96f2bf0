#!/usr/bin/env python3
"""Core clock period of each mode, as sign-off read its constraints, against the release period."""
import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("timing", type=Path, help="sign-off's timing folder, with MODE/CORNER/effective.sdc")
parser.add_argument("--clock", default="core_clk")
parser.add_argument("--modes", nargs="+", default=["func", "mbist"])
parser.add_argument("--max-ns", type=float, required=True)
arguments = parser.parse_args()

clock_line = re.compile(r"^create_clock\s+-name\s+(\S+)\s+-period\s+([0-9.]+)\s")
failed = False
for mode in arguments.modes:
    constraints = sorted(arguments.timing.glob(f"{mode}/slow_*/effective.sdc"))
    if not constraints:
        print(f"FAIL {mode}: no constraints as read under {arguments.timing / mode}")
        failed = True
        continue
    periods = []
    for line in constraints[0].read_text().splitlines():
        match = clock_line.match(line)
        if match and match.group(1) == arguments.clock:
            periods.append(float(match.group(2)))
    if len(periods) != 1:
        print(f"FAIL {mode}: {len(periods)} definitions of {arguments.clock} in {constraints[0]}")
        failed = True
    elif periods[0] > arguments.max_ns + 1e-9:
        print(f"FAIL {mode}: {arguments.clock} period {periods[0]:.3f} ns over {arguments.max_ns:.3f} ns")
        failed = True
    else:
        print(f"pass {mode}: {arguments.clock} period {periods[0]:.3f} ns, at most {arguments.max_ns:.3f} ns")

print("PERIOD FAIL" if failed else "PERIOD PASS")
sys.exit(1 if failed else 0)
