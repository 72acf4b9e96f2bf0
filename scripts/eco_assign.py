import argparse
import json
import math
import re
import sys
from pathlib import Path

import eco_netlist

# SPARE KINDS
# Instance names are spare_<cluster>_<kind>_<n>; each kind has one master and one output.
KINDS = {
    "inv": ("sg13g2_inv_2", "Y"),
    "nand2": ("sg13g2_nand2_1", "Y"),
    "nor2": ("sg13g2_nor2_1", "Y"),
    "nand3": ("sg13g2_nand3_1", "Y"),
    "a21oi": ("sg13g2_a21oi_1", "Y"),
    "o21ai": ("sg13g2_o21ai_1", "Y"),
    "mux2": ("sg13g2_mux2_1", "X"),
    "xor2": ("sg13g2_xor2_1", "X"),
    "buf": ("sg13g2_buf_4", "X"),
    "delay": ("sg13g2_dlygate4sd3_1", "X"),
    "flop": ("sg13g2_sdfrbp_1", "Q"),
    "tielo": ("sg13g2_tielo", "L_LO"),
    "tiehi": ("sg13g2_tiehi", "L_HI"),
    "diode": ("sg13g2_antennanp", None),
}
KIND_OF_MASTER = {master: kind for kind, (master, output) in KINDS.items()}
SPARE_NAME = re.compile(rf"^spare_(?P<cluster>.+)_(?P<kind>{'|'.join(KINDS)})_(?P<index>\d+)$")
PLACEMENT_ROUNDS = 30
# A 200 um branch on a released net cost a tapped path of the release 2.0 layout 0.68 ns at the slow corner
BRANCH_DELAY_PER_UM = 0.68 / 200
# A nor2_1 spare driving 1,290 um of new wire reached the register pin's slew limit (2.51 ns at the slow corner)
LONG_NET_UM = 600.0


class AssignError(Exception):
    pass


def distance(first, second):
    return math.hypot(first[0] - second[0], first[1] - second[1])


# SPARES IN THE RELEASED LAYOUT
class Spare:
    def __init__(self, name, cluster, kind, master, location):
        self.name = name
        self.cluster = cluster
        self.kind = kind
        self.master = master
        self.location = location
        self.pins = {}
        self.free = False
        self.clock = None


def clock_domain(layout, net, cells):
    """Clock port that drives a net through buffers and inverter pairs, or None behind a clock gate or logic."""
    inverted = False
    for _ in range(1000):
        pins = layout.nets.get(net, [])
        ports = [pin for instance, pin in pins if instance == "PIN"]
        if ports:
            return f"{'~' if inverted else ''}{ports[0]}"
        drivers = []
        for instance, pin in pins:
            master = layout.components[instance][0]
            cell = cells.get(master)
            if cell and pin in cell.outputs:
                drivers.append((instance, pin, cell))
        if len(drivers) != 1:
            return None
        instance, pin, cell = drivers[0]
        table = eco_netlist.truth_table(cell)
        if table not in ((0, 1), (1, 0)):
            return None
        inverted ^= table == (1, 0)
        input_pin = cell.inputs[0]
        net = layout.instance_pins.get((instance, input_pin))
        if net is None:
            return None
    return None


def find_spares(layout, cells):
    spares = {}
    for name, (master, x, y) in layout.components.items():
        match = SPARE_NAME.match(name)
        if not match:
            continue
        kind = match.group("kind")
        if KINDS[kind][0] != master:
            raise AssignError(f"spare {name} is a {master}, not the {KINDS[kind][0]} that its name says")
        if x is None:
            raise AssignError(f"spare {name} is not placed")
        spares[name] = Spare(name, match.group("cluster"), kind, master, (x, y))
    if not spares:
        raise AssignError(f"{layout.path}: no spare cells (spare_<cluster>_<kind>_<n>)")
    for (instance, pin), net in layout.instance_pins.items():
        if instance in spares:
            spares[instance].pins[pin] = net
    for spare in spares.values():
        low = f"spare_{spare.cluster}_low"
        if low not in layout.nets or f"spare_{spare.cluster}_high" not in layout.nets:
            raise AssignError(f"cluster {spare.cluster} has no tie nets {low} and spare_{spare.cluster}_high")
        output = KINDS[spare.kind][1]
        if spare.kind == "flop":
            spare.free = spare.pins.get("D") == low
            spare.clock = clock_domain(layout, spare.pins.get("CLK"), cells)
        elif spare.kind not in ("tielo", "tiehi", "diode"):
            spare.free = output not in spare.pins
    return spares


