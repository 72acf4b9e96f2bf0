#!/usr/bin/env python3
"""Compare the outline and pins of two abstracts of the block: SIZE, pin names, directions, uses and
shapes must be equal; antenna figures and obstructions may differ.

With --derivative the second abstract is a derivative of the first in another outline: its SIZE must
differ, and every pin must keep its name, direction and use, and each of its shapes its layer, width and
height on the same side of the outline; shapes on the north and south sides keep their x places."""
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


def side(size, rect):
    """Edge of the outline nearest to a shape"""
    x1, y1, x2, y2 = rect
    distances = {"west": x1, "east": size[0] - x2, "south": y1, "north": size[1] - y2}
    return min(distances, key=distances.get)


def derivative_shape(size, shape):
    """What a derivative keeps of a shape: layer, width, height, side, and x on the north and south sides"""
    layer, rect = shape
    edge = side(size, rect)
    x = (round(rect[0], 3), round(rect[2], 3)) if edge in ("north", "south") else None
    return (layer, round(rect[2] - rect[0], 3), round(rect[3] - rect[1], 3), edge, x)


parser = argparse.ArgumentParser()
parser.add_argument("old")
parser.add_argument("new")
parser.add_argument("--derivative", action="store_true",
                    help="the new abstract is a derivative in another outline (see above)")
arguments = parser.parse_args()

old_size, old_pins = read_abstract(arguments.old)
new_size, new_pins = read_abstract(arguments.new)
faults = []
if arguments.derivative:
    if old_size == new_size:
        faults.append("SIZE %s BY %s is the original's" % new_size)
elif old_size != new_size:
    faults.append("SIZE %s BY %s against %s BY %s" % (new_size + old_size))
for name in sorted(set(old_pins) | set(new_pins)):
    if name not in new_pins:
        faults.append("pin %s is missing" % name)
    elif name not in old_pins:
        faults.append("pin %s is new" % name)
    elif arguments.derivative:
        old_direction, old_use, old_shapes = old_pins[name]
        new_direction, new_use, new_shapes = new_pins[name]
        if (old_direction, old_use) != (new_direction, new_use):
            faults.append("pin %s differs in direction or use" % name)
        elif sorted(derivative_shape(old_size, shape) for shape in old_shapes) != \
                sorted(derivative_shape(new_size, shape) for shape in new_shapes):
            faults.append("pin %s differs in layer, width, side or north and south x" % name)
    elif old_pins[name] != new_pins[name]:
        faults.append("pin %s differs in direction, use or shapes" % name)
shapes = sum(len(pin[2]) for pin in new_pins.values())
for fault in faults[:20]:
    print("  " + fault)
verdict = "FAIL" if faults else "PASS"
print("LEF COMPARE %s%s: SIZE %g BY %g, %d pins with %d shapes, %d differences"
      % ("derivative " if arguments.derivative else "", verdict, new_size[0], new_size[1], len(new_pins), shapes, len(faults)))
sys.exit(1 if faults else 0)
