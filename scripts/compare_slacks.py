#!/usr/bin/env python3
"""Compare the endpoint slacks of two timing views, as written by endpoint_slacks.tcl."""
import argparse
import sys


def read_slacks(path):
    slacks = {}
    for line in open(path):
        fields = line.split()
        if len(fields) >= 5 and fields[-1] in ("(MET)", "(VIOLATED)"):
            slacks[fields[0]] = min(float(fields[-2]), slacks.get(fields[0], float("inf")))
    if not slacks:
        sys.exit("COMPARE FAIL: no endpoint read from %s" % path)
    return slacks


parser = argparse.ArgumentParser()
parser.add_argument("flow", help="the flow's view")
parser.add_argument("signoff", help="sign-off's view")
parser.add_argument("--below", type=float, default=1.0, help="endpoints whose sign-off slack is under this, ns")
arguments = parser.parse_args()

flow = read_slacks(arguments.flow)
signoff = read_slacks(arguments.signoff)
common = [name for name in signoff if name in flow]
if len(common) < 0.99 * len(signoff):
    sys.exit("COMPARE FAIL: only %d of %d sign-off endpoints are in the flow's view" % (len(common), len(signoff)))

near = sorted(common, key=lambda name: signoff[name])
near = [name for name in near if signoff[name] < arguments.below]
differences = sorted(signoff[name] - flow[name] for name in near)
if not differences:
    sys.exit("COMPARE FAIL: no endpoint under %.3f ns at sign-off" % arguments.below)
worst = near[0]
print("endpoints compared %d, under %.3f ns at sign-off %d" % (len(common), arguments.below, len(near)))
print("worst endpoint %s: flow %+.3f, sign-off %+.3f, difference %+.3f ns"
      % (worst, flow[worst], signoff[worst], signoff[worst] - flow[worst]))
print("sign-off less flow: least %+.3f, median %+.3f, largest %+.3f ns"
      % (differences[0], differences[len(differences) // 2], differences[-1]))
