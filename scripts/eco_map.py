import argparse
import json
import os
import random
import re
import subprocess
import sys
from pathlib import Path

import eco_netlist

# SPARE TYPES
# The patch logic is mapped onto the gate types that every spare cluster holds; buffers, delay cells
# and flops are used by the assignment and the layout, not by the logic mapping.
MAPPING_CELLS = ["sg13g2_inv_2", "sg13g2_nand2_1", "sg13g2_nor2_1", "sg13g2_nand3_1", "sg13g2_a21oi_1",
                 "sg13g2_o21ai_1", "sg13g2_mux2_1", "sg13g2_xor2_1"]
# ABC stops without a buffer in its library, so the spare buffer is offered too, and any buffer that
# it leaves is taken out again as a plain connection.
MAPPING_BUFFER = "sg13g2_buf_4"
HOLD_MUX = "sg13g2_mux2_1"
DELAY_CELL = re.compile(r"^sg13g2_dlygate")
DATA_PIN = re.compile(r"^[AB]_(BIST_)?(DIN|BM)\[")
CANDIDATES = 32
ROUNDS = 20
NEIGHBOURS = 63


class MappingError(Exception):
    pass


# PATCH EXTRACTION
# The patched netlist's cone is walked back from each changed compare point and stops at nets whose
# patterns equal, or are the complement of, a released net's, at constants and at new registers.
class Patch:
    def __init__(self, released, patched, old_index):
        self.released = released
        self.patched = patched
        self.old_index = old_index
        self.mask = patched.simulation.patterns.mask
        self.signals = {}       # patched net -> Verilog of the patch module
        self.boundaries = {}    # value -> boundary index
        self.boundary_values = []
        self.gates = {}         # patched instance pin -> (wire, expression, cell)
        self.flops = {}         # register key -> flop index
        self.flop_records = []

    def boundary(self, value):
        if value not in self.boundaries:
            self.boundaries[value] = len(self.boundary_values)
            self.boundary_values.append(value)
        return f"b{self.boundaries[value]}"

    def signal(self, start):
        netlist = self.patched.netlist
        values = self.patched.simulation.values
        stack = [start]
        while stack:
            net = stack[-1]
            if net in self.signals:
                stack.pop()
                continue
            value = values[net]
            if value == 0:
                self.signals[net] = "1'b0"
            elif value == self.mask:
                self.signals[net] = "1'b1"
            elif value in self.old_index:
                self.signals[net] = self.boundary(value)
            elif (self.mask ^ value) in self.old_index:
                self.signals[net] = f"~{self.boundary(self.mask ^ value)}"
            if net in self.signals:
                stack.pop()
                continue
            driver, pin = netlist.drivers.get(net, (None, None))
            if not driver:
                raise MappingError(f"net {net} of the patched netlist equals no released net and is not a gate output")
            instance = netlist.instances[driver]
            cell = netlist.cells[instance.cell]
            if cell.register:
                key = eco_netlist.register_key(driver)
                if key in self.released.registers:
                    raise MappingError(f"register {key} output {net} differs between the netlists")
                if key not in self.flops:
                    self.flops[key] = len(self.flop_records)
                    self.flop_records.append(key)
                function = cell.outputs[pin].strip()
                inverted = function not in (cell.register[0][0], f"({cell.register[0][0]})")
                self.signals[net] = f"{'~' if inverted else ''}f{self.flops[key]}"
                stack.pop()
                continue
            if not cell.combinational:
                raise MappingError(f"net {net} comes from {driver} ({instance.cell}), which the stage cannot map")
            missing = [instance.pins[input_pin] for input_pin in cell.inputs if instance.pins[input_pin] not in self.signals]
            if missing:
                stack += missing
                continue
            expression = eco_netlist.verilog_expression(cell.outputs[pin], lambda input_pin: self.signals[instance.pins[input_pin]])
            wire = f"w{len(self.gates)}"
            self.gates[driver + "/" + pin] = (wire, expression, instance.cell)
            self.signals[net] = wire
            stack.pop()
        return self.signals[start]


# REWIRE POINTS IN THE RELEASED NETLIST
# A changed point is reached through the chain of buffers, inverters and hold cells in front of it,
# and the rewire goes to the input of the farthest chain cell that qualifies and feeds nothing but
# points that change the same way: a hold cell for an SRAM data or mask pin, any chain cell for
# another macro pin or an output, and a hold cell or else the pin itself for a register.
def is_delay(cell_name):
    return bool(DELAY_CELL.match(cell_name))


