"""Setup and hold WNS and TNS by mode and corner from a sign-off run's timing folder, with the setup endpoints
under a bound.

Reads build/signoff/NAME/timing/MODE/CORNER/sta.tsv, whose 'slack' rows give each endpoint's slack by check:
setup, output setup and recovery count as setup; hold, output hold and removal as hold. A folder without a
mode, a corner without the table, or a table without slack rows fails.
"""
import argparse
import pathlib
import sys

parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("timing", help="build/signoff/NAME/timing")
parser.add_argument("--bound", type=float, default=0.666, help="setup slack bound for the endpoint count, ns")
arguments = parser.parse_args()

SETUP = {("max", "setup"), ("max", "output setup"), ("max", "recovery")}
HOLD = {("min", "hold"), ("min", "output hold"), ("min", "removal")}

root = pathlib.Path(arguments.timing)
modes = sorted(path for path in root.iterdir() if path.is_dir()) if root.is_dir() else []
if not modes:
    sys.exit("TIMING SUMMARY FAIL: no mode folder in %s" % root)
print("%-6s %-18s %9s %9s %9s %9s %10s" % ("mode", "corner", "setup WNS", "setup TNS", "hold WNS", "hold TNS",
                                         "setup < %.3f" % arguments.bound))
for mode in modes:
    corners = sorted(path for path in mode.iterdir() if path.is_dir())
    if not corners:
        sys.exit("TIMING SUMMARY FAIL: no corner in %s" % mode)
    for corner in corners:
        table = corner / "sta.tsv"
        if not table.exists():
            sys.exit("TIMING SUMMARY FAIL: no %s" % table)
        setup = {}
        hold = {}
        for line in table.read_text().splitlines():
            fields = line.split("\t")
            if fields[0] != "slack":
                continue
            kind = (fields[1], fields[2])
            slack = float(fields[4])
            endpoint = fields[5]
            target = setup if kind in SETUP else hold if kind in HOLD else None
            if target is not None:
                target[endpoint] = min(slack, target.get(endpoint, slack))
        if not setup or not hold:
            sys.exit("TIMING SUMMARY FAIL: %s has no setup or no hold slack" % table)
        print("%-6s %-18s %+9.3f %9.3f %+9.3f %9.3f %10d" % (
            mode.name, corner.name, min(setup.values()), sum(min(value, 0.0) for value in setup.values()),
            min(hold.values()), sum(min(value, 0.0) for value in hold.values()),
            sum(1 for value in setup.values() if value < arguments.bound)))
