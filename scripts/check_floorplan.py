import argparse
import math
import os
import re
import sys
import tomllib

import numpy

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef")
ALLOWED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
KEEPOUT_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4"]
ORIENTATION = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY"}

failures = []

# SPARE CELLS
# Each cluster's cells by kind, the number of clusters, and the clusters on the fabric clock
SPARE_PLAN = {
    "inv": ("sg13g2_inv_2", 2), "nand2": ("sg13g2_nand2_1", 2), "nor2": ("sg13g2_nor2_1", 2),
    "nand3": ("sg13g2_nand3_1", 1), "a21oi": ("sg13g2_a21oi_1", 1), "o21ai": ("sg13g2_o21ai_1", 1),
    "mux2": ("sg13g2_mux2_1", 1), "xor2": ("sg13g2_xor2_1", 1), "buf": ("sg13g2_buf_4", 1),
    "delay": ("sg13g2_dlygate4sd3_1", 1), "flop": ("sg13g2_sdfrbp_1", 2), "tielo": ("sg13g2_tielo", 1),
    "tiehi": ("sg13g2_tiehi", 1), "diode": ("sg13g2_antennanp", 2),
}
SPARE_CLUSTERS = 32
SPARE_FABRIC_CLUSTERS = ("ahb",)
SPARE_NAME = re.compile(r"^spare_(\w+)_(%s)_(\d+)$" % "|".join(SPARE_PLAN))
# Largest distance from a changed cell's place to its spare in the ECO stage
SPARE_REACH = 200.0
LANE_STAGE = re.compile(r"^u_core\.u_votes\.g_lane\W?(\d+)\W?\.u_lane\.(in|product)_")


def check(condition, text):
    print(("pass  " if condition else "FAIL  ") + text)
    if not condition:
        failures.append(text)


# READERS
def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
        if match:
            value = match.group(2).strip("{}")
            try:
                settings[match.group(1)] = float(value)
            except ValueError:
                settings[match.group(1)] = value
    return settings


def read_lef(path, masters):
    """Size, pin directions and pin and obstruction shapes of each macro or cell."""
    master = None
    section = None
    layer = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            master = {"pins": {}, "shapes": {}, "obstructions": {}}
            masters[words[1]] = master
        elif master is None:
            continue
        elif words[0] == "SIZE":
            master["width"] = float(words[1])
            master["height"] = float(words[3])
        elif words[0] == "PIN":
            section = words[1]
        elif words[0] == "OBS":
            section = "OBS"
        elif words[0] == "DIRECTION" and section not in (None, "OBS"):
            master["pins"][section] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and section is not None:
            box = tuple(float(word) for word in words[1:5])
            target = master["obstructions"] if section == "OBS" else master["shapes"]
            target.setdefault(layer, []).append(box)
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None


def statements(text, section):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [part.strip() for part in re.split(r";\s*\n", match.group(1)) if part.strip().startswith("-")]


