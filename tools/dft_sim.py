import json
import os
import re
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"

# Records and run folders stay under the layout's build folder, where the hand-off takes them from
BUILD = Path(os.environ.get("BUILD", "build/jujuy_sf")) / "dft"
THREADS = os.environ.get("THREADS", "2")

# CELL MODELS
# Netlists, and the clock-gate cell in the RTL, use the kit's own cell models, four-state and with
# -nospecify. Unlike Icarus, poppy lets a flop behind buffers or a clock gate take the old value of a flop
# on an earlier branch of the tree (tried on a clock path of four buffers), so the models need no
# clock-to-output delay. Verilator can't build the kit's UDPs and would need Liberty-derived cells, in two states.
CELL_MODELS = [
    KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
    KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
]

# SRAM MODELS
# The kit's models, functional view only
SRAM_CORES = {
    "1P": KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "2P": KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
}
SRAM_DEFINES = ["-DFUNCTIONAL"]


def macro_models():
    names = json.loads((ROOT / "design.json").read_text())["macros"]
    return [KIT / "sg13g2_sram" / "verilog" / f"{name}.v" for name in names]


def rtl_files(folder="rtl"):
    files = json.loads((ROOT / "design.json").read_text())["files"]
    return [Path(re.sub(r"^rtl/", f"{folder}/", name)) for name in files]


def simulate(folder, files, top, plusargs=(), seed=1, include=None):
    """Run one simulation in folder; return its exit code and log text."""
    folder.mkdir(parents=True, exist_ok=True)
    file_list = folder / "files.f"
    file_list.write_text("\n".join(str(name) for name in files) + "\n")
    command = ["poppy", "sim", "-nospecify", *SRAM_DEFINES, "--threads", THREADS, "-f", str(file_list)]
    if include:
        command.append(f"+incdir+{include}")
    command += ["--top", top, "--seed", str(seed), *plusargs]
    (folder / "command").write_text(" ".join(command) + "\n")
    try:
        run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    except FileNotFoundError:
        return 127, "error: poppy is not installed"
    (folder / "sim.log").write_text(run.stdout)
    return run.returncode, run.stdout


def verdict(prefix, code, log):
    """Pass only on a zero exit and the bench's PASS line; return that, the bench's lines and its last word."""
    lines = [line for line in log.splitlines() if f"{prefix} " in line]
    passed = code == 0 and any(line.startswith(f"{prefix} PASS") for line in lines)
    if not lines:
        causes = [line for line in log.splitlines() if "error" in line.lower()]
        return passed, lines, f"no verdict from the bench, exit {code}, {causes[0] if causes else 'no error line'}"
    return passed, lines, re.sub(rf"^.*{prefix} (PASS|FAIL): ", "", lines[-1])


class Record:
    """Lines printed and kept in the run's record log, which the hand-off picks up."""

    def __init__(self, path):
        self.path = Path(path)
        self.lines = []

    def add(self, line=""):
        print(line)
        self.lines.append(line)

    def write(self):
        self.path.parent.mkdir(parents=True, exist_ok=True)
        self.path.write_text("\n".join(self.lines) + "\n")
