import argparse
import pathlib

parser = argparse.ArgumentParser(description="extraction rules of one parasitic corner, scaled from the nominal rules")
parser.add_argument("rules", help="nominal extraction rules of the flow")
parser.add_argument("target")
parser.add_argument("--factor", type=float, required=True, help="factor on every resistance and capacitance")
arguments = parser.parse_args()

# SCALED TABLES
# A table row holds distance, coupling, fringe and resistance. Distances stay, the three values scale.
lines = []
rows = 0
for line in pathlib.Path(arguments.rules).read_text().splitlines():
    words = line.split()
    try:
        numbers = [float(word) for word in words]
    except ValueError:
        numbers = []
    if len(numbers) == 4:
        distance, coupling, fringe, resistance = numbers
        line = "%s %.6g %.6g %.6g" % (words[0], coupling * arguments.factor, fringe * arguments.factor,
                                      resistance * arguments.factor)
        rows += 1
    lines.append(line)

if rows == 0:
    raise SystemExit("no table rows in %s" % arguments.rules)
pathlib.Path(arguments.target).write_text("\n".join(lines) + "\n")
print("scaled %d rows of %s by %.3f into %s" % (rows, arguments.rules, arguments.factor, arguments.target))
