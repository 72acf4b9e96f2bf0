import argparse
import os
import sys
from pathlib import Path

import dft_sim

BENCH = Path("tb/own/reset_x_tb.sv")


def main():
    parser = argparse.ArgumentParser(description="Four-state reset check of jujuy_sf: no control output unknown "
                                     "after both resets at their minimum length.")
    source = parser.add_mutually_exclusive_group()
    source.add_argument("--rtl", default="rtl", help="folder of the RTL (default rtl)")
    source.add_argument("--netlist", help="gate-level netlist instead of the RTL")
    parser.add_argument("--name", help="run name; record in build/jujuy_sf/dft/reset_x_NAME.log")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    os.chdir(dft_sim.ROOT)

    if arguments.netlist:
        design = [Path(arguments.netlist)]
        name = arguments.name or Path(arguments.netlist).stem
    else:
        design = dft_sim.rtl_files(arguments.rtl)
        name = arguments.name or "rtl"
    record = dft_sim.Record(dft_sim.BUILD / f"reset_x_{name}.log")
    missing = [str(path) for path in design if not path.is_file()]
    if missing:
        record.add(f"RESET_X FAIL: missing {', '.join(missing)}")
        record.write()
        return 1

    files = dft_sim.CELL_MODELS + dft_sim.macro_models() + list(dft_sim.SRAM_CORES.values()) + design + [BENCH]
    folder = dft_sim.BUILD / "reset_x" / name
    code, log = dft_sim.simulate(folder, files, "reset_x_tb", seed=arguments.seed)
    passed, lines, detail = dft_sim.verdict("RESET_X", code, log)
    for line in lines[:-1]:
        record.add(line)
    record.add(f"RESET_X {'PASS' if passed else 'FAIL'} on {name}: {detail} (log {folder}/sim.log)")
    record.write()
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
