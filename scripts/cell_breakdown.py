#!/usr/bin/env python3
"""Break down the cells of the final netlist against the synthesized one, by what added them."""
import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
DRIVER_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}


# NETLIST
def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");", text.index("module ")) + 2:]
    instances = {}
    for match in INSTANCE.finditer(body):
        cell, name, pins = match.groups()
        if cell in KEYWORDS:
            continue
        connections = {}
        for pin, nets in CONNECTION.findall(pins):
            connections[pin] = [net.strip() for net in nets.strip("{} \n").split(",")]
        instances[name.lstrip("\\")] = (cell, connections)
    if not instances:
        sys.exit(f"FAIL no instance read from {path}")
    return instances


def read_outputs(path):
    return set(re.findall(r"^\s*output\s+(?:\[[^]]*\]\s*)?(\w+)\s*;", open(path).read(), re.M))


def is_filler(cell):
    return cell.startswith("sg13g2_fill_") or cell.startswith("sg13g2_decap_")


def is_macro(cell):
    return cell.startswith("RM_IHPSG13_")


def is_flop(cell):
    return cell.startswith("sg13g2_sdf") or cell.startswith("sg13g2_df")


# ADDED CELLS
# Each added cell falls in the first class whose name rule matches; the rules follow the names
# that the flow's stages give their cells
SPARE = re.compile(r"^spare_(\w+)_(inv|nand2|nor2|nand3|a21oi|o21ai|mux2|xor2|buf|delay|flop|tielo|tiehi|diode)_\d+$")

CLASSES = [
    ("spare cells", lambda n, c: SPARE.match(n) is not None),
    ("clock-gate copies", lambda n, c: c == "sg13g2_slgcp_1" and ".u_cell_leaf_" in n),
    ("clock tree buffers", lambda n, c: n.startswith("clkbuf") or n.startswith("clock_trunk")),
    ("SRAM clock drivers and lead buffers", lambda n, c: "_clock_driver" in n),
    ("hold buffers", lambda n, c: n.startswith("hold")),
    ("port buffers", lambda n, c: n.endswith("_port_buffer") or n == "scan_out_buffer" or n.startswith("scan_out_buffer")),
    ("scan_en tree", lambda n, c: n.startswith("scan_en_buffer")),
    ("tie cells", lambda n, c: c in ("sg13g2_tielo", "sg13g2_tiehi")),
    ("antenna diodes", lambda n, c: c == "sg13g2_antennanp"),
    ("repeaters: setup repair", lambda n, c: n.startswith("rebuffer") or n.startswith("split")),
    ("repeaters: fanout", lambda n, c: n.startswith("fanout")),
    ("repeaters: slew, capacitance and length", lambda n, c: n.startswith(("load_slew", "max_cap", "max_length", "wire"))),
]


def classify(name, cell):
    for label, rule in CLASSES:
        if rule(name, cell):
            return label
    return "other"


