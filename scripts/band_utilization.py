"""Standard-cell utilization of the floorplan's bands in a placed or routed DEF.

The core is cut at the macros' edges into horizontal bands (the north band under the north macro row,
each lane row's banks and the channel between them, the south band under the lowest banks) and
vertical columns (the west lanes, the spine, the east lanes and the strip east of them). Each cell of
that grid reports its height, the standard-cell area placed in it, its free area (its area less the
macros' and their halos' blockages) and the ratio of the two. Fill and decap cells do not count.
With a routed DEF it also reports the routing demand of each grid cell: the signal wire length on
Metal2 to Metal5 over the length that the routing tracks of those layers hold in its area.
"""
import argparse
import os
import re
import sys

parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("defs", nargs="+", help="one DEF, or several to compare side by side")
parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"))
arguments = parser.parse_args()

sizes = {}
macro = None
with open(arguments.lef) as lef:
    for line in lef:
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = (float(words[1]), float(words[3]))
if not sizes:
    sys.exit("BANDS FAIL: no cell sizes in %s" % arguments.lef)


def macro_size(master):
    path = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.ref/sg13g2_sram/lef", master + ".lef")
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["SIZE"]:
                return float(words[1]), float(words[3])
    sys.exit("BANDS FAIL: no SIZE in %s" % path)


component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
bank = re.compile(r"g_lane\\?\[(\d+)\\?\]\.u_lane\.u_bank_(pos|neg)\.u_macro$")
segment = re.compile(r"^\s*(?:\+ ROUTED|NEW)\s+(Metal[2-5])\s+\(\s*(-?\d+)\s+(-?\d+)[^)]*\)\s+\(\s*(\*|-?\d+)\s+(\*|-?\d+)")
# Track pitches of the platform's routing grid in the layers' preferred directions
PITCH = {"Metal2": 0.42, "Metal3": 0.48, "Metal4": 0.42, "Metal5": 0.48}
blockage = re.compile(r"^\s*-\s+PLACEMENT.*RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def read_def(path):
    units = None
    macros = []
    cells = []
    blockages = []
    rows = []
    wires = []
    section = None
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("ROW "):
                words = line.split()
                rows.append((int(words[3]) / units, int(words[4]) / units, int(words[7]) * int(words[11]) / units))
            elif line.startswith(("COMPONENTS", "BLOCKAGES", "NETS")):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section == "NETS":
                match = segment.match(line)
                if match:
                    layer, x1, y1, x2, y2 = match.groups()
                    x1, y1 = int(x1) / units, int(y1) / units
                    x2 = x1 if x2 == "*" else int(x2) / units
                    y2 = y1 if y2 == "*" else int(y2) / units
                    wires.append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            elif section == "BLOCKAGES":
                match = blockage.match(line)
                if match:
                    blockages.append(tuple(int(value) / units for value in match.groups()))
            elif section == "COMPONENTS":
                match = component.match(line)
                if not match:
                    continue
                name, master, _, x, y, _ = match.groups()
                x, y = int(x) / units, int(y) / units
                if master.startswith("RM_IHPSG13"):
                    width, height = macro_size(master)
                    found = bank.search(name)
                    macros.append((name, x, y, x + width, y + height, found.groups() if found else None))
                elif master in sizes and not master.startswith(("sg13g2_fill", "sg13g2_decap")):
                    width, height = sizes[master]
                    cells.append((x + width / 2, y + height / 2, width * height))
    if units is None or not rows:
        sys.exit("BANDS FAIL: %s has no units or rows" % path)
    row_height = sizes["sg13g2_inv_1"][1]
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[0] + r[2] for r in rows), max(r[1] for r in rows) + row_height)
    return core, macros, cells, blockages, wires


def overlap(box, left, bottom, right, top):
    width = min(box[2], right) - max(box[0], left)
    height = min(box[3], top) - max(box[1], bottom)
    return width * height if width > 0 and height > 0 else 0.0