def repeater(cell):
    """Input pin and inversion of a buffer, inverter or hold cell, or None."""
    table = eco_netlist.truth_table(cell)
    if table == (0, 1):
        return cell.inputs[0], False
    if table == (1, 0):
        return cell.inputs[0], True
    return None


def chain_options(netlist, net):
    """Cells of the repeater chain that drives net, nearest first, each with its inversion up to net."""
    options = []
    inverted = False
    for _ in range(64):
        driver, pin = netlist.drivers.get(net, ("", ""))
        if not driver:
            break
        instance = netlist.instances[driver]
        through = repeater(netlist.cells[instance.cell])
        if through is None:
            break
        inverted ^= through[1]
        options.append((driver, through[0], inverted))
        net = instance.pins[through[0]]
    return options


def chain_sinks(netlist, instance_name):
    """Loads reached from a cell's output through repeaters, each with its inversion from the cell's input."""
    instance = netlist.instances[instance_name]
    stack = [(instance_name, repeater(netlist.cells[instance.cell])[1])]
    sinks = []
    while stack:
        name, inverted = stack.pop()
        instance = netlist.instances[name]
        output = next(iter(netlist.cells[instance.cell].outputs))
        for load, load_pin in netlist.loads.get(instance.pins.get(output), []):
            through = repeater(netlist.cells[netlist.instances[load].cell]) if load else None
            if through:
                stack.append((load, inverted ^ through[1]))
            else:
                sinks.append((load, load_pin, inverted))
    return sinks


def sink_key(point):
    if point.kind == "macro":
        return point.gate
    if point.kind == "output":
        return ("", point.gate)
    return (point.gate, "D")


def rewire_point(released, point, wanted, mask):
    """Instance, pin and inversion of the rewire for one changed point; wanted gives the patched value of a sink."""
    netlist = released.netlist
    if point.kind == "reset":
        return point.gate, "RESET_B", False
    if point.kind == "enable":
        return point.gate, "GATE", False
    if point.kind == "register":
        net, what, accept = netlist.instances[point.gate].pins["D"], f"register {point.name}", is_delay
    elif point.kind == "output":
        net, what, accept = point.gate, f"output {point.gate}", lambda cell_name: True
    else:
        name, macro_pin = point.gate
        net, what = netlist.instances[name].pins[macro_pin], f"macro pin {name}/{macro_pin}"
        accept = is_delay if DATA_PIN.match(macro_pin) else (lambda cell_name: True)
    value = wanted[sink_key(point)]
    options = chain_options(netlist, net)
    for driver, pin, inverted in reversed(options):
        if not accept(netlist.instances[driver].cell):
            continue
        required = value ^ mask if inverted else value
        if all(wanted.get((load, load_pin)) == (required ^ mask if sink_inverted else required)
               for load, load_pin, sink_inverted in chain_sinks(netlist, driver)):
            return driver, pin, inverted
    if point.kind == "register":
        return point.gate, "D", False
    if point.kind == "macro" and DATA_PIN.match(point.gate[1]):
        raise MappingError(f"{what}: no hold cell in front of it feeds only pins that change the same way "
                           f"(chain: {' < '.join(netlist.instances[driver].cell for driver, pin, inverted in options) or 'none'}); "
                           f"the stage never connects a changed signal at an SRAM data or mask pin itself")
    raise MappingError(f"{what}: no buffer, inverter or hold cell in front of it feeds only points that change "
                       f"the same way; the stage never connects at a macro pin or a port")


# CANDIDATE RELEASED NETS
# Rank 0 for a net from logic, a register or a macro, 1 behind a buffer, 2 behind a hold cell or on a
# port. Spare, clock and tie nets are never candidates.
def candidate_index(released, affected):
    netlist = released.netlist
    values = released.simulation.values
    index = {}
    for net, (driver, pin) in netlist.drivers.items():
        if net in affected:
            continue
        if driver:
            instance = netlist.instances[driver]
            cell = netlist.cells[instance.cell]
            if eco_netlist.SPARE.match(driver) or cell.clock_gate or not cell.inputs:
                continue
            if any(load and load_pin in netlist.cells[netlist.instances[load].cell].clocks
                   for load, load_pin in netlist.loads.get(net, [])):
                continue
            rank = 2 if is_delay(instance.cell) else 1 if eco_netlist.single_input(cell) else 0
        else:
            rank = 2
        if netlist.ports.get(net) == "output":
            rank = 2
        index.setdefault(values[net], []).append((rank, net, driver or f"PIN:{pin}"))
    return index


