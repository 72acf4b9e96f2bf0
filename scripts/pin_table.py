import argparse
import csv
import pathlib
import re

parser = argparse.ArgumentParser(description="pin table of the block from its final DEF and the written constraints of each mode")
parser.add_argument("def_file")
parser.add_argument("--constraints", action="append", default=[], metavar="MODE=SDC",
                    help="constraints written from the final database, with the port budgets against a reference pin")
parser.add_argument("--rst", action="append", default=[], help="reStructuredText table to write")
parser.add_argument("--csv", help="one row a pin, ungrouped")
arguments = parser.parse_args()


# DEF PINS
def read_pins(path):
    text = pathlib.Path(path).read_text()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [float(value) / units for value in re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \) ;", text, re.M).groups()]
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S).group(1)
    pins = {}
    for statement in section.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-":
            raise SystemExit("unexpected text in PINS: %s" % statement.strip()[:80])
        name = words[1]
        direction = words[words.index("DIRECTION") + 1].lower()
        use = words[words.index("USE") + 1].lower() if "USE" in words else "signal"
        shapes = []
        for match in re.finditer(r"\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)\s+\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)",
                                 statement):
            layer, x1, y1, x2, y2, x, y, orientation = match.groups()
            if orientation != "N":
                raise SystemExit("pin %s: orientation %s is not handled" % (name, orientation))
            centre_x = (float(x) + (float(x1) + float(x2)) / 2) / units
            centre_y = (float(y) + (float(y1) + float(y2)) / 2) / units
            shapes.append((layer, centre_x, centre_y))
        if not shapes:
            raise SystemExit("pin %s has no placed shape" % name)
        pins[name] = {"direction": direction, "use": use, "shapes": shapes}
    return die, pins


def side_of(die, x, y):
    gaps = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(gaps, key=gaps.get)


# CONSTRAINTS
# The written form has one command a line (after joining continued lines) and one port a command
def read_constraints(path):
    text = pathlib.Path(path).read_text().replace("\\\n", " ")
    ports = {}
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        port_match = re.search(r"\[get_ports \{(\S+)\}\]", line)
        if words[0] == "create_clock" and port_match:
            period = float(words[words.index("-period") + 1])
            name = words[words.index("-name") + 1]
            ports.setdefault(port_match.group(1), {})["clock"] = (name, period)
        elif words[0] in ("set_input_delay", "set_output_delay") and port_match:
            clock = re.search(r"-clock \[get_clocks \{(\S+)\}\]", line).group(1)
            side = "max" if "-max" in words else "min" if "-min" in words else None
            if side is None:
                raise SystemExit("%s: delay without -min or -max: %s" % (path, line))
            entry = ports.setdefault(port_match.group(1), {})
            entry.setdefault("delay", {})[side] = (clock, float(words[1]))
        elif words[0] == "set_case_analysis" and port_match:
            ports.setdefault(port_match.group(1), {})["case"] = words[1]
        elif words[0] == "set_max_delay" and re.search(r"-from \[get_ports \{(\S+)\}\]", line):
            port = re.search(r"-from \[get_ports \{(\S+)\}\]", line).group(1)
            ports.setdefault(port, {})["max_delay"] = float(words[-1])
    return ports


def ns(value):
    text = ("%.3f" % value).rstrip("0")
    return text + "0" if text.endswith(".") else text


def budget(entry):
    if entry is None:
        return "", "none"
    if "clock" in entry:
        name, period = entry["clock"]
        return name, "clock, %s ns" % ns(period)
    held = "held at %s" % entry["case"] if "case" in entry else ""
    if "delay" in entry:
        clocks = {clock for clock, _ in entry["delay"].values()}
        if len(clocks) != 1 or set(entry["delay"]) != {"min", "max"}:
            raise SystemExit("port budget is not one clock with min and max: %s" % entry)
        text = "%s / %s" % (ns(entry["delay"]["max"][1]), ns(entry["delay"]["min"][1]))
        return clocks.pop(), "%s, %s" % (text, held) if held else text
    if "max_delay" in entry:
        return "asynchronous", "max delay %s" % ns(entry["max_delay"])
    return "", held or "none"


die, pins = read_pins(arguments.def_file)
modes = []
for item in arguments.constraints:
    mode, path = item.split("=", 1)
    modes.append((mode, read_constraints(path)))
if not modes:
    raise SystemExit("name the constraints of at least one mode")
for mode, ports in modes:
    unknown = sorted(set(ports) - set(pins))
    if unknown:
        raise SystemExit("constraints of %s name ports that the DEF lacks: %s" % (mode, ", ".join(unknown[:5])))

# ONE ROW A PIN
rows = []
for name, pin in pins.items():
    if pin["use"] in ("power", "ground"):
        continue
    if len(pin["shapes"]) != 1:
        raise SystemExit("signal pin %s has %d shapes" % (name, len(pin["shapes"])))
    layer, x, y = pin["shapes"][0]
    clock = ""
    budgets = []
    for mode, ports in modes:
        mode_clock, text = budget(ports.get(name))
        clock = clock or mode_clock
        budgets.append(text)
    match = re.match(r"(\w+)\[(\d+)\]$", name)
    base, index = (match.group(1), int(match.group(2))) if match else (name, None)
    rows.append({"name": name, "base": base, "index": index, "direction": pin["direction"], "layer": layer,
                 "side": side_of(die, x, y), "x": x, "y": y, "clock": clock, "budgets": budgets})

