import argparse
import fnmatch
import json
import re
import sys


# LIBERTY
# Only the output pins are read: every other pin of a cell is an input
def liberty_outputs(path):
    outputs = {}
    cell = None
    pin = None
    for line in open(path):
        found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if found:
            cell = found.group(1)
            outputs[cell] = set()
            pin = None
            continue
        found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if found:
            pin = found.group(1)
            continue
        if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
            outputs[cell].add(pin)
    return outputs


def plain(net):
    net = net.strip()
    return net[1:] if net.startswith("\\") else net


def read_netlist(path):
    text = open(path).read()
    header_end = text.index(");")
    ports = {}
    for kind, width, names in re.findall(r"^\s*(input|output)\s*(\[[^\]]+\])?\s*([^;]+);", text, re.M):
        for port in names.split(","):
            port = plain(port)
            if width:
                high, low = [int(value) for value in width[1:-1].split(":")]
                for index in range(min(high, low), max(high, low) + 1):
                    ports["%s[%d]" % (port, index)] = kind
            else:
                ports[port] = kind
    instances = []
    name = r"(?:\\\S+|[A-Za-z_][\w$]*)"
    for cell_type, instance, body in re.findall(r"^\s*(\w+)\s+(%s)\s*\((.*?)\);\s*$" % name, text[header_end + 2:], re.M | re.S):
        if cell_type in ("input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin_name, net in re.findall(r"\.(\w+)\(\s*((?:\\\S+\s*)|[^()]*?)\s*\)", body):
            pins[pin_name] = net.strip()
        instances.append((cell_type, plain(instance), pins))
    return ports, instances


def is_register(cell_type):
    return re.match(r"sg13g2_s?dfrbp", cell_type) is not None


# CONES OF THE NETLIST
# Each point is the data input of one flip-flop, through its scan multiplexer, back to flip-flops and ports
def extract(arguments):
    outputs = liberty_outputs(arguments.liberty)
    ports, instances = read_netlist(arguments.netlist)

    source_of = {}
    for line in open(arguments.ladder):
        fields = line.rstrip("\n").split("\t")
        if len(fields) == 6 and fields[1] == "kept":
            source_of[fields[2]] = (fields[0], fields[4])

    register_of = {}
    for number, (cell_type, instance, pins) in enumerate(instances):
        if is_register(cell_type) and instance in source_of:
            register_of[source_of[instance][0]] = number
    points = sorted(register for register in register_of if any(fnmatch.fnmatchcase(register, pattern) for pattern in arguments.register))
    if not points:
        sys.exit("no flip-flop matches %s" % " ".join(arguments.register))

    driver = {}
    for number, (cell_type, instance, pins) in enumerate(instances):
        for pin_name, net in pins.items():
            if pin_name in outputs.get(cell_type, ()):
                driver[plain(net)] = number

    held = dict(setting.split("=") for setting in arguments.hold)
    leaves = {}
    cone = set()
    stack = []
    for point in points:
        pins = instances[register_of[point]][2]
        stack.extend(plain(pins[pin_name]) for pin_name in ("D", "SCD", "SCE") if pin_name in pins)
    visited = set()
    while stack:
        net = stack.pop()
        if net in visited:
            continue
        visited.add(net)
        if ports.get(net) == "input":
            leaves[net] = ("port", net, "same")
            continue
        if net not in driver:
            sys.exit("net %s has no cell driver" % net)
        cell_type, instance, pins = instances[driver[net]]
        if is_register(cell_type):
            # A spare flop stitched into the scan chain ahead of a point reaches it only through SCD, which
            # the held scan enable deselects; its output is a free leaf that the RTL does not read
            if instance not in source_of and instance.startswith("spare_"):
                leaves[net] = ("spare", instance, "same")
                continue
            if instance not in source_of:
                sys.exit("flip-flop %s is not in the register record" % instance)
            leaves[net] = ("register",) + source_of[instance]
            continue
        if cell_type.startswith("RM_") or cell_type.startswith("sg13g2_slgcp"):
            sys.exit("cone reaches %s %s" % (cell_type, instance))
        cone.add(driver[net])
        stack.extend(plain(input_net) for pin_name, input_net in pins.items() if pin_name not in outputs[cell_type])

    wire_of = {}

    def wire(net):
        if net not in wire_of:
            wire_of[net] = "n%d" % len(wire_of)
        return wire_of[net]

    leaf_names = sorted(leaves)
    lines = ["module gate_cone (%s);" % ", ".join(["leaf_%d" % k for k in range(len(leaf_names))] + ["next_%d" % k for k in range(len(points))])]
    lines += ["  input leaf_%d;" % k for k in range(len(leaf_names))]
    lines += ["  output next_%d;" % k for k in range(len(points))]
    for net in sorted(visited):
        lines.append("  wire %s;" % wire(net))
    for k, net in enumerate(leaf_names):
        if leaves[net][0] == "port" and net.split("[")[0] in held:
            lines.append("  assign %s = 1'b%s;" % (wire(net), held[net.split("[")[0]]))
        else:
            lines.append("  assign %s = leaf_%d;" % (wire(net), k))
    for number in sorted(cone):
        cell_type, instance, pins = instances[number]
        connections = ", ".join(".%s(%s)" % (pin_name, wire(plain(net))) for pin_name, net in sorted(pins.items()))
        lines.append("  %s c%d (%s);" % (cell_type, number, connections))
    for k, point in enumerate(points):
        pins = instances[register_of[point]][2]
        data = wire(plain(pins["D"]))
        if "SCE" in pins:
            data = "%s ? %s : %s" % (wire(plain(pins["SCE"])), wire(plain(pins["SCD"])), data)
        if source_of[instances[register_of[point]][1]][1] == "inverted":
            data = "~(%s)" % data
        lines.append("  assign next_%d = %s;" % (k, data))
    lines.append("endmodule")
    open("%s/gate_cone.v" % arguments.folder, "w").write("\n".join(lines) + "\n")

    array_counts = {}
    for line in open(arguments.ladder):
        found = re.match(r"^(\S+)\[(\d+)\]\[\d+\]\t", line)
        if found:
            array_counts[found.group(1)] = max(array_counts.get(found.group(1), 0), int(found.group(2)) + 1)
    record = {
        "netlist": arguments.netlist,
        "points": points,
        "leaves": [{"net": net, "kind": leaves[net][0], "source": leaves[net][1], "polarity": leaves[net][2]} for net in leaf_names],
        "held": held,
        "cells": len(cone),
        "arrays": array_counts,
    }
    json.dump(record, open("%s/cone.json" % arguments.folder, "w"), indent=1)
    print("%d points, %d cells, %d leaves" % (len(points), len(cone), len(leaf_names)))


# WRAPPERS
# Both sides get the same ports: one input per leaf, the other register and port values of the RTL
# as free inputs, and one output per point
def wrap(arguments):
    cone = json.load(open("%s/cone.json" % arguments.folder))
    gold = json.load(open("%s/gold.json" % arguments.folder))["modules"]["gold"]
    ports = gold["ports"]
    netnames = gold["netnames"]

    def width(port):
        return len(ports[port]["bits"])

    # Every net of the RTL reading is split into bits. A register of an unpacked array is one flat word
    # there, with element 0 in the top bits.
    def rtl_bit(register):
        # An array that the reading keeps as registers of its own names needs no flattening
        if register in netnames and len(netnames[register]["bits"]) == 1:
            return register
        found = re.match(r"^(.*)\[(\d+)\]\[(\d+)\]$", register)
        if found:
            base, outer, inner = found.group(1), int(found.group(2)), int(found.group(3))
            count = cone["arrays"][base]
            width = len([name for name in netnames if re.match(re.escape(base) + r"\[\d+\]$", name)])
            size = width // count
            if size * count != width or inner >= size:
                sys.exit("array %s does not fit %d elements" % (base, count))
            register = "%s[%d]" % (base, (count - 1 - outer) * size + inner)
        if register not in netnames or len(netnames[register]["bits"]) != 1:
            sys.exit("no register bit %s in the RTL" % register)
        return register

    inputs = sorted(name for name in ports if ports[name]["direction"] == "input")
    number = {name: k for k, name in enumerate(inputs)}
    input_bit = {}
    for name in inputs:
        for bit, net in enumerate(ports[name]["bits"]):
            input_bit[net] = (name, bit)

    # A register's live value is the net of its own name: the eversion of the RTL gives each alias of a
    # register's output a port of its own, and only one of them is read
    value = {}
    for k, leaf in enumerate(cone["leaves"]):
        base = leaf["source"].split("[")[0]
        if leaf["kind"] == "port" and base in cone["held"]:
            continue
        if leaf["kind"] == "spare":
            continue
        if leaf["kind"] == "port":
            found = re.match(r"^(.*?)(?:\[(\d+)\])?$", leaf["source"])
            port, bit = found.group(1), int(found.group(2) or 0)
            net = ports[port]["bits"][bit - netnames.get(port, {}).get("offset", 0)]
        else:
            net = netnames[rtl_bit(leaf["source"])]["bits"][0]
        if net not in input_bit:
            sys.exit("leaf %s is no input of the RTL cut" % leaf["source"])
        complement = "~" if leaf["polarity"] == "inverted" else ""
        value[input_bit[net]] = "%sleaf_%d" % (complement, k)

    leaf_ports = ["leaf_%d" % k for k, leaf in enumerate(cone["leaves"]) if not (leaf["kind"] == "port" and leaf["source"].split("[")[0] in cone["held"])]
    free_ports = ["free_%d" % number[name] for name in inputs if name not in cone["held"]]
    # The outputs take the register names, so that a difference names its register
    next_ports = ["next_" + re.sub(r"\W", "_", point) for point in cone["points"]]
    if len(set(next_ports)) != len(next_ports):
        sys.exit("two points share an output name")
    header = "module cut (%s);" % ", ".join(leaf_ports + free_ports + next_ports)
    declarations = ["  input %s;" % port for port in leaf_ports]
    declarations += ["  input [%d:0] free_%d;" % (width(name) - 1, number[name]) for name in inputs if name not in cone["held"]]
    declarations += ["  output %s;" % port for port in next_ports]

    lines = [header] + declarations
    connections = []
    for name in inputs:
        if name in cone["held"]:
            connections.append(".\\%s (1'b%s)" % (name, cone["held"][name]))
            continue
        bits = [value.get((name, bit), "free_%d[%d]" % (number[name], bit)) for bit in reversed(range(width(name)))]
        connections.append(".\\%s ({%s})" % (name, ", ".join(bits)))
    for k, point in enumerate(cone["points"]):
        connections.append(".\\%s.d (%s)" % (rtl_bit(point), next_ports[k]))
    lines.append("  gold rtl (%s);" % ", ".join(connections))
    lines.append("endmodule")
    open("%s/gold_wrap.v" % arguments.folder, "w").write("\n".join(lines) + "\n")

    lines = [header] + declarations
    connections = []
    for k, leaf in enumerate(cone["leaves"]):
        base = leaf["source"].split("[")[0]
        if leaf["kind"] == "port" and base in cone["held"]:
            connections.append(".leaf_%d(1'b%s)" % (k, cone["held"][base]))
        else:
            connections.append(".leaf_%d(leaf_%d)" % (k, k))
    next_ports = ["next_" + re.sub(r"\W", "_", point) for point in cone["points"]]
    connections += [".next_%d(%s)" % (k, port) for k, port in enumerate(next_ports)]
    lines.append("  gate_cone cone (%s);" % ", ".join(connections))
    lines.append("endmodule")
    open("%s/gate_wrap.v" % arguments.folder, "w").write("\n".join(lines) + "\n")


parser = argparse.ArgumentParser()
steps = parser.add_subparsers(dest="step", required=True)
cones = steps.add_parser("cones")
cones.add_argument("netlist")
cones.add_argument("liberty")
cones.add_argument("ladder")
cones.add_argument("folder")
cones.add_argument("--register", action="append", required=True)
cones.add_argument("--hold", action="append", default=[])
wrappers = steps.add_parser("wrap")
wrappers.add_argument("folder")
arguments = parser.parse_args()
if arguments.step == "cones":
    extract(arguments)
else:
    wrap(arguments)
