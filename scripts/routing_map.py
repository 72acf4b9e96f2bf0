"""Routing demand map of a routed DEF: signal wire on Metal2 to Metal5 over the track length of each tile.

Each tile of the die (default 28.8 um, a square of the global router's gcell size) reports
the signal wire length that the DEF routes through it on Metal2 to Metal5 against the length that those
layers' tracks hold there. The map is written as a PNG, blue at no use through green and yellow to red at
the scale's top, with the macros outlined in white; the text output gives the share of tiles over each
step and the fullest tiles.
"""
import argparse
import pathlib
import re
import sys

import numpy

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import ir_regions  # noqa: E402  (its PNG writer)

parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("def_file")
parser.add_argument("png")
parser.add_argument("--tile", type=float, default=28.8, help="tile size in um")
parser.add_argument("--top", type=float, default=0.6, help="share of the tracks drawn red")
parser.add_argument("--scale", type=float, default=0.4, help="pixels per um")
arguments = parser.parse_args()

PITCH = {"Metal2": 0.42, "Metal3": 0.48, "Metal4": 0.42, "Metal5": 0.48}
segment = re.compile(r"^\s*(?:\+ ROUTED|NEW)\s+(Metal[2-5])\s+\(\s*(-?\d+)\s+(-?\d+)[^)]*\)\s+\(\s*(\*|-?\d+)\s+(\*|-?\d+)")
component = re.compile(r"^\s*-\s+(\S+)\s+(RM_IHPSG13_\S+)\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")

units = None
die = None
wires = []
macros = []
section = None
with open(arguments.def_file) as text:
    for line in text:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = (numbers[0] / units, numbers[1] / units, numbers[2] / units, numbers[3] / units)
        elif line.startswith(("NETS", "COMPONENTS")):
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
        elif section == "COMPONENTS":
            match = component.match(line)
            if match:
                macros.append((int(match.group(3)) / units, int(match.group(4)) / units, match.group(2)))
if units is None or die is None or not wires:
    sys.exit("ROUTING MAP FAIL: %s has no units, die area or routed signal wires" % arguments.def_file)

columns = int(numpy.ceil((die[2] - die[0]) / arguments.tile))
rows = int(numpy.ceil((die[3] - die[1]) / arguments.tile))
use = numpy.zeros((rows, columns))
for x1, y1, x2, y2 in wires:
    if x1 == x2:
        column = min(int((x1 - die[0]) / arguments.tile), columns - 1)
        start, end = y1, y2
        while start < end:
            row = min(int((start - die[1]) / arguments.tile), rows - 1)
            edge = min(end, die[1] + (row + 1) * arguments.tile)
            use[row, column] += edge - start
            start = edge if edge > start else end
    else:
        row = min(int((y1 - die[1]) / arguments.tile), rows - 1)
        start, end = x1, x2
        while start < end:
            column = min(int((start - die[0]) / arguments.tile), columns - 1)
            edge = min(end, die[0] + (column + 1) * arguments.tile)
            use[row, column] += edge - start
            start = edge if edge > start else end
capacity = sum(arguments.tile * arguments.tile / pitch for pitch in PITCH.values())
share = use / capacity

# IMAGE
# One block of pixels a tile, the die's north at the top
size = max(1, int(round(arguments.tile * arguments.scale)))
image = numpy.zeros((rows * size, columns * size, 3), numpy.uint8)
level = numpy.clip(share / arguments.top, 0.0, 1.0)
stops = numpy.array([[30, 60, 200], [40, 180, 80], [240, 220, 40], [220, 40, 30]], float)
position = level * (len(stops) - 1)
lower = numpy.minimum(position.astype(int), len(stops) - 2)
fraction = (position - lower)[..., None]
colours = (stops[lower] * (1 - fraction) + stops[lower + 1] * fraction).astype(numpy.uint8)
for row in range(rows):
    for column in range(columns):
        image[(rows - 1 - row) * size:(rows - row) * size, column * size:(column + 1) * size] = colours[row, column]
lef_root = pathlib.Path(__import__("os").environ.get("PDK_ROOT", "")) / "ihp-sg13g2/libs.ref/sg13g2_sram/lef"
for x, y, master in macros:
    width = height = None
    for line in open(lef_root / (master + ".lef")):
        words = line.split()
        if words[:1] == ["SIZE"]:
            width, height = float(words[1]), float(words[3])
            break
    left = int((x - die[0]) * size / arguments.tile)
    right = min(int((x + width - die[0]) * size / arguments.tile), columns * size - 1)
    top = max(rows * size - 1 - int((y + height - die[1]) * size / arguments.tile), 0)
    bottom = min(rows * size - 1 - int((y - die[1]) * size / arguments.tile), rows * size - 1)
    image[top, left:right + 1] = 255
    image[bottom, left:right + 1] = 255
    image[top:bottom + 1, left] = 255
    image[top:bottom + 1, right] = 255
ir_regions.write_png(pathlib.Path(arguments.png), numpy.ascontiguousarray(image))

print("ROUTING MAP %s: %d x %d tiles of %.1f um, Metal2 to Metal5 wire over track length" % (
    arguments.def_file, columns, rows, arguments.tile))
for step in (0.3, 0.4, 0.5, 0.6):
    print("ROUTING MAP tiles over %.0f%%: %.2f%%" % (100 * step, 100.0 * (share > step).mean()))
order = numpy.argsort(share, axis=None)[::-1][:5]
for index in order:
    row, column = divmod(int(index), columns)
    print("ROUTING MAP fullest tile at (%.1f, %.1f) um: %.0f%%" % (
        die[0] + column * arguments.tile, die[1] + row * arguments.tile, 100 * share[row, column]))