def fanout(netlist, instances):
    """Nets whose function follows the outputs of the given instances through combinational cells."""
    nets = set()
    stack = list(instances)
    seen = set()
    while stack:
        name = stack.pop()
        if name in seen:
            continue
        seen.add(name)
        instance = netlist.instances[name]
        cell = netlist.cells[instance.cell]
        if not cell.combinational:
            continue
        for pin in cell.outputs:
            net = instance.pins.get(pin)
            if net is None or net in nets:
                continue
            nets.add(net)
            stack += [load for load, load_pin in netlist.loads.get(net, []) if load]
    return nets


# LOGIC MAPPING
def cut_liberty(path, cells, output):
    text = Path(path).read_text()
    first = re.search(r"^\s*cell\s*\(", text, flags=re.M)
    parts = [text[:first.start()]]
    for cell in cells:
        match = re.search(rf"^\s*cell\s*\(\s*\"?{cell}\"?\s*\)\s*{{", text, flags=re.M)
        if not match:
            raise MappingError(f"{path}: no cell {cell}")
        depth = 0
        for position in range(match.end() - 1, len(text)):
            if text[position] == "{":
                depth += 1
            elif text[position] == "}":
                depth -= 1
                if depth == 0:
                    break
        parts.append(text[match.start():position + 1] + "\n")
    parts.append("}\n")
    Path(output).write_text("".join(parts))


def map_patch(work, module, liberty, cells):
    work.mkdir(parents=True, exist_ok=True)
    (work / "patch.v").write_text(module)
    cut_liberty(liberty, MAPPING_CELLS + [MAPPING_BUFFER], work / "spare_cells.lib")
    script = ("read_verilog patch.v; synth -top eco_patch -flatten; abc -liberty spare_cells.lib; "
              "opt_clean -purge; stat -liberty spare_cells.lib; write_verilog -noattr -noexpr mapped.v")
    environment = dict(os.environ, TMPDIR="/tmp", TERM=os.environ.get("TERM", "xterm"))
    result = subprocess.run(["yosys", "-q", "-l", "yosys.log", "-p", script], cwd=work, env=environment,
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise MappingError(f"logic mapping failed, see {work / 'yosys.log'}: {result.stderr.strip()[-500:]}")
    mapped = eco_netlist.Netlist(work / "mapped.v", cells, assigns=True)
    for name, instance in list(mapped.instances.items()):
        if instance.cell == MAPPING_BUFFER:
            mapped.assigns.append((instance.pins["X"], instance.pins["A"]))
            del mapped.instances[name]
            continue
        if instance.cell not in MAPPING_CELLS:
            raise MappingError(f"logic mapping used {instance.cell} ({name}), which is no spare type")
    mapped.index()
    aliases = dict(mapped.assigns)

    def resolve(net):
        """Signal of a mapped net: b<i> and f<i> for patch inputs, 0 and 1, m:<net> for a new net."""
        for _ in range(len(aliases) + 1):
            if net not in aliases:
                break
            net = aliases[net]
        if net in ("1'b0", "1'b1"):
            return net[-1]
        if mapped.ports.get(net) == "input":
            return net
        if net not in mapped.drivers:
            raise MappingError(f"mapped patch net {net} is undriven")
        return f"m:{net}"
    return mapped, resolve


# PATCH AS EDITS
# The patch applied to the released netlist with plain new instances, for the proof: each patch input
# takes its first candidate net, and each new register keeps its own name.
def candidate_netlist(released_netlist, patch):
    added = []
    first = {boundary["name"]: boundary["candidates"][0]["net"] for boundary in patch["boundaries"]}

    def net(signal):
        if signal in ("0", "1"):
            return f"1'b{signal}"
        if signal in first:
            return first[signal]
        if signal.startswith("m:"):
            return f"eco_patch_net_{signal[2:]}"
        return f"eco_patch_flop_{signal}"

    for cell in patch["cells"]:
        added.append(eco_netlist.Instance(f"eco_patch_cell_{cell['name'][2:]}", cell["master"],
                                          {pin: net(signal) for pin, signal in cell["pins"].items()}))
    for flop in patch["flops"]:
        added.append(eco_netlist.Instance(flop["register"], "sg13g2_sdfrbp_1",
                                          {"D": net(flop["d"]), "Q": net(flop["name"]), "RESET_B": net(flop["reset"]),
                                           "CLK": flop["clock"], "SCE": "1'b0", "SCD": "1'b0"}))
    connections = [(rewire["instance"], rewire["pin"], net(rewire["signal"])) for rewire in patch["rewire"]]
    return released_netlist.edited("patch applied to the released netlist", added, connections)


def main():
    parser = argparse.ArgumentParser(description="Map the difference between a released and a patched netlist onto spare cell types")
    parser.add_argument("--released", required=True, help="released routed netlist (final.v)")
    parser.add_argument("--patched", required=True, help="patched RTL's synthesized netlist")
    parser.add_argument("--liberty", required=True, action="append", help="Liberty files, standard cells first")
    parser.add_argument("--work", required=True, help="folder for the patch module, its mapping and the proof")
    parser.add_argument("--output", required=True, help="patch description (JSON)")
    parser.add_argument("--hold", action="append", default=["scan_en=0", "test_mode=0"], help="input held at a value")
    parser.add_argument("--ignore-output", action="append", default=["scan_out"], help="output prefix left out")
    parser.add_argument("--blocks", type=int, default=16, help="blocks of 256 random patterns")
    parser.add_argument("--seed", default="1")
    arguments = parser.parse_args()

    try:
        patch = build(arguments)
    except (MappingError, eco_netlist.CompareError, ValueError, OSError) as error:
        print(f"eco_map: error: {error}", file=sys.stderr)
        return 1
    Path(arguments.output).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.output).write_text(json.dumps(patch, indent=1, sort_keys=True) + "\n")
    report(patch)
    return 0