# PATCH GRAPH
def internal(signal):
    return signal.startswith("m:") or re.fullmatch(r"f\d+", signal) is not None


class Node:
    def __init__(self, name, kind, pins, clock=None):
        self.name = name
        self.kind = kind
        self.pins = pins            # pin -> signal
        self.clock = clock
        self.position = None
        self.spare = None
        self.critical = []          # released nets under the critical slack that the cell taps


def patch_nodes(patch):
    nodes = []
    for cell in patch["cells"]:
        if cell["master"] not in KIND_OF_MASTER:
            raise AssignError(f"patch cell {cell['name']} is a {cell['master']}, which is no spare type")
        nodes.append(Node(cell["name"], KIND_OF_MASTER[cell["master"]], dict(cell["pins"])))
    for flop in patch["flops"]:
        pins = {"D": flop["d"], "Q": flop["name"]}
        if flop["reset"] != "1":
            pins["RESET_B"] = flop["reset"]
        nodes.append(Node(flop["name"], "flop", pins, flop["clock"]))
    return nodes


def components(nodes, rewires):
    parent = {}

    def find(item):
        while parent.setdefault(item, item) != item:
            parent[item] = parent[parent[item]]
            item = parent[item]
        return item

    def join(first, second):
        parent[find(first)] = find(second)

    for node in nodes:
        find(("node", node.name))
        for signal in node.pins.values():
            if internal(signal):
                join(("node", node.name), ("signal", signal))
    for index, rewire in enumerate(rewires):
        find(("rewire", index))
        if internal(rewire["signal"]):
            join(("rewire", index), ("signal", rewire["signal"]))
    groups = {}
    for item in list(parent):
        if item[0] != "signal":
            groups.setdefault(find(item), []).append(item)
    return list(groups.values())


# PLACES
class Places:
    def __init__(self, layout, patch, slacks=None, critical=None):
        self.layout = layout
        self.boundaries = {boundary["name"]: boundary["candidates"] for boundary in patch["boundaries"]}
        self.slacks = slacks or {}
        self.critical = critical
        self.long_branches = set()

    def is_critical(self, net):
        """A released net whose setup slack lies under the critical figure, or that a cell would tap with a
        branch longer than its slack allows; unknown nets are not."""
        slack = self.slacks.get(net)
        if self.critical is None or slack is None:
            return False
        return slack < self.critical or net in self.long_branches

    def branch_too_long(self, net, driver_place, cell_place):
        """A branch to the cell's place would cost more than the net's setup slack."""
        slack = self.slacks.get(net)
        return (self.critical is not None and slack is not None
                and slack < BRANCH_DELAY_PER_UM * distance(driver_place, cell_place))

    def of_driver(self, driver):
        if driver.startswith("PIN:"):
            port = driver[4:]
            if port not in self.layout.pins:
                raise AssignError(f"port {port} has no place in the DEF")
            return self.layout.pins[port]
        if driver not in self.layout.components:
            raise AssignError(f"released net driver {driver} is not in the DEF")
        master, x, y = self.layout.components[driver]
        return (x, y)

    def candidate(self, boundary, near):
        """Released net of a boundary nearest to a point, plain drivers before hold cells and outputs."""
        candidates = self.boundaries[boundary]
        if not candidates:
            raise AssignError(f"boundary {boundary} has no released net")
        best_rank = min(1 if candidate["rank"] < 2 else 2 for candidate in candidates)
        usable = [candidate for candidate in candidates if (1 if candidate["rank"] < 2 else 2) == best_rank]
        return min(usable, key=lambda candidate: (distance(self.of_driver(candidate["driver"]), near), candidate["net"]))


