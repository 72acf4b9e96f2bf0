#!/usr/bin/env python3
"""Compare the outline and pins of two abstracts of the block: SIZE, pin names, directions, uses and
shapes must be equal; antenna figures and obstructions may differ."""
import argparse
import re
import sys


def read_abstract(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        sys.exit("LEF COMPARE FAIL: no SIZE in %s" % path)
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.groups()
        direction = re.search(r"DIRECTION\s+(\S+)", body)
        use = re.search(r"USE\s+(\S+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"] and len(words) >= 2 and "PORT" not in words:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(float(value) for value in words[1:5])))
        pins[name] = (direction.group(1) if direction else None, use.group(1) if use else None, sorted(shapes))
    if not pins:
        sys.exit("LEF COMPARE FAIL: no pin read from %s" % path)
    return (float(size.group(1)), float(size.group(2))), pins


parser = argparse.ArgumentParser()
parser.add_argument("old")
parser.add_argument("new")
arguments = parser.parse_args()

old_size, old_pins = read_abstract(arguments.old)
new_size, new_pins = read_abstract(arguments.new)
faults = []
if old_size != new_size:
    faults.append("SIZE %s BY %s against %s BY %s" % (new_size + old_size))
for name in sorted(set(old_pins) | set(new_pins)):
    if name not in new_pins:
        faults.append("pin %s is missing" % name)
    elif name not in old_pins:
        faults.append("pin %s is new" % name)
    elif old_pins[name] != new_pins[name]:
        faults.append("pin %s differs in direction, use or shapes" % name)
shapes = sum(len(pin[2]) for pin in new_pins.values())
for fault in faults[:20]:
    print("  " + fault)
verdict = "FAIL" if faults else "PASS"
print("LEF COMPARE %s: SIZE %g BY %g, %d pins with %d shapes, %d differences"
      % (verdict, new_size[0], new_size[1], len(new_pins), shapes, len(faults)))
sys.exit(1 if faults else 0)
