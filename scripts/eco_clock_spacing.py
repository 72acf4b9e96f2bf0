import argparse
import math
import os
import re
import sys
from collections import defaultdict

import odb
from openroad import Design, Tech

BUCKET = 10000              # index cell in database units


def lef_files(macros):
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    files = [os.path.join(platform, "sg13g2_tech.lef"), os.path.join(platform, "sg13g2_stdcell.lef")]
    for macro in macros:
        path = os.path.join(platform, f"{macro}.lef")
        files.append(path if os.path.exists(path) else os.path.join(kit, f"{macro}.lef"))
    missing = [path for path in files if not os.path.exists(path)]
    if missing:
        raise SystemExit(f"eco_clock_spacing: missing LEF {missing}")
    return files


# WIRE SHAPES
# Segments and the metal of each via, as (layer name, box) in database units
def via_boxes(via, x, y):
    outline = via.getBBox()
    boxes = []
    for box in via.getBoxes():
        layer = box.getTechLayer()
        if layer.getType() == "ROUTING":
            boxes.append((layer.getName(), (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)))
    return boxes


def net_shapes(net):
    wire = net.getWire()
    if wire is None:
        return []
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if not shape.isVia():
                shapes.append((shape.getTechLayer().getName(), (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())))
                continue
            via = shape.getTechVia() or shape.getVia()
            outline = via.getBBox()
            shapes += via_boxes(via, shape.xMin() - outline.xMin(), shape.yMin() - outline.yMin())
    return shapes


# RULED CLOCK WIRES
# The routing statements of the DEF that carry a net's non-default rule. A statement marked TAPER, near
# a pin, keeps the default rule. The database keeps no rule on a branch that starts on a tapered path,
# so the statements are read from the DEF text.
POINT = re.compile(r"\( (\S+) (\S+)(?: \S+)? \)")


def ruled_clock_shapes(definition, block, tech):
    nets = {}
    with open(definition) as handle:
        inside = False
        name = None
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            start = re.match(r"^\s*- (\S+)", line)
            if start:
                name = start.group(1)
                continue
            statement = re.match(r"^\s*(?:\+ ROUTED|NEW) (\S+) (.*)$", line)
            if statement and name is not None:
                nets.setdefault(name, []).append((statement.group(1), statement.group(2)))
    shapes = {}
    for net in block.getNets():
        rule = net.getNonDefaultRule()
        if net.getSigType() != "CLOCK" or rule is None:
            continue
        found = []
        for layer_name, text in nets.get(net.getName(), []):
            if text.startswith("TAPER"):
                continue
            layer = tech.getDB().getTech().findLayer(layer_name)
            layer_rule = rule.getLayerRule(layer)
            half = (layer_rule.getWidth() if layer_rule else layer.getWidth()) // 2
            points = []
            for x, y in POINT.findall(text):
                x = points[-1][0] if x == "*" else int(x)
                y = points[-1][1] if y == "*" else int(y)
                points.append((x, y))
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                found.append((layer_name, (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)))
            via = re.search(r"\) (\w+)\s*;?\s*$", text)
            if via and points and via.group(1) not in ("RECT", "MASK"):
                definition_via = tech.getDB().getTech().findVia(via.group(1)) or block.findVia(via.group(1))
                if definition_via is None:
                    raise SystemExit(f"CLOCK SPACING FAIL: unknown via {via.group(1)} on {net.getName()}")
                found += via_boxes(definition_via, *points[-1])
            rect = re.search(r"RECT \( (\S+) (\S+) (\S+) (\S+) \)", text)
            if rect and points:
                x, y = points[0]
                dx1, dy1, dx2, dy2 = (int(value) for value in rect.groups())
                found.append((layer_name, (x + dx1, y + dy1, x + dx2, y + dy2)))
        shapes[net.getName()] = (rule, found)
    return shapes


# One database a layout, so that the released and the changed DEF can be read side by side
def read_block(definition, macros):
    tech = Tech()
    for path in lef_files(macros):
        tech.readLef(path)
    design = Design(tech)
    design.readDef(definition)
    return tech, design.getBlock()


def gap(first, second):
    dx = max(0, first[0] - second[2], second[0] - first[2])
    dy = max(0, first[1] - second[3], second[1] - first[3])
    return math.hypot(dx, dy)


