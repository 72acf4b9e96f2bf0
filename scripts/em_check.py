import argparse
import collections
import csv
import math
import pathlib
import re
import sys

parser = argparse.ArgumentParser(description="current of every supply wire and via against the technology LEF's limits")
parser.add_argument("folder")
parser.add_argument("--lef", required=True)
parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
parser.add_argument("--limit-scale", type=float, default=1.0)
parser.add_argument("--worst", type=int, default=5)
arguments = parser.parse_args()
folder = pathlib.Path(arguments.folder)
failures = []

# LIMITS
# DCCURRENTDENSITY AVERAGE of each layer: mA per um of width on a routing layer, mA per cut on a cut
# layer. The kit's process specification gives the same figures per via, so a cut layer's value is
# taken per cut and not per square micron. Any other form of the statement is refused.
limits = {}
kinds = {}
text = re.sub(r"#[^\n]*", "", pathlib.Path(arguments.lef).read_text())
for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
    name, body = match.group(1), match.group(2)
    kind = re.search(r"\bTYPE\s+(\w+)\s*;", body)
    if kind:
        kinds[name] = kind.group(1)
    statements = re.findall(r"\bDCCURRENTDENSITY\b([^;]*);", body)
    if not statements:
        continue
    value = re.fullmatch(r"\s*AVERAGE\s+([0-9.eE+-]+)\s*", statements[0])
    if len(statements) != 1 or not value:
        sys.exit("EM FAIL: unread DCCURRENTDENSITY statement of %s: %s" % (name, statements))
    limits[name] = float(value.group(1)) * arguments.limit_scale
if not limits:
    sys.exit("EM FAIL: no DCCURRENTDENSITY in %s" % arguments.lef)


# SHAPES
# Rectangles of one net by layer in buckets of 20 um, with their owner: grid, sram or cell
BUCKET = 20.0
TOLERANCE = 0.002


def bucket_range(low, high):
    return range(int(math.floor(low / BUCKET)), int(math.floor(high / BUCKET)) + 1)


def read_shapes(net):
    path = folder / ("em_shapes_%s.txt" % net)
    if not path.exists():
        sys.exit("EM FAIL: no shapes of %s (%s)" % (net, path))
    wires = collections.defaultdict(lambda: collections.defaultdict(list))
    vias = collections.defaultdict(list)
    via_buckets = collections.defaultdict(lambda: collections.defaultdict(list))
    for line in path.read_text().splitlines():
        words = line.split()
        if words[0] == "wire" and len(words) == 7:
            owner, layer = words[1], words[2]
            box = tuple(float(value) for value in words[3:7])
            for bx in bucket_range(box[0], box[2]):
                for by in bucket_range(box[1], box[3]):
                    wires[layer][bx, by].append((owner, box))
        elif words[0] == "via" and len(words) == 10:
            cut, bottom, top = words[1:4]
            box = tuple(float(value) for value in words[5:9])
            via = {"cut": cut, "layers": (bottom, top), "cuts": int(words[4]), "box": box, "rows": []}
            vias[bottom, top].append(via)
            for layer in (bottom, top):
                for bx in bucket_range(box[0], box[2]):
                    for by in bucket_range(box[1], box[3]):
                        wires[layer][bx, by].append(("grid", box))
                        via_buckets[bottom, top][bx, by].append(via)
        else:
            sys.exit("EM FAIL: unread line in %s: %s" % (path, line))
    return wires, vias, via_buckets


def inside(box, x, y):
    return (box[0] - TOLERANCE <= x <= box[2] + TOLERANCE) and (box[1] - TOLERANCE <= y <= box[3] + TOLERANCE)


def containing(wires, layer, x, y):
    key = (int(math.floor(x / BUCKET)), int(math.floor(y / BUCKET)))
    return [(owner, box) for owner, box in wires[layer].get(key, []) if inside(box, x, y)]


