import argparse
import json
import sys
from pathlib import Path

import eco_netlist
from eco_assign import KINDS, SPARE_NAME


class CheckError(Exception):
    pass


def apply_edits(released, edits):
    """The released netlist with the edit file applied, and the stand-in flops by register name."""
    netlist = released
    new_nets = set(edits.get("new_nets", []))
    known = set(netlist.drivers) | set(netlist.loads)
    connections = []
    for spare in edits.get("spares", []):
        name = spare["instance"]
        match = SPARE_NAME.match(name)
        if not match or name not in netlist.instances:
            raise CheckError(f"{name} is no spare cell of the released netlist")
        instance = netlist.instances[name]
        kind = match.group("kind")
        if instance.cell != spare["master"] or KINDS[kind][0] != instance.cell:
            raise CheckError(f"{name} is a {instance.cell}, not a {spare['master']}")
        cell = netlist.cells[instance.cell]
        low = f"spare_{match.group('cluster')}_low"
        if kind == "flop" and instance.pins.get("D") != low:
            raise CheckError(f"spare flop {name} is not free: its D is on {instance.pins.get('D')}")
        if kind != "flop" and any(pin in instance.pins for pin in cell.outputs):
            raise CheckError(f"spare {name} is not free: its output is connected")
        for pin, net in spare["connect"].items():
            if pin in cell.clocks or pin in ("SCD", "SCE"):
                raise CheckError(f"{name}/{pin} stays as the scan and clock stages made it")
            if net not in known and net not in new_nets:
                raise CheckError(f"{name}/{pin}: net {net} is neither a released net nor a new one")
            connections.append((name, pin, net))
    for rewire in edits.get("rewire", []):
        name, pin, net = rewire["instance"], rewire["pin"], rewire["net"]
        if name not in netlist.instances:
            raise CheckError(f"rewired instance {name} is not in the released netlist")
        cell = netlist.cells[netlist.instances[name].cell]
        if cell.black_box:
            raise CheckError(f"rewire of {name}/{pin} is onto a macro pin, which the stage never does")
        if pin not in cell.inputs:
            raise CheckError(f"{name}/{pin} is no input pin")
        if net not in known and net not in new_nets:
            raise CheckError(f"{name}/{pin}: net {net} is neither a released net nor a new one")
        connections.append((name, pin, net))
    changed = netlist.edited("edited netlist", [], connections)
    for net in new_nets:
        if net not in changed.drivers:
            raise CheckError(f"new net {net} has no driver")
        if not changed.loads.get(net):
            raise CheckError(f"new net {net} has no load")
    alias = {}
    for register, spare in edits.get("register_map", {}).items():
        alias[spare] = eco_netlist.register_key(register)
    return changed, alias


def main():
    parser = argparse.ArgumentParser(description="Prove an ECO edit file applied to the released netlist equal to the patched netlist")
    parser.add_argument("--released", required=True, help="released routed netlist (final.v)")
    parser.add_argument("--patched", required=True, help="patched RTL's synthesized netlist")
    parser.add_argument("--edits", required=True, help="edit file (JSON)")
    parser.add_argument("--liberty", required=True, action="append", help="Liberty files, standard cells first")
    parser.add_argument("--work", required=True, help="folder for the proof")
    parser.add_argument("--hold", action="append", default=["scan_en=0", "test_mode=0"], help="input held at a value")
    parser.add_argument("--ignore-output", action="append", default=["scan_out"], help="output prefix left out")
    parser.add_argument("--blocks", type=int, default=16, help="blocks of 256 random patterns")
    parser.add_argument("--seed", default="2")
    arguments = parser.parse_args()
    try:
        cells = eco_netlist.read_cells(arguments.liberty)
        held = {port: int(value) for port, value in (entry.split("=") for entry in arguments.hold)}
        released = eco_netlist.Netlist(arguments.released, cells)
        patched_netlist = eco_netlist.Netlist(arguments.patched, cells)
        edits = json.loads(Path(arguments.edits).read_text())
        changed_netlist, alias = apply_edits(released, edits)
        patterns = eco_netlist.Patterns(arguments.blocks, arguments.seed)
        patched = eco_netlist.Side(patched_netlist, eco_netlist.Simulation(patched_netlist, patterns, held))
        changed = eco_netlist.Side(changed_netlist, eco_netlist.Simulation(changed_netlist, patterns, held, alias), alias)
        points, problems = eco_netlist.compare_points(patched, changed, arguments.ignore_output, same_gates=False)
        missing = sorted(set(patched.registers) - set(changed.registers))
        if missing:
            problems.append(f"registers of the patched netlist with no flop in the edited one: {missing[:5]}")
        if problems:
            raise CheckError("; ".join(problems))
        differ = [f"{point.kind} {point.name}" for point in points if point.changed]
        if differ:
            raise CheckError(f"{len(differ)} compare points differ in simulation, first {differ[:5]}")
        result = eco_netlist.prove(patched, changed, points, [], arguments.work)
        if result is not None:
            raise CheckError(f"the proof fails at {result[1]} (counterexample in {Path(arguments.work) / 'cex.txt'})")
    except (CheckError, eco_netlist.CompareError, ValueError, OSError, KeyError) as error:
        print(f"eco_check: FAIL: {error}", file=sys.stderr)
        return 1
    extra = sorted(set(changed.registers) - set(patched.registers))
    print(f"eco_check: PASS: {len(points)} compare points of the edited netlist proved equal to the patched netlist "
          f"({len(edits.get('spares', []))} spares, {len(edits.get('rewire', []))} rewired pins, "
          f"{len(alias)} flops standing for new registers, {len(extra)} released registers with no partner)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