def place_nodes(nodes, rewires, places):
    by_signal = {}
    for node in nodes:
        for pin, signal in node.pins.items():
            if internal(signal):
                by_signal.setdefault(signal, []).append(node)
    sinks = {}
    for rewire in rewires:
        if internal(rewire["signal"]):
            location = places.of_driver(rewire["instance"])
            sinks.setdefault(rewire["signal"], []).append(location)
    for group in components(nodes, rewires):
        names = {item[1] for item in group if item[0] == "node"}
        points = [places.of_driver(rewires[item[1]]["instance"]) for item in group if item[0] == "rewire"]
        if not points:
            raise AssignError(f"patch cells {sorted(names)[:3]} reach no rewired pin")
        centre = (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))
        for node in nodes:
            if node.name in names:
                node.position = centre
    # Each cell moves to the mean of the pins that it connects, the released nets taken at their
    # nearest copy, for a fixed number of rounds. A cell that taps released nets with too little
    # setup slack moves to the mean of those nets' drivers alone: the wire to its input is load on
    # the released net's own paths, and the rest of its wires run on new nets.
    for _ in range(PLACEMENT_ROUNDS):
        for node in nodes:
            points = []
            critical = []
            critical_nets = []
            for signal in node.pins.values():
                if internal(signal):
                    points += [other.position for other in by_signal[signal] if other is not node]
                    points += sinks.get(signal, [])
                elif re.fullmatch(r"b\d+", signal):
                    candidate = places.candidate(signal, node.position)
                    point = places.of_driver(candidate["driver"])
                    points.append(point)
                    if places.is_critical(candidate["net"]):
                        critical.append(point)
                        critical_nets.append(candidate["net"])
            node.critical = critical_nets
            if critical:
                points = critical
            if points:
                node.position = (sum(point[0] for point in points) / len(points),
                                 sum(point[1] for point in points) / len(points))


def reach_ends(nodes, rewires, places, spares, reach):
    """A cell whose mean place has no free spare of its kind in reach moves to the nearest of its own pins' places
    that has one. The mean of pins far apart can fall between clusters, as a gate from a lane's radius
    registers in the spine to its product stage 600 um north of them does; a spare beside one end serves."""
    sinks = {}
    for rewire in rewires:
        if internal(rewire["signal"]):
            sinks.setdefault(rewire["signal"], []).append(places.of_driver(rewire["instance"]))

    def in_reach(node, point):
        return any(spare.kind == node.kind and spare.free and distance(point, spare.location) <= reach
                   and (node.kind != "flop" or spare.clock == node.clock) for spare in spares.values())

    for node in nodes:
        if in_reach(node, node.position):
            continue
        points = []
        for signal in node.pins.values():
            if internal(signal):
                points += [other.position for other in nodes if other is not node and signal in other.pins.values()]
                points += sinks.get(signal, [])
            elif re.fullmatch(r"b\d+", signal):
                points.append(places.of_driver(places.candidate(signal, node.position)["driver"]))
        for point in sorted(points, key=lambda point: distance(point, node.position)):
            if in_reach(node, point):
                print(f"eco_assign: {node.name} ({node.kind}) moves from ({node.position[0]:.0f}, {node.position[1]:.0f}) um, "
                      f"which no free spare of its kind reaches, to its pin at ({point[0]:.0f}, {point[1]:.0f}) um")
                node.position = point
                break


# ASSIGNMENT
def assign_kind(kind, wanted, spares, reach):
    """Spares for the nodes of one kind: nearest pairs first, then augmenting paths for the rest."""
    options = {}
    for node in wanted:
        options[node.name] = sorted(
            (distance(node.position, spare.location), spare.name) for spare in spares
            if distance(node.position, spare.location) <= reach and (kind != "flop" or spare.clock == node.clock))
    in_reach = {name for choices in options.values() for _, name in choices}
    pairs = sorted((gap, node.name, spare) for node in wanted for gap, spare in options[node.name])
    taken = {}
    owner = {}
    for gap, node_name, spare in pairs:
        if node_name not in taken and spare not in owner:
            taken[node_name] = spare
            owner[spare] = node_name

    def augment(node_name, seen):
        for gap, spare in options[node_name]:
            if spare in seen:
                continue
            seen.add(spare)
            if spare not in owner or augment(owner[spare], seen):
                taken[node_name] = spare
                owner[spare] = node_name
                return True
        return False

    for node in wanted:
        if node.name not in taken:
            augment(node.name, set())

    # Where the matching falls short, the cells reached from an unmatched one by alternating paths
    # outnumber the spares that they can reach between them; that group names the crowded place.
    crowded = None
    for node in wanted:
        if node.name in taken:
            continue
        cells, reached, stack = {node.name}, set(), [node.name]
        while stack:
            for gap, spare in options[stack.pop()]:
                if spare not in reached:
                    reached.add(spare)
                    if spare in owner and owner[spare] not in cells:
                        cells.add(owner[spare])
                        stack.append(owner[spare])
        crowded = (sorted(cells), sorted(reached))
        break
    return taken, len(in_reach), crowded