def build(arguments):
    cells = eco_netlist.read_cells(arguments.liberty)
    held = {}
    for entry in arguments.hold:
        port, value = entry.split("=")
        held[port] = int(value)
    old_netlist = eco_netlist.Netlist(arguments.released, cells)
    new_netlist = eco_netlist.Netlist(arguments.patched, cells)
    for port in held:
        if port not in old_netlist.ports or port not in new_netlist.ports:
            raise MappingError(f"held input {port} is missing from a netlist")

    # Patterns that the proof finds are added to the random ones, and the mapping is made again.
    forced = []
    for round_number in range(1, ROUNDS + 1):
        patterns = eco_netlist.Patterns(arguments.blocks, arguments.seed, forced)
        released = eco_netlist.Side(old_netlist, eco_netlist.Simulation(old_netlist, patterns, held))
        patched = eco_netlist.Side(new_netlist, eco_netlist.Simulation(new_netlist, patterns, held))
        patch = map_difference(arguments, cells, released, patched)
        changed_netlist = candidate_netlist(old_netlist, patch)
        changed = eco_netlist.Side(changed_netlist, eco_netlist.Simulation(changed_netlist, patterns, held))
        points, problems = eco_netlist.compare_points(patched, changed, arguments.ignore_output, same_gates=False)
        if problems:
            raise MappingError("the patch applied to the released netlist fails: " + "; ".join(problems))
        wrong = [point.name for point in points if point.changed]
        if wrong:
            raise MappingError(f"the patch applied to the released netlist differs on its own patterns at {wrong[:5]}")
        equal_nets = [(boundary["candidates"][0]["net"], candidate["net"]) for boundary in patch["boundaries"]
                      for candidate in boundary["candidates"][1:]]
        result = eco_netlist.prove(patched, changed, points, equal_nets, Path(arguments.work) / "proof")
        if result is None:
            patch["proof"] = {"rounds": round_number, "compare_points": len(points), "candidate_pairs": len(equal_nets),
                              "patterns_added": len(forced)}
            return patch
        counterexample, failing = result
        print(f"eco_map: round {round_number}: the proof found a pattern that the random ones missed ({failing}); "
              f"mapping again with it and its neighbours")
        # Patterns near a counterexample meet the same rare condition often, so a few dozen of them
        # with a bit in 32 flipped save rounds.
        generator = random.Random(f"{arguments.seed}|{round_number}")
        forced.append(counterexample)
        for _ in range(NEIGHBOURS):
            forced.append({key: bit ^ (generator.random() < 1 / 32) for key, bit in sorted(counterexample.items())})
    raise MappingError(f"no mapping proved equal after {ROUNDS} rounds")


