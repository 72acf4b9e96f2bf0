import argparse
import csv
import pathlib

import numpy

import ir_regions

parser = argparse.ArgumentParser(description="local drop of each rail against the clock cells and SRAM pins around it")
parser.add_argument("folder")
parser.add_argument("--tile-um", type=float, default=10.0)
parser.add_argument("--pitch-um", type=float, default=60.0)
parser.add_argument("--tap-um", type=float, default=150.0)
parser.add_argument("--ring-um", type=float, default=50.0)
parser.add_argument("--cluster-um", type=float, default=20.0)
parser.add_argument("--peaks", type=int, default=6)
arguments = parser.parse_args()
folder = pathlib.Path(arguments.folder)

layout = ir_regions.read_layout(folder / "ir_layout.txt")
die = layout["die"]
instances = ir_regions.read_instances(folder / "ir_instances.txt")
tile = arguments.tile_um
columns = int(numpy.ceil((die[2] - die[0]) / tile))
rows = int(numpy.ceil((die[3] - die[1]) / tile))


def tile_of(x, y):
    return min(rows - 1, max(0, int((y - die[1]) / tile))), min(columns - 1, max(0, int((x - die[0]) / tile)))


# Sum of a tile map over a square of side 2 * reach + 1 tiles about each tile
def box_sum(values, reach):
    padded = numpy.pad(values, reach)
    total = numpy.zeros_like(values)
    for dy in range(2 * reach + 1):
        for dx in range(2 * reach + 1):
            total += padded[dy:dy + rows, dx:dx + columns]
    return total


# CELLS BY TILE
# Clock cells are the buffers and inverters on clock nets and the clock-gate copies
power = numpy.zeros((rows, columns))
clock_power = numpy.zeros((rows, columns))
clock_count = numpy.zeros((rows, columns))
for name, master, role, x, y, inst_power in instances:
    if role == "sram":
        continue
    row, column = tile_of(x, y)
    power[row, column] += inst_power
    if role in ("clock", "gate"):
        clock_power[row, column] += inst_power
        clock_count[row, column] += 1
cluster_reach = int(round(arguments.cluster_um / tile))
cluster_count = box_sum(clock_count, cluster_reach)
cluster_power = box_sum(clock_power, cluster_reach)
near_power = box_sum(power, cluster_reach)
cluster_area = ((2 * cluster_reach + 1) * tile) ** 2