def read_def(path):
    text = open(path).read()
    design = {}
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / scale for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    design["die"] = die
    rows = [
        (float(x) / scale, float(y) / scale, int(count), float(step) / scale, orientation)
        for x, y, orientation, count, step in re.findall(
            r"^ROW \S+ \S+ (\S+) (\S+) (\S+) DO (\d+) BY 1 STEP (\S+) 0", text, re.M)
    ]
    design["rows"] = rows
    design["components"] = {}
    for statement in statements(text, "COMPONENTS"):
        match = re.match(r"- (\S+) (\S+) \+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", statement)
        if match:
            name, master, status, x, y, orientation = match.groups()
            design["components"][name] = (master, float(x) / scale, float(y) / scale, orientation)
        else:
            name, master = statement.split()[1:3]
            design["components"][name] = (master, None, None, None)
    design["pins"] = {}
    for statement in statements(text, "PINS"):
        name = statement.split()[1]
        shapes = []
        for layer, x1, y1, x2, y2, x, y in re.findall(
                r"\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)\s+\+ (?:PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \)",
                statement):
            shapes.append((layer, (float(x) + float(x1)) / scale, (float(y) + float(y1)) / scale,
                           (float(x) + float(x2)) / scale, (float(y) + float(y2)) / scale))
        design["pins"][name] = shapes
    design["blockages"] = [
        tuple(float(value) / scale for value in box)
        for box in re.findall(r"- PLACEMENT RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text)
    ]
    design["regions"] = {
        name: tuple(float(value) / scale for value in box)
        for name, *box in re.findall(r"^\s*- (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", "\n".join(
            statements(text, "REGIONS")), re.M)
    }
    design["nets"] = {}
    for statement in statements(text, "NETS"):
        name = statement.split()[1]
        connections = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
        design["nets"][name] = connections
    design["routed_layers"] = set(re.findall(r"(?:ROUTED|NEW) (\S+) ", re.search(
        r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)))
    return design


def box_of(design, masters, name):
    master, x, y, orientation = design["components"][name]
    width = masters[master]["width"]
    height = masters[master]["height"]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def widest_opening(master, layer):
    """Widest straight track, in um, that crosses a macro on one layer clear of its obstructions and pins."""
    step = 0.05
    grid = numpy.zeros((int(master["height"] / step) + 1, int(master["width"] / step) + 1), bool)
    for x1, y1, x2, y2 in master["obstructions"].get(layer, []) + master["shapes"].get(layer, []):
        grid[int(y1 / step):int(math.ceil(y2 / step)), int(x1 / step):int(math.ceil(x2 / step))] = True
    grid = grid[:-1, :-1]
    widest = 0
    for free in ((~grid).all(axis=0), (~grid).all(axis=1)):
        run = 0
        for clear in free:
            run = run + 1 if clear else 0
            widest = max(widest, run)
    return widest * step


# CHECKS
def main():
    parser = argparse.ArgumentParser(description="floorplan and scan targets of a placed DEF")
    parser.add_argument("def_file")
    parser.add_argument("--netlist", help="synthesized netlist; default synth/jujuy_sf.v beside the DEF")
    parser.add_argument("--level", default="jujuy_sf",
                        help="level whose outline and taps the DEF is held to: flow/levels/LEVEL.tcl and signoff/LEVEL.toml")
    parser.add_argument("--settings", default="flow/settings.tcl", help="shared settings; the level's file adds to them")
    parser.add_argument("--config", help="sign-off configuration with the taps; default signoff/LEVEL.toml")
    arguments = parser.parse_args()
    arguments.config = arguments.config or "signoff/%s.toml" % arguments.level
    netlist = arguments.netlist or os.path.join(os.path.dirname(arguments.def_file), "synth", "jujuy_sf.v")

    settings = read_settings(arguments.settings)
    level_settings = os.path.join("flow", "levels", arguments.level + ".tcl")
    if not os.path.exists(level_settings):
        sys.exit("CHECK FLOORPLAN FAIL: level %s has no settings file %s" % (arguments.level, level_settings))
    settings.update(read_settings(level_settings))
    print("info  level %s: %s and %s" % (arguments.level, level_settings, arguments.config))
    masters = {}
    read_lef(os.path.join(PLATFORM, "sg13g2_stdcell.lef"), masters)
    design = read_def(arguments.def_file)
    for master in {entry[0] for entry in design["components"].values()}:
        if master not in masters:
            view = os.path.join(PLATFORM, master + ".lef")
            read_lef(view if os.path.exists(view) else os.path.join(KIT, "sg13g2_sram", "lef", master + ".lef"), masters)
    components = design["components"]
    macros = sorted(name for name, entry in components.items() if entry[0].startswith("RM_IHPSG13"))
    die_left, die_bottom, die_right, die_top = design["die"]
    core = (min(row[0] for row in design["rows"]), min(row[1] for row in design["rows"]),
            max(row[0] + row[2] * row[3] for row in design["rows"]),
            max(row[1] for row in design["rows"]) + masters["sg13g2_inv_1"]["height"])
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]

    # OUTLINE AND UTILIZATION
    synthesized = 0.0
    for master in re.findall(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+\S+\s*\(", open(netlist).read(), re.M):
        synthesized += masters[master]["width"] * masters[master]["height"]
    utilization = synthesized / (core_width * core_height)
    check(abs(utilization - settings["utilization"]) < 0.01,
          "synthesized cells and macros fill %.1f%% of the core (target %.0f%%)" % (100 * utilization, 100 * settings["utilization"]))
    check(abs(core_width - settings["frozen_core_width"]) < 0.005 and abs(core_height - settings["frozen_core_height"]) < 0.005,
          "core %.2f x %.2f um, the frozen core %.2f x %.2f um" % (core_width, core_height, settings["frozen_core_width"], settings["frozen_core_height"]))
    check(abs(core_width / core_height - settings["aspect_ratio"]) < 0.01,
          "core %.2f x %.2f um, aspect %.3f (target %.2f)" % (core_width, core_height, core_width / core_height, settings["aspect_ratio"]))
    margin = min(core[0] - die_left, core[1] - die_bottom, die_right - core[2], die_top - core[3])
    ring = settings["ring_offset"] + 2 * settings["ring_width"] + settings["ring_spacing"]
    check(margin >= ring, "die margin %.2f um holds the %.2f um ring" % (margin, ring))
    placed = sum(masters[entry[0]]["width"] * masters[entry[0]]["height"]
                 for entry in components.values() if not entry[0].startswith(("sg13g2_fill", "sg13g2_decap")))
    print("info  placed cells and macros fill %.1f%% of the core" % (100 * placed / (core_width * core_height)))

    # MACROS
    tables = [name for name in macros if components[name][0].startswith("RM_IHPSG13_1P_256x16")]
    halves = [name for name in macros if components[name][0].startswith("RM_IHPSG13_1P_256x48")]
    banks = {}
    for name in macros:
        if components[name][0].startswith("RM_IHPSG13_2P_256x32"):
            lane = int(re.search(r"lane[^0-9.]*([0-9]+)", name).group(1))
            sign = re.search(r"u_bank_(pos|neg)", name).group(1)
            banks.setdefault(lane, {})[sign] = name
    check(len(tables) == 2 and len(halves) == 2 and len(banks) >= 1 and all(len(pair) == 2 for pair in banks.values()),
          "%d macros: %d radius-time tables, %d hit-buffer halves, %d lanes of two banks" % (len(macros), len(tables), len(halves), len(banks)))
    for name in tables + halves:
        box = box_of(design, masters, name)
        check(ORIENTATION.get(components[name][3]) == "R0" and core[3] - box[3] < 4.0,
              "%s on the north edge, R0, pins facing south" % name)
    west = [lane for lane in banks if lane < (len(banks) + 1) // 2]
    east = [lane for lane in banks if lane not in west]
    spine_left = max(box_of(design, masters, banks[lane]["pos"])[2] for lane in west)
    spine_right = min((box_of(design, masters, banks[lane]["pos"])[0] for lane in east), default=core[2])
    check(spine_right - spine_left > 0, "lanes %s west and %s east of a %.2f um spine" % (west, east, spine_right - spine_left))
    for lane, pair in sorted(banks.items()):
        positive = box_of(design, masters, pair["pos"])
        negative = box_of(design, masters, pair["neg"])
        channel = positive[1] - negative[3]
        check(ORIENTATION.get(components[pair["pos"]][3]) == "R0" and ORIENTATION.get(components[pair["neg"]][3]) == "MX"
              and positive[0] == negative[0] and channel >= 2 * settings["pin_halo"],
              "lane %d: positive bank R0 above negative bank MX, channel %.2f um between their pins" % (lane, channel))
    for first in macros:
        box = box_of(design, masters, first)
        check(core[0] <= box[0] and core[1] <= box[1] and box[2] <= core[2] + 1e-6 and box[3] <= core[3] + 1e-6
              and not any(overlaps(box, box_of(design, masters, second)) for second in macros if second != first),
              "%s inside the core, overlapping no other macro" % first)

    # HALOS AND KEEP-OUTS
    cells = [name for name, entry in components.items() if not entry[0].startswith("RM_IHPSG13") and entry[1] is not None]
    cell_boxes = numpy.array([box_of(design, masters, name) for name in cells])
    for name in macros:
        box = box_of(design, masters, name)
        pins_up = ORIENTATION.get(components[name][3]) == "MX"
        halo = settings["pin_halo"]
        strip = (box[0], box[3], box[2], box[3] + halo) if pins_up else (box[0], box[1] - halo, box[2], box[1])
        strip = (strip[0], max(strip[1], core[1]), strip[2], min(strip[3], core[3]))
        # DEF coordinates are whole database units: compare them to a thousandth of a unit
        blocked = any(block[0] <= strip[0] + 1e-6 and block[1] <= strip[1] + 1e-6 and block[2] >= strip[2] - 1e-6
                      and block[3] >= strip[3] - 1e-6 for block in design["blockages"])
        middle_x = (cell_boxes[:, 0] + cell_boxes[:, 2]) / 2
        middle_y = (cell_boxes[:, 1] + cell_boxes[:, 3]) / 2
        inside = numpy.nonzero((middle_x > strip[0]) & (middle_x < strip[2]) & (middle_y > strip[1]) & (middle_y < strip[3]))[0]
        check(blocked and len(inside) == 0, "%s: %.0f um halo on its pin edge is blocked, %d cells in it %s" % (
            name, halo, len(inside), " ".join(cells[index] for index in inside[:3])))
    # A track needs its width and a spacing on each side: 0.2 + 2 x 0.21 um on Metal1 to Metal4
    for master in sorted({components[name][0] for name in macros}):
        openings = [widest_opening(masters[master], layer) for layer in KEEPOUT_LAYERS]
        check(max(openings) < 0.62, "%s keeps routing off Metal1 to Metal4 by its LEF (widest opening %s um)" % (
            master, ", ".join("%.2f" % opening for opening in openings)))

    # CANDIDATE BAND
    reach = 200.0
    stage1 = [box_of(design, masters, name) for name in cells if name.startswith("u_cand_stage1.")]
    stage2 = [box_of(design, masters, name) for name in cells if name.startswith("u_cand_stage2.")]
    check(stage1 and max(box[2] for box in stage1) <= die_left + reach,
          "candidate stage 1: %d cells within %.0f um of the west edge" % (len(stage1), reach))
    check(stage2 and min(box[0] for box in stage2) >= die_right - reach,
          "candidate stage 2: %d cells within %.0f um of the east edge" % (len(stage2), reach))
    band = (core[0], min(box[1] for box in stage1 + stage2), core[2], max(box[3] for box in stage1 + stage2))
    check(not any(overlaps(band, box_of(design, masters, name)) for name in macros),
          "candidate band from %.2f to %.2f um has no macro" % (band[1], band[3]))

    # PINS
    def side(shape):
        layer, x1, y1, x2, y2 = shape
        distances = {"west": x1 - die_left, "east": die_right - x2, "south": y1 - die_bottom, "north": die_top - y2}
        return min(distances, key=distances.get)

    expected = [
        (r"clk|rst_n|seed_.*|hit_.*", "north"),
        (r"cand_in\[.*", "west"),
        (r"cand_out\[.*|seg_.*", "east"),
        (r"ahb_.*|hclk|hresetn|test_mode|scan_.*|mbist_.*", "south"),
    ]
    misplaced = []
    for name, shapes in design["pins"].items():
        if name in ("VDD", "VSS"):
            continue
        wanted = next((edge for pattern, edge in expected if re.fullmatch(pattern, name)), None)
        if not shapes or wanted is None or side(shapes[0]) != wanted:
            misplaced.append(name)
        elif wanted == "north":
            middle = (shapes[0][1] + shapes[0][3]) / 2
            if not die_right / 3 <= middle <= 2 * die_right / 3:
                misplaced.append(name)
    check(not misplaced, "every signal pin on its edge, north ones in the centre third (%d wrong%s)" % (
        len(misplaced), ": " + " ".join(misplaced[:8]) if misplaced else ""))
    unmatched = []
    for name, shapes in design["pins"].items():
        if name.startswith("cand_in["):
            partner = design["pins"].get(name.replace("cand_in", "cand_out"))
            layer, x1, y1, x2, y2 = shapes[0]
            if layer not in ("Metal3", "Metal5") or not partner or partner[0][0] != layer or abs(partner[0][2] - y1) > 0.01:
                unmatched.append(name)
    check(not unmatched, "cand_in on Metal3 and Metal5, each bit at the height and layer of its cand_out (%d wrong)" % len(unmatched))

    # SUPPLY TAPS
    # Included files add up, so the taps may stand in any of them
    sources = {}
    pending = [arguments.config]
    while pending:
        table = tomllib.load(open(pending.pop(), "rb"))
        sources.update(table.get("power", {}).get("sources", {}))
        if "include" in table:
            pending.append(table["include"])
    for supply in ("VDD", "VSS"):
        shapes = design["pins"].get(supply, [])
        north = sorted(((x1 + x2) / 2 - die_left) / (die_right - die_left) for layer, x1, y1, x2, y2 in shapes if side((layer, x1, y1, x2, y2)) == "north")
        west = sorted(((y1 + y2) / 2 - die_bottom) / (die_top - die_bottom) for layer, x1, y1, x2, y2 in shapes if side((layer, x1, y1, x2, y2)) == "west")
        check(len(shapes) == 5 and all(shape[0] == "TopMetal1" for shape in shapes)
              and len(north) == 3 and all(abs(share - target) < 0.05 for share, target in zip(north, (1 / 6, 1 / 2, 5 / 6)))
              and len(west) == 2 and all(abs(share - target) < 0.05 for share, target in zip(west, (1 / 4, 3 / 4))),
              "%s: five TopMetal1 taps, north at %s and west at %s of the edge" % (
                  supply, " ".join("%.3f" % share for share in north), " ".join("%.3f" % share for share in west)))
        fed = [point for point in sources.get(supply, [])
               if any(layer == point[0] and x1 <= point[1] <= x2 and y1 <= point[2] <= y2 for layer, x1, y1, x2, y2 in shapes)]
        check(len(sources.get(supply, [])) == 5 and len(fed) == 5,
              "%s: the sign-off configuration feeds the grid at its five taps (%d of %d sources on a tap)" % (
                  supply, len(fed), len(sources.get(supply, []))))
    step = settings["strap_pitch"] / 2
    pairs = zip(sorted(design["pins"].get("VDD", []), key=lambda shape: (side(shape), shape[1], shape[2])),
                sorted(design["pins"].get("VSS", []), key=lambda shape: (side(shape), shape[1], shape[2])))
    gaps = [math.hypot((a[1] + a[3] - b[1] - b[3]) / 2, (a[2] + a[4] - b[2] - b[4]) / 2) for a, b in pairs]
    check(gaps and all(abs(gap - step) < 7.5 for gap in gaps),
          "each VSS tap one strap pitch (%.1f um) from its VDD tap: %s" % (step, " ".join("%.1f" % gap for gap in gaps)))

    # ROUTING LAYERS
    layers = [settings["min_routing_layer"], settings["max_routing_layer"]]
    check(all(layer in ALLOWED_LAYERS for layer in layers) and layers[1] == "TopMetal1"
          and not (design["routed_layers"] - set(ALLOWED_LAYERS) - {"Via1", "Via2", "Via3", "Via4", "TopVia1"})
          and all(shape[0] in ALLOWED_LAYERS for shapes in design["pins"].values() for shape in shapes),
          "routing from %s to %s, pins and wires on Metal1 to TopMetal1 only" % tuple(layers))

    # SCAN CHAINS
    nets = design["nets"]
    pin_net = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            pin_net[(instance, pin)] = net

    def driver(net):
        for instance, pin in nets.get(net, []):
            if instance == "PIN":
                if pin in ("clk", "hclk", "scan_en") or pin.startswith("scan_in"):
                    return ("PIN", pin)
            elif masters[components[instance][0]]["pins"].get(pin) == "OUTPUT":
                return (instance, pin)
        return None

    def clock_port(instance):
        net = pin_net.get((instance, "CLK"))
        for depth in range(64):
            source = driver(net)
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            pins = masters[components[source[0]][0]]["pins"]
            net = pin_net.get((source[0], "CLK" if "CLK" in pins else "A"))
        return None

    def ungated_clock_port(instance):
        """Clock port behind the flop's clock pin through buffers and inverters only; None behind a gate."""
        net = pin_net.get((instance, "CLK"))
        for depth in range(64):
            source = driver(net)
            if source is None or (source[0] != "PIN" and "A" not in masters[components[source[0]][0]]["pins"]):
                return None
            if source[0] == "PIN":
                return source[1]
            net = pin_net.get((source[0], "A"))
        return None

    flops = {name for name, entry in components.items() if "SCD" in masters[entry[0]]["pins"]}
    unswapped = [name for name, entry in components.items()
                 if "D" in masters[entry[0]]["pins"] and "SCD" not in masters[entry[0]]["pins"] and "Q" in masters[entry[0]]["pins"]]
    check(not unswapped, "every flop is a scan flop (%d are not)" % len(unswapped))
    chains = []
    seen = set()
    core_chains = int(settings["core_chains"])
    def behind_buffers(net):
        """The loads of a net and of the buffers, delay cells and inverters that repair put on it."""
        found = []
        branches = [net]
        while branches:
            branch = branches.pop()
            for instance, pin in nets.get(branch, []):
                if instance != "PIN" and pin == "A" and components[instance][0].startswith(("sg13g2_buf", "sg13g2_dlygate")):
                    branches.append(pin_net.get((instance, "X")))
                elif instance != "PIN" and pin == "A" and components[instance][0].startswith("sg13g2_inv"):
                    branches.append(pin_net.get((instance, "Y")))
                else:
                    found.append((instance, pin))
        return found

    for chain in range(core_chains + int(settings["fabric_chains"])):
        net = pin_net.get(("PIN", "scan_in[%d]" % chain))
        members = []
        while True:
            loads = [instance for instance, pin in behind_buffers(net) if pin == "SCD"]
            if len(loads) != 1 or loads[0] in seen:
                break
            members.append(loads[0])
            seen.add(loads[0])
            net = pin_net.get((loads[0], "Q"))
        ends = ("PIN", "scan_out[%d]" % chain) in behind_buffers(net)
        domains = {clock_port(member) for member in members}
        chains.append(members)
        last = members[-1] if members else ""
        check(members and ends and len(domains) == 1 and not re.search(r"\.stage1(\\?\[[0-9]+\\?\])?(\$|$)", last),
              "chain %d: %d flops from scan_in to scan_out on %s, ending on %s" % (
                  chain, len(members), "/".join(sorted(str(domain) for domain in domains)), last))
    check(seen == flops, "every scan flop on exactly one chain (%d of %d)" % (len(seen), len(flops)))
    core_clock = {clock_port(member) for chain in chains[:core_chains] for member in chain}
    fabric_clock = {clock_port(member) for chain in chains[core_chains:] for member in chain}
    check(core_clock == {settings["core_clock_port"]} and fabric_clock == {settings["fabric_clock_port"]},
          "chains 0 to %d on %s, the last on %s" % (core_chains - 1, "/".join(map(str, core_clock)), "/".join(map(str, fabric_clock))))
    lengths = [len(chain) for chain in chains[:core_chains]]
    check(lengths and max(lengths) <= 1.1 * min(lengths), "core chains balanced within 10%%: %s" % lengths)

    tree = [pin_net.get(("PIN", "scan_en"))]
    enables = set()
    widest = 0
    while tree:
        net = tree.pop()
        loads = [(instance, pin) for instance, pin in nets.get(net, []) if instance != "PIN" and masters[components[instance][0]]["pins"].get(pin) == "INPUT"]
        widest = max(widest, len(loads))
        for instance, pin in loads:
            if pin in ("SCE",):
                enables.add(instance)
            elif pin == "A" and components[instance][0].startswith("sg13g2_buf"):
                tree.append(pin_net.get((instance, "X")))
    check(enables >= flops and widest <= 8,
          "scan_en reaches %d scan flops through a buffer tree of fanout %d at most" % (len(enables & flops), widest))

    # SPARE CELLS
    spares = {}
    for name, entry in components.items():
        match = SPARE_NAME.match(name)
        if match:
            spares[name] = match.groups()
    clusters = sorted({cluster for cluster, kind, index in spares.values()})
    counts = {kind: sum(1 for entry in spares.values() if entry[1] == kind) for kind in SPARE_PLAN}
    wrong_masters = [name for name, (cluster, kind, index) in spares.items() if components[name][0] != SPARE_PLAN[kind][0]]
    uneven = [cluster for cluster in clusters if any(
        sum(1 for entry in spares.values() if entry[0] == cluster and entry[1] == kind) != count
        for kind, (master, count) in SPARE_PLAN.items())]
    check(len(clusters) == SPARE_CLUSTERS and not wrong_masters and not uneven
          and all(counts[kind] == SPARE_CLUSTERS * count for kind, (master, count) in SPARE_PLAN.items()),
          "spare cells by type as planned: %d clusters of %d, %d cells (%s)%s%s" % (
              len(clusters), sum(count for master, count in SPARE_PLAN.values()), len(spares),
              " ".join("%s %d" % (kind, counts[kind]) for kind in SPARE_PLAN),
              ", wrong cells: " + " ".join(wrong_masters[:4]) if wrong_masters else "",
              ", clusters off the plan: " + " ".join(uneven[:4]) if uneven else ""))

    # Each lane's vote input and product stage registers against the ECO stage's reach
    def centre(name):
        box = box_of(design, masters, name)
        return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)

    cluster_centres = {}
    for name, (cluster, kind, index) in spares.items():
        cluster_centres.setdefault(cluster, []).append(centre(name))
    cluster_centres = {cluster: numpy.mean(places, axis=0) for cluster, places in cluster_centres.items()}
    stages = {}
    for name, entry in components.items():
        match = LANE_STAGE.match(name.replace("\\", ""))
        if match and "SCD" in masters[entry[0]]["pins"]:
            stages.setdefault(int(match.group(1)), []).append(centre(name))
    for lane, places in sorted(stages.items()):
        gaps = [min((math.hypot(x - point[0], y - point[1]), cluster) for cluster, point in cluster_centres.items())
                for x, y in places] if cluster_centres else [(math.inf, "none")]
        farthest = max(gaps)
        print("info  lane %d input and product stages: %d registers, %d beyond %.0f um of a spare cluster, "
              "median %.0f um, farthest %.0f um (nearest cluster %s)" % (
                  lane, len(places), sum(gap > SPARE_REACH for gap, cluster in gaps), SPARE_REACH,
                  sorted(gaps)[len(gaps) // 2][0], farthest[0], farthest[1]))

    def tie_driven(net, tie, pin):
        return net is not None and net in nets and (tie, pin) in nets[net]

    wrong = []
    used = 0
    for name, (cluster, kind, index) in sorted(spares.items()):
        pins = masters[components[name][0]]["pins"]
        low = "spare_%s_low" % cluster
        high = "spare_%s_high" % cluster
        if kind == "tielo":
            if not tie_driven(pin_net.get((name, "L_LO")), name, "L_LO") or pin_net.get((name, "L_LO")) != low:
                wrong.append("%s drives no %s" % (name, low))
            continue
        if kind == "tiehi":
            if pin_net.get((name, "L_HI")) != high:
                wrong.append("%s drives no %s" % (name, high))
            continue
        if kind in ("diode", "flop"):
            continue
        inputs = [pin for pin, direction in pins.items() if direction == "INPUT"]
        outputs = [pin for pin, direction in pins.items() if direction == "OUTPUT"]
        in_use = any(pin_net.get((name, pin)) is not None and len(nets.get(pin_net[(name, pin)], [])) > 1 for pin in outputs)
        used += in_use
        for pin in inputs:
            net = pin_net.get((name, pin))
            if net is None:
                wrong.append("%s/%s floating" % (name, pin))
            elif not in_use and (net != low or not tie_driven(net, "spare_%s_tielo_0" % cluster, "L_LO")):
                wrong.append("%s/%s on %s, not its cluster's tie net" % (name, pin, net))
    gates = sum(1 for entry in spares.values() if entry[1] not in ("flop", "diode", "tielo", "tiehi"))
    check(not wrong, "spare gates: %d unused with every input on their cluster's tie net and the output open, "
          "%d in use with every input connected (%d wrong%s)" % (gates - used, used, len(wrong),
                                                                ": " + ", ".join(wrong[:4]) if wrong else ""))

    diodes = [name for name, entry in spares.items() if entry[1] == "diode" and (name, "A") in pin_net]
    check(not diodes, "spare diodes unconnected (%d connected%s)" % (len(diodes), ": " + " ".join(diodes[:4]) if diodes else ""))

    chain_of = {member: index for index, chain in enumerate(chains) for member in chain}
    wrong = []
    spare_flops = [name for name, entry in spares.items() if entry[1] == "flop"]
    for name in sorted(spare_flops):
        cluster = spares[name][0]
        domain = settings["fabric_clock_port"] if cluster in SPARE_FABRIC_CLUSTERS else settings["core_clock_port"]
        chain = chain_of.get(name)
        chain_domain = settings["core_clock_port"] if chain is not None and chain < core_chains else settings["fabric_clock_port"]
        if chain is None:
            wrong.append("%s on no chain" % name)
        elif chain_domain != domain:
            wrong.append("%s on chain %d of %s" % (name, chain, chain_domain))
        if ungated_clock_port(name) != domain:
            wrong.append("%s clocked from %s, not the ungated %s" % (name, ungated_clock_port(name), domain))
        if name not in enables:
            wrong.append("%s takes SCE from outside the scan_en tree" % name)
        if (name, "D") not in pin_net or (name, "RESET_B") not in pin_net:
            wrong.append("%s has D or RESET_B floating" % name)
        elif pin_net[(name, "D")] == "spare_%s_low" % cluster and pin_net[(name, "RESET_B")] != "spare_%s_high" % cluster:
            wrong.append("%s unused with its reset not on %s" % (name, "spare_%s_high" % cluster))
    check(spare_flops and not wrong, "spare flops: %d, each on a chain of its ungated clock domain with SCE from the "
          "scan_en tree (%d wrong%s)" % (len(spare_flops), len(wrong), ": " + ", ".join(wrong[:4]) if wrong else ""))

    print("CHECK FLOORPLAN %s: %d failed" % ("FAIL" if failures else "PASS", len(failures)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