def grid_of(core, macros):
    banks = [m for m in macros if m[5]]
    north = [m for m in macros if not m[5]]
    if not banks or not north:
        sys.exit("BANDS FAIL: no lane banks or north macros")
    west_left = min(m[1] for m in banks)
    west_right = max(m[3] for m in banks if m[1] == west_left)
    east_left = max(m[1] for m in banks)
    east_right = max(m[3] for m in banks)
    if east_left <= west_right:
        sys.exit("BANDS FAIL: the lane banks stand in one column")
    columns = [("west lanes", core[0], west_right), ("spine", west_right, east_left), ("east lanes", east_left, east_right),
               ("east strip", east_right, core[2])]
    # Lane rows by height: positive banks R0 above, negative banks MX below, both columns at one height
    levels = {(round(m[2], 2), round(m[4], 2), m[5][1]) for m in banks}
    positives = sorted([level for level in levels if level[2] == "pos"], key=lambda item: -item[0])
    negatives = sorted([level for level in levels if level[2] == "neg"], key=lambda item: -item[0])
    if len(positives) != len(negatives):
        sys.exit("BANDS FAIL: the lane rows do not pair")
    north_bottom = min(m[2] for m in north)
    bands = [("north band", positives[0][1], north_bottom)]
    for index, (positive, negative) in enumerate(zip(positives, negatives)):
        bands.append(("row %d banks" % index, negative[1], positive[1]))
        bands.append(("row %d channel" % index, negative[1], positive[0]))
        if index + 1 < len(positives):
            bands.append(("row %d to %d" % (index, index + 1), positives[index + 1][1], negative[0]))
    bands.append(("south band", core[1], negatives[-1][0]))
    return bands, columns


results = []
for path in arguments.defs:
    core, macros, cells, blockages, wires = read_def(path)
    bands, columns = grid_of(core, macros)
    table = []
    for band, bottom, top in bands:
        if band.endswith("banks"):
            continue
        line = []
        for column, left, right in columns:
            area = (right - left) * (top - bottom)
            blocked = sum(overlap(b, left, bottom, right, top) for b in blockages)
            blocked += sum(overlap(m[1:5], left, bottom, right, top) for m in macros)
            free = max(area - blocked, 0.0)
            used = sum(a for x, y, a in cells if left <= x < right and bottom <= y < top)
            wire = 0.0
            for x1, y1, x2, y2 in wires:
                if x1 == x2 and left <= x1 < right:
                    wire += max(0.0, min(y2, top) - max(y1, bottom))
                elif y1 == y2 and bottom <= y1 < top:
                    wire += max(0.0, min(x2, right) - max(x1, left))
            tracks = sum(area / pitch for pitch in PITCH.values())
            line.append((used, free, wire, tracks))
        table.append((band, top - bottom, line))
    results.append((path, columns, table))

for path, columns, table in results:
    print("BANDS %s" % path)
    routed = any(entry[2] for band, height, line in table for entry in line)
    print("%-16s %8s" % ("band", "height") + "".join(" %24s" % column[0] for column in columns) + " %24s" % "whole width")
    for band, height, line in table:
        text = "%-16s %8.2f" % (band, height)
        for used, free, wire, tracks in line + [tuple(sum(entry[index] for entry in line) for index in range(4))]:
            text += " %11.0f/%7.0f %4.0f%%" % (used, free, 100.0 * used / free if free > 0 else 0.0)
        print(text)
        if routed:
            text = "%-16s %8s" % ("  routing", "")
            for used, free, wire, tracks in line + [tuple(sum(entry[index] for entry in line) for index in range(4))]:
                text += " %11.0f/%7.0f %4.0f%%" % (wire / 1000, tracks / 1000, 100.0 * wire / tracks if tracks > 0 else 0.0)
            print(text)
    print("BANDS cells: placed standard-cell area / free area in um2; routing: Metal2 to Metal5 wire / track length in mm")
