import argparse
import os
import re
import sys

parser = argparse.ArgumentParser(description="standard-cell utilization of each lane channel of a placed or routed DEF")
parser.add_argument("defs", nargs="+", help="one DEF, or several to compare side by side")
parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"))
parser.add_argument("--lanes", type=int, default=4)
arguments = parser.parse_args()

# CELL SIZES
sizes = {}
macro = None
with open(arguments.lef) as lef:
    for line in lef:
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = float(words[1]) * float(words[3])
if not sizes:
    sys.exit("CHANNELS FAIL: no cell sizes in %s" % arguments.lef)

component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
bank = re.compile(r"g_lane\\?\[(\d+)\\?\]\.u_lane\.u_bank_(pos|neg)\.u_macro$")


def read_def(path):
    units = None
    banks = {}
    cells = []
    macro_height = None
    in_components = False
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components:
                match = component.match(line)
                if not match:
                    continue
                name, master, _, x, y, _ = match.groups()
                found = bank.search(name)
                if found:
                    banks[(int(found.group(1)), found.group(2))] = (int(x) / units, int(y) / units, master)
                elif master in sizes and not master.startswith(("sg13g2_fill", "sg13g2_decap")):
                    cells.append((int(x) / units, int(y) / units, sizes[master]))
    if units is None or len(banks) != 2 * arguments.lanes:
        sys.exit("CHANNELS FAIL: %s has %d lane banks, expected %d" % (path, len(banks), 2 * arguments.lanes))
    return banks, cells


# BANK OUTLINES
# The accumulator macros' size comes from their own LEF beside the platform's
def macro_size(master):
    kit = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.ref/sg13g2_sram/lef", master + ".lef")
    with open(kit) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["SIZE"]:
                return float(words[1]), float(words[3])
    sys.exit("CHANNELS FAIL: no SIZE in %s" % kit)


# CHANNELS
# A lane's channel is the rectangle between its two banks' facing edges, over the banks' common width
results = []
for path in arguments.defs:
    banks, cells = read_def(path)
    row = []
    for lane in range(arguments.lanes):
        pos_x, pos_y, master = banks[(lane, "pos")]
        neg_x, neg_y, _ = banks[(lane, "neg")]
        width, height = macro_size(master)
        low, high = sorted([(pos_y, pos_y + height), (neg_y, neg_y + height)])
        bottom, top = low[1], high[0]
        left, right = max(pos_x, neg_x), min(pos_x, neg_x) + width
        if top <= bottom or right <= left:
            sys.exit("CHANNELS FAIL: lane %d of %s has no channel between its banks" % (lane, path))
        area = (top - bottom) * (right - left)
        used = sum(cell_area for x, y, cell_area in cells if left <= x < right and bottom <= y < top)
        row.append((lane, right - left, top - bottom, used, area))
    results.append((path, row))

print("%-6s %-20s" % ("lane", "channel (um)") + "".join(" %24s" % os.path.basename(os.path.dirname(os.path.abspath(path)) or path) for path, _ in results))
for lane in range(arguments.lanes):
    width, height = results[0][1][lane][1:3]
    line = "%-6d %-20s" % (lane, "%.1f x %.1f" % (width, height))
    for _, row in results:
        used, area = row[lane][3:5]
        line += " %14.0f um2 %5.1f%%" % (used, 100.0 * used / area)
    print(line)