if arguments.csv:
    with open(arguments.csv, "w", newline="") as target:
        writer = csv.writer(target)
        writer.writerow(["pin", "direction", "layer", "side", "x_um", "y_um", "clock"] + ["budget_%s_ns" % mode for mode, _ in modes])
        for row in sorted(rows, key=lambda row: (row["base"], row["index"] if row["index"] is not None else -1)):
            writer.writerow([row["name"], row["direction"], row["layer"], row["side"], "%.3f" % row["x"], "%.3f" % row["y"],
                             row["clock"]] + row["budgets"])


# BUS GROUPS
# Bits of one bus join a group while their index runs on by one and the side, direction, clock and
# budgets stay the same; the layers of a group are summed up
def same_group(group, row):
    last = group[-1]
    keys = ("base", "direction", "side", "clock", "budgets")
    return (row["index"] is not None and last["index"] is not None and row["index"] == last["index"] + 1
            and all(row[key] == last[key] for key in keys))


edge_order = {"north": 0, "west": 1, "east": 2, "south": 3}
groups = []
for row in sorted(rows, key=lambda row: (row["base"], row["index"] if row["index"] is not None else -1)):
    if groups and same_group(groups[-1], row):
        groups[-1].append(row)
    else:
        groups.append([row])


def layers(group):
    names = sorted({row["layer"] for row in group})
    if len(names) == 1:
        return names[0]
    parity = {}
    for row in group:
        parity.setdefault(row["layer"], set()).add(row["index"] % 2)
    if len(names) == 2 and all(len(values) == 1 for values in parity.values()):
        return ", ".join("%s %s bits" % (name, "even" if parity[name] == {0} else "odd") for name in names)
    return ", ".join("%s (%d)" % (name, sum(row["layer"] == name for row in group)) for name in names)


def position(group):
    if len(group) == 1:
        return "%.2f, %.2f" % (group[0]["x"], group[0]["y"])
    along = "x" if group[0]["side"] in ("north", "south") else "y"
    steps = [later[along] - earlier[along] for earlier, later in zip(group, group[1:])]
    if all(step >= 0 for step in steps) or all(step <= 0 for step in steps):
        return "%.2f, %.2f (bit %d) to %.2f, %.2f (bit %d)" % (group[0]["x"], group[0]["y"], group[0]["index"],
                                                               group[-1]["x"], group[-1]["y"], group[-1]["index"])
    low = min(row[along] for row in group)
    high = max(row[along] for row in group)
    across = "y" if along == "x" else "x"
    return "%s %.2f to %.2f, %s %.2f, bits not in order" % (along, low, high, across, group[0][across])


def label(group):
    if len(group) == 1:
        return group[0]["name"]
    return "%s[%d:%d]" % (group[0]["base"], group[-1]["index"], group[0]["index"])


# TABLE
header = ["pin", "direction", "layer", "side", "position x, y (um)", "clock"] + ["budget %s (ns)" % mode for mode, _ in modes]
table = [".. list-table::", "   :header-rows: 1", ""]
for cells in [header] + [[label(group), group[0]["direction"], layers(group), group[0]["side"], position(group),
                          group[0]["clock"] or "none"] + group[0]["budgets"]
                         for group in sorted(groups, key=lambda group: (edge_order[group[0]["side"]],
                                                                        group[0]["x"] if group[0]["side"] in ("north", "south")
                                                                        else -group[0]["y"]))]:
    table.append("   * - ``%s``" % cells[0] if cells is not header else "   * - " + cells[0])
    table.extend("     - " + cell for cell in cells[1:])

supplies = []
for name, pin in sorted(pins.items()):
    if pin["use"] in ("power", "ground"):
        taps = ", ".join("(%.2f, %.2f)" % (x, y) for _, x, y in pin["shapes"])
        layers = sorted({layer for layer, _, _ in pin["shapes"]})
        supplies.append("- ``%s`` (%s): %d shapes on %s at %s." % (name, pin["use"], len(pin["shapes"]), ", ".join(layers), taps))

lines = [".. Generated by scripts/pin_table.py (make pin-table-doc) from the final DEF and the constraints written",
         "   from the final database; do not edit.", ""]
lines += ["Budgets are the input or output delay in ns, maximum / minimum, counted from the mean clock arrival at",
          "the registers. Positions are pin centres in um from the lower left corner of the block. The bits of a bus",
          "that share an edge, a clock and a budget are one row, and the pin table of the hand-off (CSV) lists every",
          "bit with its own layer and position.", ""]
lines += table + [""] + supplies
for path in arguments.rst:
    pathlib.Path(path).write_text("\n".join(lines) + "\n")
print("pin table: %d signal pins in %d rows, %d supply nets" % (len(rows), len(groups), len(supplies)))
