#!/usr/bin/env python3
"""Copy of an extraction without the parasitics of one clock net, for the clock check's planted failure."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("spef")
parser.add_argument("damaged")
parser.add_argument("--net", default="clknet_", help="first net whose name starts with this loses its parasitics")
args = parser.parse_args()

with open(args.spef) as file:
    text = file.read()

# NAME MAP
start = text.find("*NAME_MAP")
if start < 0:
    sys.exit(f"{args.spef} has no name map")
names = {}
for match in re.finditer(r"^(\*\d+) (\S+)$", text[start:text.find("*D_NET", start)], re.MULTILINE):
    names[match.group(2)] = match.group(1)
chosen = sorted((name for name in names if name.startswith(args.net)), key=len)
if not chosen:
    sys.exit(f"no net named {args.net}* in {args.spef}")
net = chosen[0]

# NET REMOVED
block = re.compile(r"^\*D_NET " + re.escape(names[net]) + r" .*?^\*END\n", re.MULTILINE | re.DOTALL)
damaged, count = block.subn("", text, count=1)
if count != 1:
    sys.exit(f"no parasitics of {net} in {args.spef}")
with open(args.damaged, "w") as file:
    file.write(damaged)
print(f"DAMAGE parasitics of {net} removed")
