import argparse
import math
import re
import sys

# A routed ECO DEF with one wire of a changed net moved beside a clock wire that carries the clock rule:
# parallel to it, 0.3 um from its edge, so that the default spacing of 0.21 um holds and the clock
# rule (0.56 um on Metal2, 0.44 um on Metal3) does not
NET_START = re.compile(r"^\s*- (\S+)")
SEGMENT = re.compile(r"^(\s*)(?:\+ ROUTED|NEW) (Metal2|Metal3) \( (\d+) (\d+) \) \( (\S+) (\S+) \)")
GAP = 0.3                   # um
HALF_WIDTH = 0.1            # um, half of the clock rule's and the default width on Metal2 and Metal3
LENGTH = 2.0                # um


def segments(lines, first, last):
    """Straight segments on Metal2 and Metal3 between two line numbers, as (line, layer, x1, y1, x2, y2)."""
    found = []
    for number in range(first, last):
        match = SEGMENT.match(lines[number])
        if not match:
            continue
        x1, y1 = int(match.group(3)), int(match.group(4))
        x2 = x1 if match.group(5) == "*" else int(match.group(5))
        y2 = y1 if match.group(6) == "*" else int(match.group(6))
        if (x1, y1) != (x2, y2):
            found.append((number, match.group(2), x1, y1, x2, y2))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("good")
    parser.add_argument("nets", help="changed nets, the name first on each line")
    parser.add_argument("bad")
    arguments = parser.parse_args()
    lines = open(arguments.good).read().split("\n")
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", "\n".join(lines[:100]), re.MULTILINE).group(1))
    length = round(LENGTH * units)
    with open(arguments.nets) as handle:
        changed = [line.split()[0] for line in handle if line.strip()]

    # NETS AND THEIR LINES
    start = lines.index(next(line for line in lines if line.startswith("NETS ")))
    end = lines.index("END NETS")
    blocks = {}
    name = None
    for number in range(start + 1, end):
        match = NET_START.match(lines[number])
        if match:
            name = match.group(1)
            blocks[name] = [number, number + 1]
        elif name:
            blocks[name][1] = number + 1

    target = next((net for net in changed if net in blocks and segments(lines, *blocks[net])), None)
    if target is None:
        sys.exit("damage: no changed net with a wire on Metal2 or Metal3")
    _, _, x1, y1, x2, y2 = segments(lines, *blocks[target])[0]
    centre = ((x1 + x2) / 2, (y1 + y2) / 2)

    # NEAREST RULED CLOCK WIRE
    # Tapered paths keep the default rule, so only paths without TAPER qualify
    best = None
    for net, (first, last) in blocks.items():
        header = " ".join(lines[first:min(last, first + 4)])
        if "USE CLOCK" not in header or "NONDEFAULTRULE" not in header:
            continue
        for number, layer, cx1, cy1, cx2, cy2 in segments(lines, first, last):
            if "TAPER" in lines[number] or max(abs(cx2 - cx1), abs(cy2 - cy1)) < length:
                continue
            distance = math.hypot((cx1 + cx2) / 2 - centre[0], (cy1 + cy2) / 2 - centre[1])
            if best is None or distance < best[0]:
                best = (distance, net, layer, cx1, cy1, cx2, cy2)
    if best is None:
        sys.exit("damage: no clock wire with the clock rule")
    _, clock, layer, cx1, cy1, cx2, cy2 = best

    offset = round((HALF_WIDTH + GAP + HALF_WIDTH) * units)
    if cy1 == cy2:
        x = min(cx1, cx2)
        y = cy1 + offset
        wire = f"( {x} {y} ) ( {x + length} * )"
    else:
        x = cx1 + offset
        y = min(cy1, cy2)
        wire = f"( {x} {y} ) ( * {y + length} )"
    first, _ = blocks[target]
    routed = next(number for number in range(first, blocks[target][1]) if "+ ROUTED" in lines[number])
    indent = re.match(r"^(\s*)", lines[routed]).group(1)
    ending = ""
    if lines[routed].rstrip().endswith(";"):
        lines[routed] = lines[routed].rstrip()[:-1].rstrip()
        ending = " ;"
    lines.insert(routed + 1, f"{indent}NEW {layer} {wire}{ending}")
    with open(arguments.bad, "w") as handle:
        handle.write("\n".join(lines))
    print(f"DAMAGE {target}: a {layer} wire {wire} beside clock net {clock}, {GAP} um from its edge")

    # The fault that the check must report: the planted wire's corner, its ends extended by half a width
    half = round(HALF_WIDTH * units)
    print(f"DAMAGE FAULT {target} on {layer} at ({(x - half) / units:.3f}, {(y - half) / units:.3f})")


if __name__ == "__main__":
    main()
