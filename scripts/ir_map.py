import argparse
import csv
import math
import pathlib

import numpy

import ir_regions

parser = argparse.ArgumentParser(description="PNG maps of the static drop of each rail from the solver's voltage files")
parser.add_argument("folder")
parser.add_argument("--pixel-um", type=float, default=2.0)
parser.add_argument("--worst", type=int, default=8)
arguments = parser.parse_args()
folder = pathlib.Path(arguments.folder)

# LAYOUT
layout = ir_regions.read_layout(folder / "ir_layout.txt")
die = layout["die"]
macros = layout["macros"]
taps = layout["taps"]
limit_mv = layout["limit"]
supply = layout["supply"]
instances = ir_regions.read_instances(folder / "ir_instances.txt")
masters = {name: master for name, master, role, x, y, power in instances}

width = int(math.ceil((die[2] - die[0]) / arguments.pixel_um))
height = int(math.ceil((die[3] - die[1]) / arguments.pixel_um))


# Pixel of a point, rows from the top
def pixel(x, y):
    column = min(width - 1, max(0, int((x - die[0]) / arguments.pixel_um)))
    row = min(height - 1, max(0, height - 1 - int((y - die[1]) / arguments.pixel_um)))
    return row, column


# Colour of a drop as a share of the limit: blue, green, yellow, red at the limit, magenta above it
def colours(share):
    stops = numpy.array([0.0, 0.5, 0.75, 1.0])
    table = numpy.array([[40, 60, 200], [40, 180, 60], [240, 220, 40], [220, 30, 30]])
    result = numpy.stack([numpy.interp(share, stops, table[:, channel]) for channel in range(3)], axis=-1)
    result[share > 1.0] = [230, 0, 230]
    return result.astype(numpy.uint8)


def draw_box(image, box, colour):
    top, left = pixel(box[0], box[3])
    bottom, right = pixel(box[2], box[1])
    image[top, left:right + 1] = colour
    image[bottom, left:right + 1] = colour
    image[top:bottom + 1, left] = colour
    image[top:bottom + 1, right] = colour


# MAPS
# Each pixel takes the worst drop of the supply pins inside it; empty pixels take their worst neighbour's
for net in ("VDD", "VSS"):
    drops = numpy.full((height, width), numpy.nan)
    worst = []
    with open(folder / ("ir_%s.csv" % net)) as voltages:
        for record in csv.DictReader(voltages):
            voltage = float(record["Voltage"])
            drop = 1e3 * (supply - voltage if net == "VDD" else voltage)
            x = float(record["X location"])
            y = float(record["Y location"])
            row, column = pixel(x, y)
            if not drop <= drops[row, column]:
                drops[row, column] = drop
            worst.append((drop, record["Instance"], x, y))
    for step in range(6):
        empty = numpy.isnan(drops)
        if not empty.any():
            break
        padded = numpy.pad(drops, 1, constant_values=numpy.nan)
        neighbours = numpy.stack([padded[1 + dy:1 + dy + height, 1 + dx:1 + dx + width]
                                  for dy in (-1, 0, 1) for dx in (-1, 0, 1)])
        filled = numpy.nanmax(numpy.where(numpy.isnan(neighbours), -numpy.inf, neighbours), axis=0)
        filled[numpy.isinf(filled)] = numpy.nan
        drops[empty] = filled[empty]

    image = colours(numpy.nan_to_num(drops, nan=0.0) / limit_mv)
    image[numpy.isnan(drops)] = [60, 60, 60]
    for name, box in macros:
        draw_box(image, box, [255, 255, 255])
    for tap_net, x, y in taps:
        if tap_net == net:
            row, column = pixel(x, y)
            image[max(0, row - 6):row + 7, max(0, column - 6):column + 7] = [0, 0, 0]
            image[max(0, row - 3):row + 4, max(0, column - 3):column + 4] = [255, 255, 255]

    # Worst instance in a black ring; fillers draw no current and are passed over
    worst.sort(reverse=True)
    drawing = [entry for entry in worst if not entry[1].startswith("FILLER")]
    worst_drop, worst_instance, worst_x, worst_y = drawing[0]
    row, column = pixel(worst_x, worst_y)
    for angle in numpy.linspace(0.0, 2.0 * math.pi, 240):
        for radius in (9, 10, 11):
            ring_row = int(round(row + radius * math.sin(angle)))
            ring_column = int(round(column + radius * math.cos(angle)))
            if 0 <= ring_row < height and 0 <= ring_column < width:
                image[ring_row, ring_column] = [0, 0, 0]

    # Scale bar on the right: the drop from 0 at the bottom to 1.25 times the limit at the top
    bar = numpy.linspace(1.25, 0.0, height)[:, None] * numpy.ones((1, 24))
    gap = numpy.full((height, 8, 3), 255, dtype=numpy.uint8)
    legend = colours(bar)
    legend[int(height * 0.2)] = [0, 0, 0]
    target = folder / ("ir_%s.png" % net)
    ir_regions.write_png(target, numpy.ascontiguousarray(numpy.concatenate([image, gap, legend], axis=1)))

    # WORST PINS
    # Fillers draw no current, and each instance is listed once at its worst pin
    print("MAP %s %s: worst pin drop %.2f mV, limit %.2f mV" % (net, target, worst[0][0], limit_mv))
    name = worst_instance.replace("\\", "")
    print("WORST %s %.2f mV at (%.1f, %.1f) %s (%s), %s, %s; named cells near it: %s" % (
        net, worst_drop, worst_x, worst_y, name, masters.get(name, "master unknown"),
        ir_regions.region(worst_x, worst_y, macros), ir_regions.nearest_macro(worst_x, worst_y, macros),
        ir_regions.unit_near(worst_x, worst_y, instances)))
    listed = {}
    for drop, instance, x, y in worst:
        if len(listed) == arguments.worst:
            break
        if not instance.startswith("FILLER") and instance not in listed:
            listed[instance] = (drop, x, y)
    for instance, (drop, x, y) in listed.items():
        nearest = min(math.hypot(x - tap_x, y - tap_y) for tap_net, tap_x, tap_y in taps if tap_net == net)
        print("MAP %s %8.2f mV at (%7.1f, %7.1f) %6.0f um from the nearest tap  %s" % (net, drop, x, y, nearest,
                                                                                        instance))