def read_slacks(path):
    slacks = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 2:
            raise AssignError(f"{path}:{number}: expected a net and its slack: {line!r}")
        if words[1] == "unconstrained":
            continue
        try:
            slacks[words[0]] = float(words[1])
        except ValueError:
            raise AssignError(f"{path}:{number}: slack is no number: {line!r}") from None
    if not slacks:
        raise AssignError(f"{path}: no slack read")
    return slacks


def main():
    parser = argparse.ArgumentParser(description="Assign the mapped patch to free spare cells and write the edit file")
    parser.add_argument("--patch", required=True, help="patch description from the mapping (JSON)")
    parser.add_argument("--def", dest="def_file", required=True, help="released routed DEF with spare cells")
    parser.add_argument("--liberty", required=True, help="standard cell Liberty, for pin directions")
    # In release 1.2 a lane's three clusters lie within 113 um of each other and 382 um from the nearest
    # cluster of another lane, so 200 um, about half that gap, reaches a lane's own clusters from its
    # channel and seldom the clusters of two lanes at once.
    parser.add_argument("--reach", type=float, default=200.0, help="largest distance from a cell's place to its spare, um")
    parser.add_argument("--slacks", help="setup slack of the released nets that the patch taps: lines of net and ns")
    # A 200 um branch on a released net cost a tapped path of the release 2.0 layout 0.68 ns at the slow
    # corner; a net with less than 1 ns of slack is therefore tapped beside its driver.
    parser.add_argument("--critical", type=float, default=1.0, help="slack under which a tapped net is critical, ns")
    parser.add_argument("--output", required=True, help="edit file (JSON)")
    arguments = parser.parse_args()
    try:
        edits = build(arguments)
    except (AssignError, ValueError, OSError, KeyError) as error:
        print(f"eco_assign: error: {error}", file=sys.stderr)
        return 1
    Path(arguments.output).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.output).write_text(json.dumps(edits, indent=1, sort_keys=True) + "\n")
    report(edits)
    return 0


