import argparse
import collections
import os
import re
import subprocess
import sys
from pathlib import Path

import dft_sim

BENCH = Path("tb/own/scan_shift_tb.sv")
TRACER = Path("scripts/scan_chains.py")
CHAINS = 8
CHAIN_LINE = re.compile(r"SCAN_SHIFT chain (\d+): .*?(\d+) mismatches;")
TRACE_ERROR = re.compile(r"^error: (?:stitched netlist: )?chain (\d+)")


def broken_chain_found(expected, trace_code, trace_lines, results):
    """The fault run passes only if the tracer and the simulation both name the broken chain, and no other."""
    traced = {int(match.group(1)) for match in map(TRACE_ERROR.match, trace_lines) if match}
    failing = {chain for chain, mismatches in results.items() if mismatches > 0}
    problems = []
    if trace_code == 0 or traced != {expected}:
        problems.append(f"the tracer named chains {sorted(traced)}")
    if failing != {expected} or len(results) != CHAINS:
        problems.append(f"the simulation failed chains {sorted(failing)} of {len(results)} reported")
    return not problems, problems


def main():
    parser = argparse.ArgumentParser(description="Scan simulation of every chain of a stitched netlist in shift "
                                     "mode at 40 ns: flush, random loads with one capture edge each, and unload.")
    parser.add_argument("netlist")
    parser.add_argument("--reference", help="stitched netlist whose chains must be kept (default: scan_stitch.v "
                        "beside the netlist)")
    parser.add_argument("--name", help="run name; record in build/jujuy_sf/dft/scan_shift_NAME.log")
    parser.add_argument("--patterns", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--expect-broken", type=int, metavar="CHAIN",
                        help="pass only if exactly this chain is found broken")
    arguments = parser.parse_args()
    os.chdir(dft_sim.ROOT)

    netlist = Path(arguments.netlist)
    reference = Path(arguments.reference) if arguments.reference else netlist.parent / "scan_stitch.v"
    name = arguments.name or netlist.stem
    folder = dft_sim.BUILD / "scan_shift" / name
    folder.mkdir(parents=True, exist_ok=True)
    record = dft_sim.Record(dft_sim.BUILD / f"scan_shift_{name}.log")
    record.add(f"SCAN_SHIFT run {name}: netlist {netlist}, chains as stitched in {reference}, seed {arguments.seed}")
    for path in (netlist, reference):
        if not path.is_file():
            record.add(f"SCAN_SHIFT FAIL on {name}: no netlist {path}")
            record.write()
            return 1

    # CHAINS
    # Traced from each scan_out back to its scan_in, and held to the stitched order
    probes = folder / "scan_probes.svh"
    probes.unlink(missing_ok=True)
    trace = subprocess.run([sys.executable, str(TRACER), str(netlist), "--reference", str(reference),
                            "--json", str(folder / "chains.json"), "--probes", str(probes)],
                           stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (folder / "trace.log").write_text(trace.stdout)
    trace_lines = trace.stdout.splitlines()
    for line in trace_lines:
        record.add(line)

    # SHIFT AND CAPTURE
    files = dft_sim.CELL_MODELS + dft_sim.macro_models() + list(dft_sim.SRAM_CORES.values()) + [netlist, BENCH]
    code, log = dft_sim.simulate(folder, files, "scan_shift_tb", [f"+patterns={arguments.patterns}"], arguments.seed,
                                 include=folder)
    passed, lines, detail = dft_sim.verdict("SCAN_SHIFT", code, log)
    results = {int(match.group(1)): int(match.group(2)) for match in map(CHAIN_LINE.search, lines) if match}
    unknown = collections.Counter(re.sub(r"\[\d+\]\$\S*$", "", line.split()[-1])
                                  for line in lines if line.startswith("SCAN_SHIFT unknown"))
    for line in lines[:-1]:
        if not line.startswith("SCAN_SHIFT unknown"):
            record.add(line)
    for register, count in sorted(unknown.items()):
        record.add(f"SCAN_SHIFT unknown in capture: {register}, {count} captures")

    if arguments.expect_broken is None:
        passed = passed and trace.returncode == 0 and len(results) == CHAINS
        if trace.returncode != 0:
            detail = f"chains differ from the stitched netlist; simulation: {detail}"
        record.add(f"SCAN_SHIFT {'PASS' if passed else 'FAIL'} on {name}: {detail} (log {folder}/sim.log)")
    else:
        found, problems = broken_chain_found(arguments.expect_broken, trace.returncode, trace_lines, results)
        passed = found and not passed
        outcome = (f"chain {arguments.expect_broken} found broken by the tracer and the simulation, all others pass"
                   if passed else f"chain {arguments.expect_broken} not found alone: {'; '.join(problems)}")
        record.add(f"SCAN_FAULT {'PASS' if passed else 'FAIL'} on {name}: {outcome} (log {folder}/sim.log)")
    record.write()
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