def map_difference(arguments, cells, released, patched):
    old_netlist, new_netlist = released.netlist, patched.netlist
    points, problems = eco_netlist.compare_points(patched, released, arguments.ignore_output, same_gates=True)
    if problems:
        raise MappingError("the patch needs what a metal-only change cannot do:\n  " + "\n  ".join(problems))
    new_registers = sorted(set(patched.registers) - set(released.registers))
    removed_registers = sorted(set(released.registers) - set(patched.registers))
    values = patched.simulation.values
    mask = patched.simulation.patterns.mask
    # Patched value at each sink that a rewire may reach: macro pins, outputs and register D pins
    wanted = {}
    for point in points:
        if point.kind == "macro":
            wanted[sink_key(point)] = values[new_netlist.instances[point.gold[0]].pins[point.gold[1]]]
        elif point.kind == "output":
            wanted[sink_key(point)] = values[point.gold]
        elif point.kind == "register":
            wanted[sink_key(point)] = values[new_netlist.instances[point.gold].pins["D"]]

    # CHANGED COMPARE POINTS
    # The nets behind a rewired pin change with it, so they are no candidates for reuse.
    changed = []
    for point in points:
        if not point.changed:
            continue
        if point.kind == "register":
            net = new_netlist.instances[point.gold].pins["D"]
            cell = new_netlist.cells[new_netlist.instances[point.gold].cell]
            if patched.simulation.expression(point.gold, cell.register[1]) != values[net]:
                raise MappingError(f"register {point.name}: next state is not its D input")
        elif point.kind == "reset":
            net = new_netlist.instances[point.gold].pins["RESET_B"]
        elif point.kind == "output":
            net = point.gold
        elif point.kind == "macro":
            net = new_netlist.instances[point.gold[0]].pins[point.gold[1]]
        else:
            net = new_netlist.instances[point.gold].pins["GATE"]
        changed.append((point, net, rewire_point(released, point, wanted, mask)))
    affected = fanout(old_netlist, [place[0] for point, net, place in changed])
    index = candidate_index(released, affected)
    patch = Patch(released, patched, index)
    targets = []
    rewires = {}
    for point, net, (instance, pin, inverted) in changed:
        signal = patch.signal(net)
        value = values[net] ^ mask if inverted else values[net]
        if (instance, pin) in rewires:
            if rewires[(instance, pin)][1] != value:
                raise MappingError(f"{instance}/{pin} would take two different signals")
            continue
        target = f"t{len(targets)}"
        rewires[(instance, pin)] = (target, value)
        targets.append({"name": target, "kind": point.kind, "point": point.name,
                        "verilog": f"~({signal})" if inverted else signal})

    # NEW REGISTERS
    for key in new_registers:
        instance = new_netlist.instances[patched.registers[key]]
        patch.signal(instance.pins.get("Q") or instance.pins["Q_N"])
    flops = []
    position = 0
    while position < len(patch.flop_records):
        key = patch.flop_records[position]
        name = patched.registers[key]
        instance = new_netlist.instances[name]
        cell = new_netlist.cells[instance.cell]
        if cell.register[3]:
            raise MappingError(f"new register {key} has a set input, which no spare flop has")
        if cell.register[2] not in (None, "!RESET_B"):
            raise MappingError(f"new register {key} has a reset form ({cell.register[2]}) that the spare flop lacks")
        clock, gates = patched.clock(name)
        if clock.startswith("~"):
            raise MappingError(f"new register {key} takes the falling edge of {clock[1:]}, which no spare flop does")
        record = {"name": f"f{position}", "register": name, "clock": clock,
                  "gated_by": [eco_netlist.gate_key(gate) for gate in gates]}
        # A clock gate's enables are ORed (GATE or SCE), the gates on the way are ANDed.
        groups = []
        for gate in gates:
            pins = eco_netlist.enable_pins(new_netlist, gate)
            groups.append(" | ".join(f"({patch.signal(new_netlist.instances[gate].pins[pin])})" for pin in pins))
        enable = " & ".join(f"({group})" for group in groups) if groups else None
        for what, verilog in (("d", patch.signal(instance.pins["D"])),
                              ("reset", patch.signal(instance.pins["RESET_B"]) if cell.register[2] else "1'b1"),
                              ("enable", enable)):
            if verilog is None:
                record[what] = None
                continue
            target = f"t{len(targets)}"
            targets.append({"name": target, "kind": f"flop_{what}", "point": key, "verilog": verilog})
            record[what] = target
        flops.append(record)
        position += 1

    # PATCH MODULE
    inputs = [f"b{index}" for index in range(len(patch.boundary_values))] + [f"f{index}" for index in range(len(flops))]
    outputs = [target["name"] for target in targets]
    lines = [f"module eco_patch({', '.join(inputs + outputs)});"]
    lines += [f"  input {name};" for name in inputs]
    lines += [f"  output {name};" for name in outputs]
    lines += [f"  wire {wire} = {expression};" for wire, expression, cell_name in patch.gates.values()]
    lines += [f"  assign {target['name']} = {target['verilog']};" for target in targets]
    lines.append("endmodule")
    mapped_cells = []
    signals = {}
    if targets:
        mapped, resolve = map_patch(Path(arguments.work), "\n".join(lines) + "\n", arguments.liberty[0], cells)
        for name in sorted(mapped.instances):
            instance = mapped.instances[name]
            mapped_cells.append({"name": f"m:{name}", "master": instance.cell,
                                 "pins": {pin: resolve(net) for pin, net in sorted(instance.pins.items())}})
        signals = {target["name"]: resolve(target["name"]) for target in targets}

    # HOLD MUX OF GATED FLOPS
    # A new register behind a clock gate becomes a spare flop on the free-running clock, with a spare
    # mux2 feeding its own output back while the enable is low.
    flop_records = []
    for record in flops:
        d_signal = signals[record["d"]]
        if record["enable"]:
            held = f"m:{record['name']}_held"
            mapped_cells.append({"name": held, "master": HOLD_MUX,
                                 "pins": {"A0": record["name"], "A1": d_signal, "S": signals[record["enable"]], "X": held}})
            d_signal = held
        flop_records.append({"name": record["name"], "register": record["register"], "clock": record["clock"],
                             "gated_by": record["gated_by"], "d": d_signal,
                             "reset": signals[record["reset"]] if record["reset"] else "1"})

    boundaries = []
    for position, value in enumerate(patch.boundary_values):
        candidates = sorted(index[value])[:CANDIDATES]
        boundaries.append({"name": f"b{position}",
                           "candidates": [{"net": net, "rank": rank, "driver": driver} for rank, net, driver in candidates]})
    counts = {}
    for point in points:
        entry = counts.setdefault(point.kind, {"compared": 0, "changed": 0})
        entry["compared"] += 1
        entry["changed"] += int(point.changed)
    changed_points = [{"kind": point.kind, "point": point.name} for point, net, place in changed]
    changed_points += [{"kind": "new_register", "point": flop["register"]} for flop in flop_records]
    return {
        "released": str(arguments.released),
        "patched": str(arguments.patched),
        "patterns": patched.simulation.patterns.width,
        "seed": arguments.seed,
        "held": {port: value for port, value in sorted(patched.simulation.sources.items())
                 if port in new_netlist.ports and value in (0, 1)},
        "compare_points": {"counts": counts, "changed": changed_points},
        "patched_gates": len(patch.gates),
        "boundaries": boundaries,
        "cells": mapped_cells,
        "flops": flop_records,
        "rewire": [{"instance": instance, "pin": pin, "signal": signals[target]}
                   for (instance, pin), (target, net) in sorted(rewires.items())],
        "removed_registers": removed_registers,
    }