def main():
    parser = argparse.ArgumentParser(description="Spacing of changed signal wires from clock wires that carry a non-default rule")
    parser.add_argument("definition", help="routed DEF")
    parser.add_argument("--nets", required=True, help="file of the changed nets, the name first on each line")
    parser.add_argument("--released", help="released DEF: shapes that a changed net already had there are not new")
    parser.add_argument("--macros", nargs="+", required=True)
    parser.add_argument("--faults", help="file for each fault's net, layer and the clock wire's box grown by the rule, in database units")
    arguments = parser.parse_args()

    with open(arguments.nets) as handle:
        names = [line.split()[0] for line in handle if line.strip()]
    if not names:
        raise SystemExit(f"CLOCK SPACING FAIL: no changed nets listed in {arguments.nets}")

    tech, block = read_block(arguments.definition, arguments.macros)
    released = {}
    if arguments.released:
        _, released_block = read_block(arguments.released, arguments.macros)
        for name in names:
            net = released_block.findNet(name)
            if net is not None:
                released[name] = set(net_shapes(net))
    layers = [layer for layer in tech.getDB().getTech().getLayers() if layer.getType() == "ROUTING"]

    # CLOCK WIRES
    # Each clock net's own rule gives the spacing that other wires keep from it, layer by layer
    index = defaultdict(list)
    rules = {}
    clock_nets = 0
    for clock_name, (rule, shapes) in ruled_clock_shapes(arguments.definition, block, tech).items():
        clock_nets += 1
        spacing = {}
        for layer in layers:
            layer_rule = rule.getLayerRule(layer)
            if layer_rule is not None:
                spacing[layer.getName()] = layer_rule.getSpacing()
        rules[rule.getName()] = spacing
        for layer_name, box in shapes:
            if layer_name not in spacing:
                continue
            reach = spacing[layer_name]
            for x in range((box[0] - reach) // BUCKET, (box[2] + reach) // BUCKET + 1):
                for y in range((box[1] - reach) // BUCKET, (box[3] + reach) // BUCKET + 1):
                    index[(layer_name, x, y)].append((clock_name, box, reach))
    if not clock_nets:
        raise SystemExit(f"CLOCK SPACING FAIL: no clock net of {arguments.definition} carries a non-default rule")
    units = block.getDbUnitsPerMicron()
    for name, spacing in sorted(rules.items()):
        print(f"CLOCK SPACING rule {name}: " + ", ".join(f"{layer} {value / units:.3f} um" for layer, value in spacing.items()))

    # CHANGED WIRES
    checked_nets = 0
    checked_shapes = 0
    kept_shapes = 0
    faults = []
    areas = []
    worst = None
    for name in names:
        net = block.findNet(name)
        if net is None:
            faults.append(f"{name}: no such net in {arguments.definition}")
            continue
        if net.getSigType() == "CLOCK":
            continue
        shapes = [shape for shape in net_shapes(net) if shape not in released.get(name, ())]
        kept_shapes += len(net_shapes(net)) - len(shapes)
        if not shapes:
            continue
        checked_nets += 1
        for layer_name, box in shapes:
            checked_shapes += 1
            seen = set()
            keys = [(layer_name, x, y) for x in range(box[0] // BUCKET, box[2] // BUCKET + 1)
                    for y in range(box[1] // BUCKET, box[3] // BUCKET + 1)]
            for key in keys:
                for clock_name, clock_box, reach in index.get(key, []):
                    if (clock_name, clock_box) in seen:
                        continue
                    seen.add((clock_name, clock_box))
                    distance = gap(box, clock_box)
                    if worst is None or distance - reach < worst[0]:
                        worst = (distance - reach, name, clock_name, layer_name, distance, reach)
                    if distance < reach:
                        areas.append(f"{name} {layer_name} {clock_box[0] - reach} {clock_box[1] - reach} "
                                     f"{clock_box[2] + reach} {clock_box[3] + reach}")
                        faults.append(f"{name} on {layer_name} at ({box[0] / units:.3f}, {box[1] / units:.3f}) is "
                                      f"{distance / units:.3f} um from clock net {clock_name}, rule {reach / units:.3f} um")

    print(f"CLOCK SPACING {checked_shapes} new shapes of {checked_nets} changed signal nets against {clock_nets} clock "
          f"nets with a non-default rule ({kept_shapes} shapes as released)")
    if worst is not None:
        print(f"CLOCK SPACING closest: {worst[1]} to {worst[2]} on {worst[3]}, {worst[4] / units:.3f} um against "
              f"{worst[5] / units:.3f} um")
    if arguments.faults:
        with open(arguments.faults, "w") as handle:
            handle.write("".join(area + "\n" for area in areas))
    for fault in faults:
        print(f"CLOCK SPACING FAULT {fault}")
    if faults:
        print(f"CLOCK SPACING FAIL: {len(faults)} places")
        return 1
    if not checked_shapes:
        print("CLOCK SPACING FAIL: no wire of the changed nets was checked")
        return 1
    print("CLOCK SPACING PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
