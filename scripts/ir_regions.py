import collections
import math
import re
import struct
import zlib


# Layout of the maps: supply, limit, die, SRAM outlines and taps
def read_layout(path):
    layout = {"macros": [], "taps": []}
    for line in path.read_text().splitlines():
        words = line.split()
        if words[0] == "die":
            layout["die"] = [float(value) for value in words[1:]]
        elif words[0] == "macro":
            layout["macros"].append((words[1].replace("\\", ""), [float(value) for value in words[2:]]))
        elif words[0] == "limit":
            layout["limit"] = float(words[1])
        elif words[0] == "supply":
            layout["supply"] = float(words[1])
        elif words[0] == "tap":
            layout["taps"].append((words[1], float(words[2]), float(words[3])))
    return layout


# Instance table of the drop run: name, master, role, x, y, power in W
def read_instances(path):
    instances = []
    for line in path.read_text().splitlines():
        name, master, role, x, y, power = line.split()
        instances.append((name.replace("\\", ""), master, role, float(x), float(y), float(power)))
    return instances


# Floorplan name of an SRAM
def macro_label(name):
    lane = re.search(r"g_lane\[(\d+)\]\.u_lane\.u_bank_(pos|neg)", name)
    if lane:
        return "lane %s %s bank" % (lane.group(1), "positive" if lane.group(2) == "pos" else "negative")
    half = re.search(r"u_buffer\.u_half(\d)", name)
    if half:
        return "hit buffer half %s" % half.group(1)
    table = re.search(r"u_intake\.u_rt(\d)", name)
    if table:
        return "radius-time table %s" % table.group(1)
    return name


# Region of the floorplan that holds a point, from the SRAM outlines
def region(x, y, macros):
    banks = {}
    for name, box in macros:
        lane = re.search(r"g_lane\[(\d+)\]\.u_lane\.u_bank_(pos|neg)", name)
        if lane:
            banks[int(lane.group(1)), lane.group(2)] = box
        if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
            return "over the %s" % macro_label(name)
    if not banks:
        return "core"
    west = [box for (lane, sign), box in banks.items() if box[0] < min(bank[0] for bank in banks.values()) + 1]
    east = [box for box in banks.values() if box not in west]
    top = max(box[3] for box in banks.values())
    bottom = min(box[1] for box in banks.values())
    if y > top:
        return "north band"
    if y < bottom:
        return "south band"
    for lane in sorted({lane for lane, sign in banks}):
        positive, negative = banks.get((lane, "pos")), banks.get((lane, "neg"))
        if positive and negative and positive[0] <= x <= positive[2] and negative[3] <= y <= positive[1]:
            return "lane %d channel" % lane
    if west and east and max(box[2] for box in west) < x < min(box[0] for box in east):
        return "central spine"
    if east and x > max(box[2] for box in east):
        return "east side"
    if west and x < min(box[0] for box in west):
        return "west edge"
    return "between lane banks"


# Nearest SRAM with the distance and side, as words
def nearest_macro(x, y, macros):
    best = None
    for name, box in macros:
        dx = max(box[0] - x, 0.0, x - box[2])
        dy = max(box[1] - y, 0.0, y - box[3])
        distance = math.hypot(dx, dy)
        if best is None or distance < best[0]:
            if dy >= dx:
                side = "below" if y < box[1] else "above"
            else:
                side = "west of" if x < box[0] else "east of"
            best = (distance, "%.0f um %s the %s" % (distance, side, macro_label(name)))
    return best[1] if best else ""


# Unit of the named registers near a point, with its share of them
def unit_near(x, y, instances, radius=30.0):
    units = collections.Counter()
    for name, master, role, inst_x, inst_y, power in instances:
        if "." not in name or abs(inst_x - x) > radius or abs(inst_y - y) > radius:
            continue
        path = name.split(".")
        depth = 3 if len(path) > 3 and path[1] == "u_votes" else 2
        units[".".join(path[:depth])] += 1
    if not units:
        return "no named cells within %.0f um" % radius
    unit, count = units.most_common(1)[0]
    return "%s (%d of %d named cells within %.0f um)" % (unit, count, sum(units.values()), radius)


# RGB picture, rows from the top
def write_png(path, image):
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(image.shape[0]))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", image.shape[1], image.shape[0], 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9))
                     + chunk(b"IEND", b""))