def build(arguments):
    patch = json.loads(Path(arguments.patch).read_text())
    cells = eco_netlist.read_cells([arguments.liberty])
    layout = eco_netlist.Layout(arguments.def_file)
    slacks = read_slacks(arguments.slacks) if arguments.slacks else None
    places = Places(layout, patch, slacks, arguments.critical if slacks is not None else None)
    rewires = patch["rewire"]
    for rewire in rewires:
        master = layout.components.get(rewire["instance"], (None,))[0]
        if master is None:
            raise AssignError(f"rewired instance {rewire['instance']} is not in the DEF")
        if master not in cells:
            raise AssignError(f"rewire of {rewire['instance']}/{rewire['pin']} is onto a macro pin ({master})")

    nodes = patch_nodes(patch)
    place_nodes(nodes, rewires, places)
    # A net whose slack would not carry the branch to its cell's place is tapped beside its driver too, and
    # the cells are placed again; the set only grows, so this ends
    for _ in range(len(nodes)):
        long_branches = set()
        for node in nodes:
            for signal in node.pins.values():
                if re.fullmatch(r"b\d+", signal):
                    candidate = places.candidate(signal, node.position)
                    if (candidate["net"] not in places.long_branches
                            and places.branch_too_long(candidate["net"], places.of_driver(candidate["driver"]), node.position)):
                        long_branches.add(candidate["net"])
        if not long_branches:
            break
        for net in sorted(long_branches):
            print(f"eco_assign: {net} ({places.slacks[net]:+.3f} ns) is tapped beside its driver: a branch to the cell's "
                  f"place would cost more than its slack")
        places.long_branches |= long_branches
        place_nodes(nodes, rewires, places)
    spares = find_spares(layout, cells)
    reach_ends(nodes, rewires, places, spares, arguments.reach)

    # SPARES BY KIND
    failures = []
    for kind in sorted({node.kind for node in nodes}):
        wanted = sorted((node for node in nodes if node.kind == kind), key=lambda node: node.name)
        free = [spare for spare in spares.values() if spare.kind == kind and spare.free]
        taken, in_reach, crowded = assign_kind(kind, wanted, free, arguments.reach)
        if len(taken) < len(wanted):
            domain = f" on clock {wanted[0].clock}" if kind == "flop" else ""
            cells, reached = crowded
            places_of = [node.position for node in wanted if node.name in cells]
            centre = (sum(x for x, y in places_of) / len(places_of), sum(y for x, y in places_of) / len(places_of))
            clusters = sorted({spares[name].cluster for name in reached})
            failures.append(f"the patch needs {len(wanted)} {kind} spares ({KINDS[kind][0]}){domain} and "
                            f"{in_reach} free ones are within {arguments.reach:g} um of the cells that need them; "
                            f"{len(cells)} cells near ({centre[0]:.0f}, {centre[1]:.0f}) um have {len(reached)} in reach"
                            f"{' (' + ', '.join(clusters) + ')' if clusters else ''}")
            continue
        for node in wanted:
            node.spare = spares[taken[node.name]]
    if failures:
        raise AssignError("not enough spares in reach:\n  " + "\n  ".join(failures))

    # NETS
    new_nets = []
    names = {}

    def net_of(signal, consumer_position, cluster):
        if signal in ("0", "1"):
            return f"spare_{cluster}_{'low' if signal == '0' else 'high'}"
        if re.fullmatch(r"b\d+", signal):
            return places.candidate(signal, consumer_position)["net"]
        if signal not in names:
            raise AssignError(f"patch signal {signal} has no driver among the assigned spares")
        return names[signal]

    for node in sorted(nodes, key=lambda node: node.name):
        output = KINDS[node.kind][1]
        signal = node.pins[output]
        if node.kind == "flop" and node.spare.pins.get("Q"):
            # The flop's Q already feeds the next scan flop; the patch logic joins that net.
            names[signal] = node.spare.pins["Q"]
            continue
        names[signal] = f"eco_net_{len(new_nets)}"
        new_nets.append(names[signal])

    spare_edits = []
    register_map = {}
    for node in sorted(nodes, key=lambda node: node.spare.name):
        output = KINDS[node.kind][1]
        connect = {}
        for pin, signal in sorted(node.pins.items()):
            if pin == output:
                if not (node.kind == "flop" and node.spare.pins.get("Q")):
                    connect[pin] = names[signal]
                continue
            if signal == "0" and node.kind != "flop":
                continue
            connect[pin] = net_of(signal, node.spare.location, node.spare.cluster)
        spare_edits.append({"instance": node.spare.name, "master": node.spare.master, "connect": connect})
        if node.kind == "flop":
            flop = next(flop for flop in patch["flops"] if flop["name"] == node.name)
            register_map[flop["register"]] = node.spare.name

    rewire_edits = []
    for rewire in rewires:
        location = places.of_driver(rewire["instance"])
        signal = rewire["signal"]
        if signal in ("0", "1"):
            nearest = min(spares.values(), key=lambda spare: (distance(spare.location, location), spare.name))
            net = net_of(signal, location, nearest.cluster)
        else:
            net = net_of(signal, location, None)
        rewire_edits.append({"instance": rewire["instance"], "pin": rewire["pin"], "net": net})

    # DRIVE BUFFERS
    # A new net whose far load lies over LONG_NET_UM from its driving spare, a gate of 1x or 2x drive, gets a
    # free spare buffer near the driver in front of its loads
    taken = {edit["instance"] for edit in spare_edits}
    for edit in list(spare_edits):
        driver = spares[edit["instance"]]
        if driver.kind in ("buf", "delay", "flop"):
            continue
        output = KINDS[driver.kind][1]
        net = edit["connect"].get(output)
        if net is None:
            continue
        loads = [spares[other["instance"]].location for other in spare_edits
                 if other is not edit and net in [value for pin, value in other["connect"].items()
                                                  if pin != KINDS[spares[other["instance"]].kind][1]]]
        loads += [places.of_driver(rewire["instance"]) for rewire in rewire_edits if rewire["net"] == net]
        if not loads or max(distance(driver.location, load) for load in loads) <= LONG_NET_UM:
            continue
        free_buffers = [spare for spare in spares.values() if spare.kind == "buf" and spare.free
                        and spare.name not in taken and distance(spare.location, driver.location) <= arguments.reach]
        if not free_buffers:
            raise AssignError(f"new net {net} of {driver.name} runs over {LONG_NET_UM:g} um and no free spare "
                              f"buffer lies within {arguments.reach:g} um of its driver")
        buffer = min(free_buffers, key=lambda spare: (distance(spare.location, driver.location), spare.name))
        taken.add(buffer.name)
        inner = f"eco_net_{len(new_nets)}"
        new_nets.append(inner)
        edit["connect"][output] = inner
        spare_edits.append({"instance": buffer.name, "master": buffer.master, "connect": {"A": inner, "X": net}})
        print(f"eco_assign: {buffer.name} drives {net} of {driver.name}, whose far load lies "
              f"{max(distance(driver.location, load) for load in loads):.0f} um away")
    spare_edits.sort(key=lambda edit: edit["instance"])
    drive_buffers = [spares[edit["instance"]] for edit in spare_edits
                     if edit["instance"] not in {node.spare.name for node in nodes}]

    # SUMMARY
    used = {}
    gaps = []
    for node in nodes:
        used.setdefault(node.spare.cluster, {}).setdefault(node.kind, 0)
        used[node.spare.cluster][node.kind] += 1
        gaps.append(distance(node.position, node.spare.location))
    for buffer in drive_buffers:
        used.setdefault(buffer.cluster, {}).setdefault("buf", 0)
        used[buffer.cluster]["buf"] += 1
    by_type = {}
    for node in nodes:
        by_type[node.kind] = by_type.get(node.kind, 0) + 1
    free_left = {}
    for spare in spares.values():
        if spare.free and spare.name not in {edit["instance"] for edit in spare_edits}:
            free_left[spare.kind] = free_left.get(spare.kind, 0) + 1
    return {
        "new_nets": new_nets,
        "spares": spare_edits,
        "rewire": rewire_edits,
        "compare_points": patch["compare_points"]["changed"],
        "register_map": register_map,
        "summary": {
            "net_names": "as the released DEF spells them (escaped brackets, e.g. g_lane\\[1\\])",
            "compare_points": patch["compare_points"]["counts"],
            "patch_cells_by_type": dict(sorted(by_type.items())),
            "spares_by_cluster": {cluster: dict(sorted(kinds.items())) for cluster, kinds in sorted(used.items())},
            "reach_um": arguments.reach,
            "largest_distance_um": round(max(gaps), 1) if gaps else 0.0,
            "critical_slack_ns": places.critical,
            "critical_taps": [{"spare": node.spare.name, "nets": {net: places.slacks[net] for net in node.critical},
                               "distance_um": round(distance(node.position, node.spare.location), 1)}
                              for node in sorted(nodes, key=lambda node: node.spare.name) if node.critical],
            "free_spares_left": dict(sorted(free_left.items())),
            "released_def": str(arguments.def_file),
            "patch": str(arguments.patch),
        },
    }