# HOLD ENDPOINTS
# A hold buffer's class is that of the sinks at the end of its chain of added buffers
def endpoint_classes(final, added, outputs):
    loads = collections.defaultdict(list)
    for name, (cell, pins) in final.items():
        for pin, nets in pins.items():
            if pin not in DRIVER_PINS:
                for net in nets:
                    loads[net].append((name, cell, pin))
    ports = set()
    for name, (cell, pins) in final.items():
        if name.endswith("_port_buffer") or name.startswith("scan_out_buffer"):
            ports.add(name)

    def sink_class(name, cell, pin):
        if is_macro(cell):
            return "SRAM inputs"
        if is_flop(cell) and pin == "SCD":
            return "scan inputs of flops"
        if is_flop(cell) and pin in ("D",):
            return "data inputs of flops"
        if is_flop(cell):
            return f"flop pin {pin}"
        if cell == "sg13g2_slgcp_1":
            return "clock-gate enables"
        if name in ports:
            return "output ports"
        if cell.startswith("sg13g2_sdf") is False and pin in ("A", "B") and "clock_driver" in name:
            return "SRAM clock drivers"
        return "logic"

    result = collections.Counter()
    for name in added:
        cell, pins = final[name]
        if classify(name, cell) != "hold buffers":
            continue
        seen = set()
        frontier = list(pins["X"])
        classes = set()
        while frontier:
            net = frontier.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for load, load_cell, pin in loads[net]:
                if load in added and classify(load, load_cell) in ("hold buffers", "repeaters: setup repair",
                                                                    "repeaters: fanout",
                                                                    "repeaters: slew, capacitance and length"):
                    frontier.extend(final[load][1].get("X", final[load][1].get("Y", [])))
                else:
                    classes.add(sink_class(load, load_cell, pin))
            if not loads[net] and net.split("[")[0] in outputs:
                classes.add("output ports")
        if not classes:
            classes.add("none found")
        result[" and ".join(sorted(classes))] += 1
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("synthesized")
    parser.add_argument("final")
    args = parser.parse_args()

    synthesized = read_netlist(args.synthesized)
    final = read_netlist(args.final)

    placed = {n: v for n, v in final.items() if not is_filler(v[0])}
    synthesized_cells = {n: v for n, v in synthesized.items() if not is_macro(v[0])}
    placed_cells = {n: v for n, v in placed.items() if not is_macro(v[0])}
    kept = [n for n in synthesized_cells if n in placed_cells]
    removed = [n for n in synthesized_cells if n not in placed_cells]
    added = {n for n in placed_cells if n not in synthesized_cells}

    by_class = collections.Counter(classify(n, placed_cells[n][0]) for n in added)
    removed_cells = collections.Counter(synthesized_cells[n][0] for n in removed)
    fillers = sum(1 for v in final.values() if is_filler(v[0]))

    print("CELLS")
    print(f"synthesized standard cells          {len(synthesized_cells):7d}")
    print(f"  removed in layout                 {-len(removed):7d}")
    print(f"  kept                              {len(kept):7d}")
    for label, _ in CLASSES + [("other", None)]:
        print(f"  added: {label:36s} {by_class[label]:6d}")
    print(f"placed standard cells               {len(placed_cells):7d}")
    print(f"  without spare cells               {len(placed_cells) - by_class['spare cells']:7d}")
    print(f"SRAM macros                         {len(placed) - len(placed_cells):7d}")
    print(f"filler cells (not counted)          {fillers:7d}")
    spares = [SPARE.match(n).groups() for n in added if classify(n, placed_cells[n][0]) == "spare cells"]
    if spares:
        print()
        by_cluster = collections.Counter(cluster for cluster, kind in spares)
        print(f"SPARE CELLS BY CLUSTER ({len(spares)} cells in {len(by_cluster)} clusters)")
        for cluster, count in sorted(by_cluster.items()):
            print(f"  {cluster:28s} {count:6d}")
        print()
        print("SPARE CELLS BY TYPE")
        spare_masters = {}
        for n in added:
            match = SPARE.match(n)
            if match:
                spare_masters.setdefault(match.group(2), collections.Counter())[placed_cells[n][0]] += 1
        for kind, masters in sorted(spare_masters.items()):
            for cell, count in masters.most_common():
                print(f"  {kind:6s} {cell:21s} {count:6d}")
    print()
    print("REMOVED SYNTHESIZED CELLS")
    for cell, count in removed_cells.most_common():
        print(f"  {cell:28s} {count:6d}")
    print()
    print("HOLD BUFFERS BY ENDPOINT CLASS")
    for label, count in endpoint_classes(final, added, read_outputs(args.final)).most_common():
        print(f"  {label:40s} {count:6d}")
    print()
    print("ADDED CELLS BY MASTER")
    masters = collections.Counter(placed_cells[n][0] for n in added)
    for cell, count in masters.most_common():
        print(f"  {cell:28s} {count:6d}")

    others = [n for n in added if classify(n, placed_cells[n][0]) == "other"]
    if others:
        print()
        print("UNCLASSIFIED ADDED CELLS (first 20)")
        for name in others[:20]:
            print(f"  {placed_cells[name][0]:28s} {name}")
    total = len(kept) + sum(by_class.values())
    if total != len(placed_cells):
        sys.exit(f"FAIL classes sum to {total}, placed cells are {len(placed_cells)}")


if __name__ == "__main__":
    main()
