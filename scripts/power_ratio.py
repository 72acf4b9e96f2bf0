import argparse
import pathlib
import sys

parser = argparse.ArgumentParser(description="power-virus power against the sustained workload's")
parser.add_argument("folder")
parser.add_argument("--minimum", type=float, required=True)
parser.add_argument("--show", type=int, default=6)
parser.add_argument("--clock-max", type=float, required=True, help="sustained clock network power limit, mW")
parser.add_argument("--sustained-max", type=float, required=True, help="sustained total power limit, mW")
arguments = parser.parse_args()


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
ratio = virus["power"]["total"] / sustained["power"]["total"]
verdict = "PASS" if ratio >= arguments.minimum else "FAIL"
print()
print("POWER RATIO %s: virus %.3f mW / sustained %.3f mW = %.3f, minimum %.2f"
      % (verdict, 1e3 * virus["power"]["total"], 1e3 * sustained["power"]["total"], ratio, arguments.minimum))

# SUSTAINED POWER TARGETS
clock = 1e3 * sustained["power"]["clock"]
total = 1e3 * sustained["power"]["total"]
clock_verdict = "PASS" if clock <= arguments.clock_max else "FAIL"
total_verdict = "PASS" if total <= arguments.sustained_max else "FAIL"
print("CLOCK POWER %s: sustained clock network %.3f mW, limit %.2f mW" % (clock_verdict, clock, arguments.clock_max))
print("SUSTAINED POWER %s: sustained total %.3f mW, limit %.2f mW" % (total_verdict, total, arguments.sustained_max))
sys.exit(0 if verdict == clock_verdict == total_verdict == "PASS" else 1)