for net in ("VDD", "VSS"):
    # DROP BY TILE
    # Worst drop of the supply pins in each tile
    drops = numpy.full((rows, columns), numpy.nan)
    sram_pins = []
    with open(folder / ("ir_%s.csv" % net)) as voltages:
        for record in csv.DictReader(voltages):
            voltage = float(record["Voltage"])
            drop = 1e3 * (layout["supply"] - voltage if net == "VDD" else voltage)
            x = float(record["X location"])
            y = float(record["Y location"])
            if "u_macro" in record["Instance"]:
                sram_pins.append((record["Instance"].replace("\\", ""), record["Terminal"], x, y, drop))
                continue
            row, column = tile_of(x, y)
            if not drop <= drops[row, column]:
                drops[row, column] = drop

    # LOCAL DROP
    # The background of a tile is the mean drop of tiles in opposite pairs about it: one strap pitch away
    # along the rails, and the same across them and on the diagonals, or a third or two thirds of that
    # across where an SRAM or its halo is in the way. A steady slope from the taps to the far corners, or
    # the field around a tap, cancels in such pairs, and the straps lie at the same place in each tile of
    # a pair; what is left is the drop that the current drawn near the tile adds.
    reach = int(round(arguments.pitch_um / tile))
    centres_x = die[0] + (numpy.arange(columns) + 0.5) * tile
    centres_y = die[1] + (numpy.arange(rows) + 0.5) * tile

    # The ring feeds the rails beside it directly, so tiles within the ring band take no part in a pair
    samples = drops.copy()
    edge = numpy.minimum.outer(numpy.minimum(centres_y - die[1], die[3] - centres_y),
                               numpy.minimum(centres_x - die[0], die[2] - centres_x))
    samples[edge < arguments.ring_um] = numpy.nan
    padded = numpy.pad(samples, reach, constant_values=numpy.nan)

    def shifted(dy, dx):
        return padded[reach + dy:reach + dy + rows, reach + dx:reach + dx + columns]

    total = numpy.zeros((rows, columns))
    pairs = numpy.zeros((rows, columns))
    across = [reach, 2 * reach // 3, reach // 3]
    for offsets in ([(0, reach)], [(dy, 0) for dy in across], [(dy, reach) for dy in across], [(dy, -reach) for dy in across]):
        taken = numpy.zeros((rows, columns), dtype=bool)
        for dy, dx in offsets:
            first, second = shifted(dy, dx), shifted(-dy, -dx)
            both = ~numpy.isnan(first) & ~numpy.isnan(second) & ~taken
            total += numpy.where(both, first + second, 0.0)
            pairs += both
            taken |= both
    background = numpy.where(pairs >= 1, total / numpy.maximum(2 * pairs, 1), numpy.nan)
    local = drops - background

    # Near a tap the drop rises steeply along the rails and slowly along the straps, which the pairs do
    # not cancel, so tiles there are left out
    for tap_net, tap_x, tap_y in layout["taps"]:
        if tap_net == net:
            distance = numpy.hypot(centres_x[None, :] - tap_x, centres_y[:, None] - tap_y)
            local[distance < arguments.tap_um] = numpy.nan
    valid = ~numpy.isnan(local)
    print("LOCAL %s: %d tiles of %.0f um more than %.0f um from a tap, local drop median %.3f mV, 99th percentile "
          "%.3f mV, largest %.3f mV" % (net, valid.sum(), tile, arguments.tap_um, numpy.median(local[valid]),
                                        numpy.percentile(local[valid], 99), local[valid].max()))

    # Correlation over the tiles with cells, of the local drop with the power and the clock cells around
    cells = valid & (near_power > 0)
    for label, values in (("cell power", near_power), ("clock cell power", cluster_power), ("clock cells", cluster_count)):
        coefficient = numpy.corrcoef(local[cells], values[cells])[0, 1]
        print("LOCAL %s: correlation of the local drop with the %s within %.0f um: %.2f" % (
            net, label, arguments.cluster_um, coefficient))

    # Local drop of the tiles by the clock cells around them
    order = numpy.argsort(cluster_count[cells])
    top_share = order[-max(1, len(order) // 100):]
    print("LOCAL %s: tiles with the densest 1%% of clock cells (%d or more within %.0f um): local drop mean %.3f mV, "
          "all tiles %.3f mV" % (net, cluster_count[cells][top_share].min(), arguments.cluster_um,
                                 local[cells][top_share].mean(), local[cells].mean()))

    # PEAKS
    # Largest local drops, one a 100 um square
    taken = []
    flat = numpy.argsort(numpy.where(valid, local, -numpy.inf), axis=None)[::-1]
    for index in flat:
        row, column = divmod(int(index), columns)
        if any(abs(row - other_row) * tile < 100 and abs(column - other_column) * tile < 100 for other_row, other_column in taken):
            continue
        taken.append((row, column))
        x = die[0] + (column + 0.5) * tile
        y = die[1] + (row + 0.5) * tile
        print("PEAK %s local %.3f mV over %.3f mV at (%.0f, %.0f), %s; within %.0f um: %d clock cells %.3f mW of %.3f mW "
              "(%.0f%%), power density %.2f of the core mean; %s" % (
                  net, local[row, column], background[row, column], x, y, ir_regions.region(x, y, layout["macros"]),
                  arguments.cluster_um, cluster_count[row, column], 1e3 * cluster_power[row, column],
                  1e3 * near_power[row, column], 100 * cluster_power[row, column] / max(near_power[row, column], 1e-12),
                  near_power[row, column] / cluster_area / (power.sum() / ((die[2] - die[0]) * (die[3] - die[1]))),
                  ir_regions.unit_near(x, y, instances)))
        if len(taken) == arguments.peaks:
            break

    # Densest clock-cell clusters and their local drop
    taken = []
    flat = numpy.argsort(cluster_count, axis=None)[::-1]
    for index in flat:
        row, column = divmod(int(index), columns)
        if any(abs(row - other_row) * tile < 100 and abs(column - other_column) * tile < 100 for other_row, other_column in taken):
            continue
        taken.append((row, column))
        x = die[0] + (column + 0.5) * tile
        y = die[1] + (row + 0.5) * tile
        near = local[max(0, row - cluster_reach):row + cluster_reach + 1, max(0, column - cluster_reach):column + cluster_reach + 1]
        print("CLUSTER %s %d clock cells %.3f mW within %.0f um of (%.0f, %.0f), %s: local drop up to %.3f mV over %.3f mV" % (
            net, cluster_count[row, column], 1e3 * cluster_power[row, column], arguments.cluster_um, x, y,
            ir_regions.region(x, y, layout["macros"]), numpy.nanmax(near) if numpy.isfinite(near).any() else numpy.nan, background[row, column]))
        if len(taken) == arguments.peaks:
            break

    # SRAM PINS
    # Each bank's supply pins against the worst standard-cell drop within 60 um of the SRAM
    for name, box in layout["macros"]:
        pins = [entry for entry in sram_pins if entry[0] == name]
        if not pins:
            continue
        first_row, first_column = tile_of(box[0] - 60, box[1] - 60)
        last_row, last_column = tile_of(box[2] + 60, box[3] + 60)
        around = drops[first_row:last_row + 1, first_column:last_column + 1]
        print("SRAM %s %s: pins %s, worst cell drop within 60 um %.3f mV" % (
            net, ir_regions.macro_label(name), ", ".join("%s %.3f mV" % (entry[1], entry[4]) for entry in pins),
            numpy.nanmax(around)))

    # PICTURE
    # Local drop from 0 (white) to 1 mV and over (dark red), tiles left out in grey, SRAMs outlined,
    # clock cells as blue dots; four pixels a tile, north at the top
    scale = 4
    share = numpy.clip(numpy.nan_to_num(local, nan=0.0), 0.0, 1.0)[..., None]
    image = (255 * (1 - share) + share * numpy.array([150, 0, 0])).astype(numpy.uint8)
    image[numpy.isnan(local)] = [200, 200, 200]
    image = numpy.repeat(numpy.repeat(image, scale, axis=0), scale, axis=1)
    height, width = image.shape[:2]
    for name, master, role, x, y, inst_power in instances:
        if role in ("clock", "gate"):
            row = min(height - 2, int((y - die[1]) / tile * scale))
            column = min(width - 2, int((x - die[0]) / tile * scale))
            image[row:row + 2, column:column + 2] = [30, 80, 230]
    for name, box in layout["macros"]:
        left, right = int((box[0] - die[0]) / tile * scale), min(width - 1, int((box[2] - die[0]) / tile * scale))
        bottom, top = int((box[1] - die[1]) / tile * scale), min(height - 1, int((box[3] - die[1]) / tile * scale))
        image[bottom, left:right + 1] = image[top, left:right + 1] = [0, 0, 0]
        image[bottom:top + 1, left] = image[bottom:top + 1, right] = [0, 0, 0]
    ir_regions.write_png(folder / ("ir_local_%s.png" % net), numpy.ascontiguousarray(image[::-1]))
