import argparse
import json
import re
import sys
from pathlib import Path

# CELLS A CHAIN MAY PASS THROUGH
# input pin, output pin, inverting
PATH_CELLS = [
    ("sg13g2_buf_", "A", "X", False),
    ("sg13g2_dlygate", "A", "X", False),
    ("sg13g2_inv_", "A", "Y", True),
]
SCAN_OUTPUTS = {"Q": False, "Q_N": True}
NON_SCAN_REGISTERS = re.compile(r"^sg13g2_(dfrbp|dfrbpq|dlh|dll)")
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
INSTANCE = re.compile(rf"^({IDENTIFIER})\s+(?:#\s*\(.*?\)\s*)?({IDENTIFIER})\s*\((.*)\)$", re.S)
CONNECTION = re.compile(rf"\.({IDENTIFIER})\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
CONSTANT = re.compile(r"^\d*'[bh][0-9a-fA-FxXzZ]+$|^[01]$")
PORT = re.compile(r"^(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?(.*)$", re.S)
MAX_LENGTH = 100000


def net_key(text):
    return re.sub(r"\s+", "", text)


def path_cell(cell):
    for prefix, input_pin, output_pin, inverting in PATH_CELLS:
        if cell.startswith(prefix):
            return input_pin, output_pin, inverting
    return None


def split_concatenation(text):
    text = text.strip()
    if text.startswith("{") and text.endswith("}"):
        return [net_key(part) for part in text[1:-1].split(",")]
    return [net_key(text)]


class Netlist:
    def __init__(self, path):
        self.instances = {}
        self.drivers = {}
        self.ports = {}
        self.aliases = {}
        self.read(path)

    def read(self, path):
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        modules = re.findall(r"\bmodule\s+(\S+?)\s*\((.*?)\bendmodule\b", text, flags=re.S)
        if len(modules) != 1:
            raise SystemExit(f"{path}: expected one flat module, found {len(modules)}")
        body = modules[0][1]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            port = PORT.match(statement)
            if port:
                self.read_port(port)
                continue
            if statement.startswith(("wire ", "wire[", "reg ", "supply0", "supply1")):
                continue
            if statement.startswith("assign"):
                self.read_assign(statement)
                continue
            instance = INSTANCE.match(statement)
            if instance and "." in instance.group(3):
                self.read_instance(instance.group(1), instance.group(2), instance.group(3))

    def read_port(self, match):
        direction, high, low, names = match.groups()
        for name in names.split(","):
            name = name.strip()
            if not name:
                continue
            if high is None:
                self.ports[name] = direction
                continue
            step = 1 if int(high) >= int(low) else -1
            for bit in range(int(low), int(high) + step, step):
                self.ports[f"{name}[{bit}]"] = direction

    def read_assign(self, statement):
        left, right = statement[len("assign"):].split("=", 1)
        targets = split_concatenation(left)
        sources = split_concatenation(right)
        if len(targets) == len(sources):
            for target, source in zip(targets, sources):
                self.aliases[target] = source

    def read_instance(self, cell, name, connections):
        pins = {}
        for pin, net in CONNECTION.findall(connections):
            if net:
                pins[pin] = net_key(net)
        name = name.lstrip("\\")
        self.instances[name] = (cell, pins)
        outputs = ["X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"]
        for pin in outputs:
            if pin in pins:
                self.drivers[pins[pin]] = (name, pin)

    def resolve(self, net):
        for _ in range(MAX_LENGTH):
            if net not in self.aliases:
                return net
            net = self.aliases[net]
        raise SystemExit(f"assignment loop at {net}")

    def scan_flops(self):
        return [name for name, (cell, pins) in self.instances.items() if "SCD" in pins]


def trace_back(netlist, net, stop_port):
    inverted = False
    for _ in range(MAX_LENGTH):
        net = netlist.resolve(net)
        if net == stop_port:
            return ("port", net), inverted
        if net in netlist.ports and netlist.ports[net] == "input":
            return ("port", net), inverted
        if CONSTANT.match(net):
            return ("constant", net), inverted
        if net not in netlist.drivers:
            return ("undriven", net), inverted
        name, pin = netlist.drivers[net]
        cell, pins = netlist.instances[name]
        through = path_cell(cell)
        if through and pin == through[1]:
            inverted ^= through[2]
            net = pins.get(through[0], "")
            continue
        return ("cell", name, pin), inverted
    raise SystemExit(f"path loop at {net}")


def trace_chain(netlist, index):
    scan_in = f"scan_in[{index}]"
    net = f"scan_out[{index}]"
    flops = []
    segments = []
    errors = []
    while len(flops) < MAX_LENGTH:
        end, path_inverted = trace_back(netlist, net, scan_in)
        segments.append(path_inverted)
        if end[0] == "port":
            if end[1] != scan_in:
                errors.append(f"chain {index} starts at port {end[1]}, not {scan_in}")
            break
        if end[0] == "undriven":
            errors.append(f"chain {index} is cut: net {end[1]} has no driver, {len(flops)} flops from scan_out")
            break
        if end[0] == "constant":
            errors.append(f"chain {index} is cut: tied to {end[1]}, {len(flops)} flops from scan_out")
            break
        name, pin = end[1], end[2]
        cell, pins = netlist.instances[name]
        if "SCD" not in pins or pin not in SCAN_OUTPUTS:
            errors.append(f"chain {index} reaches {cell} {name} pin {pin}, {len(flops)} flops from scan_out")
            break
        if name in flops:
            errors.append(f"chain {index} loops at {name}")
            break
        flops.append(name)
        segments[-1] ^= SCAN_OUTPUTS[pin]
        net = pins["SCD"]
    flops.reverse()

    # Inversion into each flop's scan input from the element before it, and from the last flop to scan_out
    invert_in = [segments[len(flops) - position] if len(flops) - position < len(segments) else False
                 for position in range(len(flops))]
    inverted = sum(segments) % 2 == 1
    return flops, inverted, invert_in, segments[0], errors


def compare_chains(chains, reference):
    """Errors for every chain that differs from the stitched one, by its index."""
    errors = []
    placed = {name: chain["index"] for chain in chains for name in chain["flops"]}
    for chain, stitched in zip(chains, reference):
        index = chain["index"]
        if chain["flops"] == stitched["flops"]:
            if chain["invert_in"] != stitched["invert_in"] or chain["invert_out"] != stitched["invert_out"]:
                errors.append(f"chain {index}: inversions differ from the stitched chain")
            continue
        errors.append(f"chain {index}: {chain['length']} flops, {stitched['length']} stitched")
        for position, name in enumerate(stitched["flops"]):
            found = chain["flops"][position] if position < chain["length"] else "the end of the chain"
            if found != name:
                errors.append(f"chain {index}: position {position} holds {found}, stitched {name}")
                break
        for name in stitched["flops"]:
            if placed.get(name) != index:
                where = f"chain {placed[name]}" if name in placed else "no chain"
                errors.append(f"chain {index}: stitched flop {name} is on {where}")
    return errors


def check_enables(netlist, flops):
    errors = []
    for name in flops:
        cell, pins = netlist.instances[name]
        end, inverted = trace_back(netlist, pins.get("SCE", ""), "scan_en")
        if end != ("port", "scan_en") or inverted:
            errors.append(f"scan enable of {name} comes from {end[1]}{' inverted' if inverted else ''}, not scan_en")
    return errors


def trace_all(netlist, count):
    chains = []
    errors = []
    for index in range(count):
        flops, inverted, invert_in, invert_out, chain_errors = trace_chain(netlist, index)
        errors += chain_errors
        chains.append({"index": index, "length": len(flops), "inverted": inverted, "invert_in": invert_in,
                       "invert_out": invert_out, "flops": flops})
    return chains, errors


def escaped(name):
    return f"\\{name} "


def instance_name(name):
    """Pattern of an instance name as the netlist writes it: escaped, or plain where it is an identifier."""
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return rf"(?:{re.escape(escaped(name))}|(?<![\w$\\]){re.escape(name)}\b)"
    return re.escape(escaped(name))


def hex_bits(bits):
    value = sum(1 << index for index, bit in enumerate(bits) if bit)
    return f"{len(bits)}'h{value:x}" if bits else "1'b0"


def write_probes(path, netlist, chains, source):
    """Bench include: every flop's pins by chain and position, and the flop behind each cand_out bit."""
    offsets = []
    flops = []
    invert_in = []
    for chain in chains:
        offsets.append(len(flops))
        flops += chain["flops"]
        invert_in += chain["invert_in"]
    index_of = {name: index for index, name in enumerate(flops)}

    # cand_out bits are traced in the netlist under test to the flop that drives them
    cand_probe = []
    cand_invert = []
    for bit in range(192):
        end, inverted = trace_back(netlist, f"cand_out[{bit}]", None)
        cand_probe.append(index_of.get(end[1], -1) if end[0] == "cell" and end[2] == "Q" else -1)
        cand_invert.append(inverted)

    lines = [f"// Generated by scripts/scan_chains.py from the chains of {source}",
             f"localparam int FLOPS = {len(flops)};",
             f"localparam int CHAIN_OFFSET [CHAINS] = '{{{', '.join(str(offset) for offset in offsets)}}};",
             f"localparam int CHAIN_LENGTH [CHAINS] = '{{{', '.join(str(chain['length']) for chain in chains)}}};",
             f"localparam bit [CHAINS-1:0] INVERT_OUT = {hex_bits([chain['invert_out'] for chain in chains])};",
             f"localparam bit [FLOPS-1:0] INVERT_IN = {hex_bits(invert_in)};",
             f"localparam int CAND_PROBE [192] = '{{{', '.join(str(probe) for probe in cand_probe)}}};",
             f"localparam bit [191:0] CAND_INVERT = {hex_bits(cand_invert)};",
             "string flop_name [FLOPS];",
             "wire [FLOPS-1:0] probe_q;",
             "wire [FLOPS-1:0] probe_d;",
             "wire [FLOPS-1:0] probe_clock;",
             "wire [FLOPS-1:0] probe_reset;"]
    for index, name in enumerate(flops):
        for pin, probe in (("Q", "probe_q"), ("D", "probe_d"), ("CLK", "probe_clock"), ("RESET_B", "probe_reset")):
            lines.append(f"assign {probe}[{index}] = dut.{escaped(name)}.{pin};")
    lines.append("initial begin")
    for index, name in enumerate(flops):
        lines.append(f'  flop_name[{index}] = "{name}";')
    lines.append("end")
    Path(path).write_text("\n".join(lines) + "\n")


def break_chain(netlist_path, chains, chain_index, position, output):
    """Copy of the netlist in which the flop at position leaves its chain: the next flop takes its scan input."""
    flops = chains[chain_index]["flops"]
    if not 0 < position < len(flops) - 1:
        raise SystemExit(f"position {position} is not inside chain {chain_index} of {len(flops)} flops")
    removed = flops[position]
    follower = flops[position + 1]
    text = Path(netlist_path).read_text()
    source = re.search(rf"{instance_name(removed)}\s*\((.*?)\);", text, flags=re.S)
    target = re.search(rf"{instance_name(follower)}\s*\((.*?)\);", text, flags=re.S)
    if not source or not target:
        raise SystemExit(f"instances {removed} and {follower} not found in {netlist_path}")
    scan_input = re.search(r"\.SCD\((.*?)\)\s*[,)]", source.group(0), flags=re.S).group(1)
    statement = re.sub(r"\.SCD\((.*?)\)(\s*[,)])", lambda match: f".SCD({scan_input}){match.group(2)}", target.group(0),
                       count=1, flags=re.S)
    Path(output).parent.mkdir(parents=True, exist_ok=True)
    Path(output).write_text(text[:target.start()] + statement + text[target.end():])
    print(f"chain {chain_index}: {removed} at position {position} taken out, {follower} now takes {scan_input}")


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a flat netlist from each scan_out port "
                                     "back to its scan_in port, and check that every register is on one chain.")
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--reference", help="stitched netlist whose chains this one must keep")
    parser.add_argument("--json", help="chain order, lengths and inversions")
    parser.add_argument("--probes", help="bench include with the chains of the reference, or of the netlist")
    parser.add_argument("--break-chain", nargs=3, metavar=("CHAIN", "POSITION", "OUTPUT"),
                        help="write a copy of the netlist with one flop taken out of a chain, and stop")
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist)
    chains, errors = trace_all(netlist, arguments.chains)
    if arguments.break_chain:
        chain_index, position, output = arguments.break_chain
        break_chain(arguments.netlist, chains, int(chain_index), int(position), output)
        return 0
    for chain in chains:
        first = chain["flops"][0] if chain["flops"] else "-"
        last = chain["flops"][-1] if chain["flops"] else "-"
        print(f"chain {chain['index']}: {chain['length']} flops{' inverted' if chain['inverted'] else ''}, "
              f"{first} to {last}")

    # COVERAGE
    # Full scan: every register is a scan flop on exactly one chain, enabled from scan_en
    stitched = {}
    for chain in chains:
        for name in chain["flops"]:
            if name in stitched:
                errors.append(f"{name} is on chains {stitched[name]} and {chain['index']}")
            stitched[name] = chain["index"]
    scan_flops = netlist.scan_flops()
    missing = [name for name in scan_flops if name not in stitched]
    if missing:
        errors.append(f"{len(missing)} scan flops on no chain, the first {missing[0]}")
    plain = [name for name, (cell, pins) in netlist.instances.items() if NON_SCAN_REGISTERS.match(cell)]
    if plain:
        errors.append(f"{len(plain)} registers without scan, the first {plain[0]}")
    errors += check_enables(netlist, scan_flops)[:20]
    print(f"{len(scan_flops)} scan flops, {len(stitched)} on chains")

    # STITCHED CHAINS
    # Order and membership as stitched; later stages may add buffers but move no flop
    reference = chains
    if arguments.reference:
        reference, reference_errors = trace_all(Netlist(arguments.reference), arguments.chains)
        errors += [f"stitched netlist: {error}" for error in reference_errors]
        errors += compare_chains(chains, reference)
        for chain in reference:
            print(f"chain {chain['index']}: {chain['length']} flops stitched")

    if arguments.json:
        Path(arguments.json).write_text(json.dumps({"netlist": arguments.netlist, "reference": arguments.reference,
                                                    "chains": chains, "stitched": reference}, indent=1))
    if arguments.probes:
        write_probes(arguments.probes, netlist, reference, arguments.reference or arguments.netlist)

    for error in errors[:40]:
        print(f"error: {error}")
    if errors:
        print(f"SCAN TRACE FAIL: {len(errors)} errors in {arguments.netlist}")
        return 1
    print(f"SCAN TRACE PASS: {len(chains)} chains, {len(stitched)} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
