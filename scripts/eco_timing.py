import argparse
import re
import sys

WORST = re.compile(r"^TIMING (\S+) (\S+) (\S+) setup (\S+) tns (\S+) hold (\S+) tns (\S+)$")
BANK = re.compile(r"^TIMING (\S+) (\S+) (\S+) bank (\S+) (changed|kept) hold (?:(\S+) at (\S+)|untimed)$")
MODES = ("func", "shift", "mbist")
CORNERS = ("slow", "fast")


def main():
    parser = argparse.ArgumentParser(description="Setup and hold of a layout before and after a metal-only ECO, "
                                     "by mode and corner, held to the ECO's goals")
    parser.add_argument("logs", nargs="+", help="logs of the timing runs, with their TIMING lines")
    parser.add_argument("--before", default="released")
    parser.add_argument("--after", default="eco")
    parser.add_argument("--setup", type=float, required=True, help="least setup slack after the ECO, ns")
    parser.add_argument("--hold", type=float, required=True, help="least hold slack after the ECO, ns")
    arguments = parser.parse_args()

    worst = {}
    banks = {}
    for path in arguments.logs:
        try:
            with open(path) as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            print(f"error: {error}", file=sys.stderr)
            return 1
        for line in lines:
            match = WORST.match(line)
            if match:
                label, mode, corner = match.group(1, 2, 3)
                worst[label, mode, corner] = (float(match.group(4)), float(match.group(5)),
                                              float(match.group(6)), float(match.group(7)))
                continue
            match = BANK.match(line)
            if match:
                label, mode, corner, bank, state = match.group(1, 2, 3, 4, 5)
                banks[label, mode, corner, bank] = (float(match.group(6)) if match.group(6) else None, match.group(7), state)

    failures = []
    print(f"{'mode':6} {'corner':6} {'setup before':>12} {'after':>8} {'hold before':>12} {'after':>8} "
          f"{'setup TNS after':>15} {'hold TNS after':>14}")
    for mode in MODES:
        for corner in CORNERS:
            before = worst.get((arguments.before, mode, corner))
            after = worst.get((arguments.after, mode, corner))
            if before is None or after is None:
                failures.append(f"no timing of {mode} at {corner}")
                continue
            print(f"{mode:6} {corner:6} {before[0]:+12.3f} {after[0]:+8.3f} {before[2]:+12.3f} {after[2]:+8.3f} "
                  f"{after[1]:15.3f} {after[3]:14.3f}")
            if after[0] < arguments.setup:
                failures.append(f"setup {after[0]:+.3f} ns in {mode} at {corner}, under {arguments.setup:+.3f}")
            if after[2] < arguments.hold:
                failures.append(f"hold {after[2]:+.3f} ns in {mode} at {corner}, under {arguments.hold:+.3f}")

    # Every SRAM's data and mask pins; those that the edit reaches are listed one by one
    if not any(label == arguments.after for label, _, _, _ in banks):
        failures.append("no hold of SRAM data and mask pins after the ECO")
    changed = sorted({bank for (label, _, _, bank), (_, _, state) in banks.items() if state == "changed"})
    if not changed:
        print("SRAM banks: the edit reaches no data or mask pin")
    for (label, mode, corner, bank), (slack, pin, state) in sorted(banks.items()):
        if label != arguments.after:
            continue
        if slack is None:
            failures.append(f"data and mask pins of {bank} untimed in {mode} at {corner}")
            continue
        if slack < arguments.hold:
            failures.append(f"hold {slack:+.3f} ns at {pin} in {mode} at {corner}")
        if state != "changed":
            continue
        before = banks.get((arguments.before, mode, corner, bank), (None, None, None))[0]
        before_text = f"{before:+.3f}" if before is not None else "-"
        print(f"changed bank {bank} {mode} {corner}: hold {before_text} before, {slack:+.3f} after, worst at {pin}")
    for mode in MODES:
        for corner in CORNERS:
            kept = [(slack, pin) for (label, m, c, _), (slack, pin, state) in banks.items()
                    if label == arguments.after and m == mode and c == corner and slack is not None]
            if kept:
                slack, pin = min(kept)
                print(f"SRAM data and mask pins {mode} {corner}: worst hold {slack:+.3f} ns at {pin}")

    for failure in failures:
        print(f"TIMING FAIL: {failure}")
    print(f"TIMING {'FAIL' if failures else 'PASS'}: setup at least {arguments.setup:+.3f} ns and hold at least "
          f"{arguments.hold:+.3f} ns after the ECO in every mode and corner")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