# Width of a shape: its narrower side, also for a segment that crosses a rail or a strap, where the
# current enters over a length that the solver does not tell
def width_of(box):
    return min(box[2] - box[0], box[3] - box[1])


# Owner and width of a wire segment: the widest shape of the first owner that holds both ends; a
# segment that runs from one shape into the next takes the narrower end
def wire_width(wires, layer, x0, y0, x1, y1):
    at_start = containing(wires, layer, x0, y0)
    at_end = containing(wires, layer, x1, y1)
    for owner in ("grid", "sram", "cell"):
        start = [box for shape_owner, box in at_start if shape_owner == owner]
        end = [box for shape_owner, box in at_end if shape_owner == owner]
        both = [box for box in start if box in end]
        if both:
            return owner, max(width_of(box) for box in both)
        if start and end:
            return owner, min(max(width_of(box) for box in start), max(width_of(box) for box in end))
    if at_start or at_end:
        return "cell", None
    return None, None


# Via of a connection: one that holds an end, else the nearest within the solver's node pitch
def find_via(vias, via_buckets, layers, x0, y0, x1, y1):
    candidates = []
    for x, y in ((x0, y0), (x1, y1)):
        key = (int(math.floor(x / BUCKET)), int(math.floor(y / BUCKET)))
        candidates.extend(via for via in via_buckets[layers].get(key, []) if inside(via["box"], x, y))
    if candidates:
        return candidates[0]
    best = None
    for via in vias[layers]:
        box = via["box"]
        distance = min(math.hypot(max(box[0] - x, 0, x - box[2]), max(box[1] - y, 0, y - box[3])) for x, y in ((x0, y0), (x1, y1)))
        if distance <= 10.0 and (best is None or distance < best[0]):
            best = (distance, via)
    return best[1] if best else None


# CURRENTS
# Worst element of each class: (ratio, current mA, width um or cuts, x, y)
worst = {}
counts = collections.Counter()
over = []
unjudged = collections.Counter()
unjudged_worst = {}
ranked = []

