import argparse
import pathlib
import sys

parser = argparse.ArgumentParser(description="power-virus power against the sustained workload's")
parser.add_argument("folder")
parser.add_argument("--minimum", type=float, required=True)
parser.add_argument("--show", type=int, default=6)
parser.add_argument("--clock-max", type=float, required=True, help="sustained clock network power limit, mW")
parser.add_argument("--sustained-max", type=float, required=True, help="sustained total power limit, mW")
parser.add_argument("--pending", help="the project's pending list; a target that misses with its row there stays open")
parser.add_argument("--level", default="jujuy_sf", help="level whose rows apply: LEVEL_power_ratio, LEVEL_clock_power, LEVEL_sustained_power")
arguments = parser.parse_args()

# PENDING ROWS
# A row of the project's own is a key without a colon and its reason. A target that misses with its row
# listed is reported OPEN and does not fail the check; a listed target that is met fails it, since the row
# must then go.
pending = {}
if arguments.pending:
    path = pathlib.Path(arguments.pending)
    if not path.exists():
        sys.exit("POWER RATIO FAIL: no pending list %s" % path)
    for line in path.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            key, _, reason = line.strip().partition(" ")
            pending[key] = reason.strip()


# Figures, units and SRAMs of one workload
def read_result(workload):
    path = pathlib.Path(arguments.folder) / ("%s_power.txt" % workload)
    if not path.exists():
        sys.exit("POWER RATIO FAIL: no power result for %s (%s)" % (workload, path))
    result = {"power": {}, "unit": {}, "sram": {}}
    for line in path.read_text().splitlines():
        kind, name, value = line.split()
        result[kind][name] = float(value)
    for group in ("total", "macro", "clock", "logic"):
        if group not in result["power"]:
            sys.exit("POWER RATIO FAIL: %s has no %s power" % (path, group))
    return result


sustained = read_result("sustained")
virus = read_result("virus")

# GROUPS
print("%-28s %12s %12s %8s" % ("group (mW)", "sustained", "virus", "ratio"))
for group in ("total", "macro", "clock", "logic", "sequential", "combinational", "leakage"):
    low = sustained["power"].get(group, 0.0)
    high = virus["power"].get(group, 0.0)
    ratio = "%8.3f" % (high / low) if low > 0 else "%8s" % "-"
    print("%-28s %12.3f %12.3f %s" % (group, 1e3 * low, 1e3 * high, ratio))

# LARGEST UNITS
print()
print("%-28s %12s %12s %8s" % ("unit (mW)", "sustained", "virus", "ratio"))
largest = sorted(virus["unit"], key=lambda name: -virus["unit"][name])[:arguments.show]
for name in largest:
    low = sustained["unit"].get(name, 0.0)
    high = virus["unit"][name]
    ratio = "%8.3f" % (high / low) if low > 0 else "%8s" % "-"
    print("%-28s %12.3f %12.3f %s" % (name, 1e3 * low, 1e3 * high, ratio))

# SRAMS
print()
print("%-56s %9s %9s %6s" % ("SRAM (mW)", "sustained", "virus", "ratio"))
for name in sorted(virus["sram"]):
    low = sustained["sram"].get(name, 0.0)
    high = virus["sram"][name]
    ratio = "%6.2f" % (high / low) if low > 0 else "%6s" % "-"
    print("%-56s %9.3f %9.3f %s" % (name, 1e3 * low, 1e3 * high, ratio))

# VERDICT
failed = []


def judge(name, key, met, text):
    """PASS, FAIL, or OPEN where the target misses with its pending row listed"""
    row = "%s_%s" % (arguments.level, key)
    if met and row in pending:
        print("%s FAIL: %s; met, so the pending row %s must go" % (name, text, row))
        failed.append(name)
    elif met:
        print("%s PASS: %s" % (name, text))
    elif row in pending:
        print("%s OPEN: %s (signoff/pending: %s)" % (name, text, row))
    else:
        print("%s FAIL: %s" % (name, text))
        failed.append(name)


ratio = virus["power"]["total"] / sustained["power"]["total"]
print()
judge("POWER RATIO", "power_ratio", ratio >= arguments.minimum, "virus %.3f mW / sustained %.3f mW = %.3f, minimum %.2f"
      % (1e3 * virus["power"]["total"], 1e3 * sustained["power"]["total"], ratio, arguments.minimum))

# SUSTAINED POWER TARGETS
clock = 1e3 * sustained["power"]["clock"]
total = 1e3 * sustained["power"]["total"]
judge("CLOCK POWER", "clock_power", clock <= arguments.clock_max,
      "sustained clock network %.3f mW, limit %.2f mW" % (clock, arguments.clock_max))
judge("SUSTAINED POWER", "sustained_power", total <= arguments.sustained_max,
      "sustained total %.3f mW, limit %.2f mW" % (total, arguments.sustained_max))
sys.exit(1 if failed else 0)