def report(edits):
    summary = edits["summary"]
    counts = summary["compare_points"]
    print("Compare points changed: " + ", ".join(f"{kind} {entry['changed']} of {entry['compared']}"
                                                for kind, entry in sorted(counts.items())))
    new_registers = sum(1 for point in edits["compare_points"] if point["kind"] == "new_register")
    if new_registers:
        print(f"  and {new_registers} new registers")
    print("Patch cells by type: " + ", ".join(f"{kind} {count}" for kind, count in summary["patch_cells_by_type"].items()))
    print(f"Spares used by cluster (reach {summary['reach_um']:g} um, farthest {summary['largest_distance_um']:g} um):")
    for cluster, kinds in summary["spares_by_cluster"].items():
        print(f"  {cluster:16s} " + ", ".join(f"{kind} {count}" for kind, count in kinds.items()))
    if summary["critical_slack_ns"] is not None:
        print(f"Taps of released nets under {summary['critical_slack_ns']:g} ns of setup slack, or with too little for a "
              f"longer branch, each cell beside the driver:")
        for tap in summary["critical_taps"]:
            nets = ", ".join(f"{net} {slack:+.3f} ns" for net, slack in tap["nets"].items())
            print(f"  {tap['spare']:28s} {tap['distance_um']:6.1f} um from the drivers of {nets}")
    print(f"Edits: {len(edits['new_nets'])} new nets, {len(edits['spares'])} spares, {len(edits['rewire'])} rewired pins")


if __name__ == "__main__":
    sys.exit(main())