for net in arguments.nets:
    wires, vias, via_buckets = read_shapes(net)
    path = folder / ("em_%s.csv" % net)
    if not path.exists():
        sys.exit("EM FAIL: no currents of %s (%s)" % (net, path))
    rows = 0
    unmatched = []
    with open(path) as currents:
        reader = csv.reader(currents)
        header = next(reader, None)
        if header is None or len(header) != 7 or header[-1] != "Current":
            sys.exit("EM FAIL: unexpected header in %s: %s" % (path, header))
        for record in reader:
            if len(record) != 7:
                sys.exit("EM FAIL: unread line in %s: %s" % (path, record))
            layer0, layer1 = record[0], record[3]
            x0, y0, x1, y1 = float(record[1]), float(record[2]), float(record[4]), float(record[5])
            current = 1e3 * abs(float(record[6]))
            if not math.isfinite(current):
                sys.exit("EM FAIL: current that is not a number in %s: %s" % (path, record))
            rows += 1
            if layer0 == layer1:
                owner, width = wire_width(wires, layer0, x0, y0, x1, y1)
                if owner is None:
                    unmatched.append(record)
                    continue
                key = (net, layer0, owner)
                if owner == "cell" or width is None:
                    unjudged[key] += 1
                    if current > unjudged_worst.get(key, (0.0,))[0]:
                        unjudged_worst[key] = (current, (x0 + x1) / 2, (y0 + y1) / 2)
                    continue
                if layer0 not in limits:
                    sys.exit("EM FAIL: %s carries current but has no limit in %s" % (layer0, arguments.lef))
                ratio = current / (limits[layer0] * width)
                element = (ratio, current, width, (x0 + x1) / 2, (y0 + y1) / 2)
                counts[key] += 1
                if key not in worst or ratio > worst[key][0]:
                    worst[key] = element
                ranked.append((ratio, key, element))
                if ratio > 1.0:
                    over.append((key, element))
            else:
                layers = (layer0, layer1) if (layer0, layer1) in vias else (layer1, layer0)
                via = find_via(vias, via_buckets, layers, x0, y0, x1, y1)
                if via is None:
                    unmatched.append(record)
                    continue
                via["rows"].append(current)

    # Each connection of a via is taken to carry an equal share of its cuts
    for layers, layer_vias in vias.items():
        for via in layer_vias:
            if not via["rows"]:
                continue
            if via["cut"] not in limits:
                sys.exit("EM FAIL: %s carries current but has no limit in %s" % (via["cut"], arguments.lef))
            per_cut = max(via["rows"]) * len(via["rows"]) / via["cuts"]
            ratio = per_cut / limits[via["cut"]]
            box = via["box"]
            element = (ratio, sum(via["rows"]), via["cuts"], (box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            key = (net, via["cut"], "via")
            counts[key] += 1
            if key not in worst or ratio > worst[key][0]:
                worst[key] = element
            ranked.append((ratio, key, element))
            if ratio > 1.0:
                over.append((key, element))

    print("EM %s: %d connections read, %d matched to no shape or via" % (net, rows, len(unmatched)))
    for record in unmatched[:5]:
        print("EM %s unmatched: %s" % (net, ",".join(record)))
    if rows == 0:
        failures.append("%s has no currents" % net)
    if unmatched:
        failures.append("%d connections of %s match no shape or via" % (len(unmatched), net))

# REPORT
order = {name: index for index, name in enumerate(limits)}
print()
print("%-4s %-9s %-5s %8s %10s %12s %10s %7s  %s" % ("net", "layer", "kind", "elements", "worst mA", "width/cuts",
                                                 "limit", "ratio", "place (um)"))
for key in sorted(worst, key=lambda key: (key[0], order.get(key[1], 99), key[2])):
    net, layer, owner = key
    ratio, current, size, x, y = worst[key]
    if owner == "via":
        size_text = "%d cuts" % size
        limit_text = "%.2f /cut" % limits[layer]
    else:
        size_text = "%.2f um" % size
        limit_text = "%.2f /um" % limits[layer]
    print("%-4s %-9s %-5s %8d %10.4f %12s %10s %7.3f  (%.1f, %.1f)" % (net, layer, owner, counts[key], current, size_text,
                                                                      limit_text, ratio, x, y))
print("Via currents are the whole via's; the ratio takes its busiest connection as an equal share of the cuts.")

print()
for ratio, key, element in sorted(ranked, key=lambda item: -item[0])[:arguments.worst]:
    print("EM worst %-4s %-9s %-5s ratio %.3f, %.4f mA at (%.1f, %.1f)" % (key + (ratio, element[1], element[3], element[4])))
for key in sorted(unjudged):
    current, x, y = unjudged_worst.get(key, (0.0, 0.0, 0.0))
    print("EM not judged: %s %s inside standard-cell pins, %d segments, worst %.4f mA at (%.1f, %.1f)" % (
        key[0], key[1], unjudged[key], current, x, y))
for key, element in sorted(over, key=lambda item: -item[1][0]):
    print("EM OVER %s %s %s: ratio %.3f, %.4f mA at (%.1f, %.1f)" % (key + (element[0], element[1], element[3], element[4])))

if over:
    failures.append("%d wires or vias over their limit" % len(over))
if not ranked:
    failures.append("no wire or via judged")
top = max(ranked, key=lambda item: item[0]) if ranked else (0.0, ("-", "-", "-"), (0, 0, 0, 0, 0))
summary = "worst ratio %.3f (%s %s %s), limit scale %.2f" % (top[0], top[1][0], top[1][1], top[1][2], arguments.limit_scale)
if failures:
    print("EM FAIL: %s; %s" % ("; ".join(failures), summary))
    sys.exit(1)
print("EM PASS: %s" % summary)
