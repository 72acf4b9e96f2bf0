import argparse
import json
import re
import sys

NAME = re.compile(r"^\S+$")


class EditError(Exception):
    pass


def name(value, what):
    if not isinstance(value, str) or not NAME.match(value):
        raise EditError(f"{what} is not a name without spaces: {value!r}")
    return value


def entries(data, key, path):
    value = data.get(key, [])
    if not isinstance(value, list):
        raise EditError(f"{path}: {key} is not a list")
    return value


def edit_lines(path):
    """The edits of one file as lines of words: net NAME, spare INSTANCE MASTER, connect and rewire INSTANCE PIN NET."""
    with open(path) as handle:
        data = json.load(handle)
    if not isinstance(data, dict) or not any(key in data for key in ("new_nets", "spares", "rewire")):
        raise EditError(f"{path}: no new_nets, spares or rewire")
    lines = []
    for net in entries(data, "new_nets", path):
        lines.append(f"net {name(net, 'new net')}")
    for spare in entries(data, "spares", path):
        instance = name(spare.get("instance"), f"{path}: spare instance")
        lines.append(f"spare {instance} {name(spare.get('master'), f'{path}: master of {instance}')}")
        connect = spare.get("connect")
        if not isinstance(connect, dict) or not connect:
            raise EditError(f"{path}: spare {instance} connects no pin")
        for pin, net in sorted(connect.items()):
            lines.append(f"connect {instance} {name(pin, f'{path}: pin of {instance}')} {name(net, f'{path}: net of {instance}/{pin}')}")
    for rewire in entries(data, "rewire", path):
        instance = name(rewire.get("instance"), f"{path}: rewired instance")
        pin = name(rewire.get("pin"), f"{path}: rewired pin of {instance}")
        lines.append(f"rewire {instance} {pin} {name(rewire.get('net'), f'{path}: net of {instance}/{pin}')}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Check ECO edit files and write their edits one a line for the router")
    parser.add_argument("edits", nargs="+", help="edit files (JSON), applied in this order")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    lines = []
    try:
        for path in arguments.edits:
            lines += edit_lines(path)
    except (OSError, ValueError, EditError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 1
    with open(arguments.output, "w") as handle:
        handle.write("".join(line + "\n" for line in lines))
    counts = {kind: sum(1 for line in lines if line.startswith(kind + " ")) for kind in ("net", "spare", "connect", "rewire")}
    print(f"ECO edits: {counts['net']} new nets, {counts['spare']} spares with {counts['connect']} pins, "
          f"{counts['rewire']} rewired pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