def report(patch):
    counts = patch["compare_points"]["counts"]
    print("Compare points: " + ", ".join(f"{kind} {entry['changed']} changed of {entry['compared']}"
                                         for kind, entry in sorted(counts.items())))
    for point in patch["compare_points"]["changed"]:
        print(f"  changed {point['kind']:12s} {point['point']}")
    types = {}
    for cell in patch["cells"]:
        types[cell["master"]] = types.get(cell["master"], 0) + 1
    print(f"Patch: {len(patch['cells'])} gates ({', '.join(f'{master} {count}' for master, count in sorted(types.items()))}), "
          f"{len(patch['flops'])} flops, {len(patch['boundaries'])} released nets reused, "
          f"{len(patch['rewire'])} pins rewired; the patched netlist's cone had {patch['patched_gates']} gates")
    for flop in patch["flops"]:
        print(f"  new register {flop['register']} on {flop['clock']}"
              f"{' behind ' + ', '.join(flop['gated_by']) if flop['gated_by'] else ''}")
    if patch["removed_registers"]:
        print(f"Registers only in the released netlist, left in place: {len(patch['removed_registers'])}")
    proof = patch["proof"]
    print(f"Proof: {proof['compare_points']} compare points and {proof['candidate_pairs']} candidate net pairs "
          f"equal, round {proof['rounds']} ({proof['patterns_added']} patterns added from counterexamples)")


if __name__ == "__main__":
    sys.exit(main())
