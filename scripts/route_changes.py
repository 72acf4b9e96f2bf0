import argparse
import re
import sys

NET_START = re.compile(r"^\s*- (\S+)")
SHAPE = re.compile(r"^\s*(?:\+ (?:ROUTED|FIXED|COVER|NOSHIELD)|NEW) (.*?)\s*;?\s*$")


def read_nets(path):
    """Pins and wire shapes of every net of a DEF's NETS section, by net name."""
    nets = {}
    inside = False
    name = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                return nets
            if not inside:
                continue
            match = NET_START.match(line)
            if match:
                name = match.group(1)
                pins = frozenset(re.findall(r"\( (\S+ \S+) \)", line))
                nets[name] = (pins, set())
                continue
            match = SHAPE.match(line)
            if match and name is not None:
                nets[name][1].add(match.group(1))
    raise ValueError(f"{path}: no complete NETS section")


def main():
    parser = argparse.ArgumentParser(description="Nets of a routed DEF whose pins or wires differ from another's")
    parser.add_argument("released")
    parser.add_argument("changed")
    parser.add_argument("--edited", help="file of the nets that the edit changed, one a line")
    parser.add_argument("--list", help="file that gets every net whose wires changed, marked edited or moved")
    arguments = parser.parse_args()
    try:
        released = read_nets(arguments.released)
        changed = read_nets(arguments.changed)
        edited = set()
        if arguments.edited:
            with open(arguments.edited) as handle:
                edited = {line.strip() for line in handle if line.strip()}
    except (OSError, ValueError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 1

    added = sorted(set(changed) - set(released))
    removed = sorted(set(released) - set(changed))
    pins = sorted(name for name in set(changed) & set(released) if changed[name][0] != released[name][0])
    wires = sorted(name for name in set(changed) & set(released) if changed[name][1] != released[name][1])
    wires += added
    moved = [name for name in wires if name not in edited]
    unrouted = sorted(name for name in edited if name in changed and not changed[name][1] and len(changed[name][0]) > 1)
    print(f"ROUTES {len(released)} nets released, {len(changed)} now: {len(added)} new, {len(removed)} gone, "
          f"{len(pins)} with changed pins")
    print(f"ROUTES nets with changed wires: {len(wires)}, of which {len(wires) - len(moved)} edited and "
          f"{len(moved)} moved by the router")
    for name in moved[:20]:
        print(f"ROUTES moved: {name}")
    if unrouted:
        print(f"ROUTES FAIL: {len(unrouted)} edited nets without wires: {' '.join(unrouted[:10])}")
    if arguments.list:
        with open(arguments.list, "w") as handle:
            for name in wires:
                handle.write(f"{name} {'moved' if name in moved else 'edited'}\n")
    return 1 if unrouted else 0


if __name__ == "__main__":
    sys.exit(main())
