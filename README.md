# Jujuy-SF

Jujuy-SF is the segment finder of one drift-tube chamber station in a Level-1 muon trigger. It takes a seed
(position and slope) followed by up to 63 hits, votes every hit into a compact Hough space of 24 slope bins by
256 intercept bins around the seed, takes the highest bin, corrects its line by a least-squares fit of the
drift-radius residuals, and sends one 64-bit segment per seed. A 192-bit candidate bus crosses the block on two
pipeline stages. The block is one flat level, `jujuy_sf`, in IHP SG13G2: a 133 MHz core clock, a 50 MHz
AHB-Lite clock, four vote lanes and twelve SRAM macros, with full scan and memory BIST.

![routed layout](runs/layout_small.png)

## Status

**Signed off.** On the frozen RTL (commit `ef3e9f3`) laid out by the scripts of commit `7deec1e` (6 um
TopMetal1 straps), `make signoff` printed MAKE SIGNOFF PASS: the sign-off command gave SIGNOFF PASS with 30
checks passed, and the project's own checks all passed on the same layout (floorplan and scan, clocks,
four-state reset, scan shift, memory BIST, power ratio, and IR drop at 1.25 times the virus power). Records:
`runs/signoff_full.rst` and `runs/power_ir.rst`; figures: `runs/signoff.csv`.

| target | specification | measured | source |
|---|---|---|---|
| core clock, setup at slow corner | 7.518 ns (133 MHz) | WNS +0.822 ns in every mode | sign-off `slack` |
| hold, slow and fast corners | 0 ns | WNS +0.069 ns (fast) | sign-off `slack` |
| uncertainty, derates, port budgets | as specified | held | sign-off `sdc` |
| seed period, 32-hit seeds | 470 cycles | 453 cycles | bench `sustained`, `virus` |
| latency, last hit to segment | 560 cycles | 525 cycles | bench, every run without stalls |
| core clock skew over all sinks | 0.6 ns | 0.53 ns slow, 0.24 ns fast | `make check-clocks` |
| core insertion delay | 3.0 ns | 1.77 ns slow | `make check-clocks` |
| port registers from the mean arrival | 0.3 ns | 0.18 ns | sign-off `clocks` |
| static IR drop at 1.25 x the virus power | 24 mV (2%) per rail | 17.8 mV VDD, 18.6 mV VSS | `make ir-drop` |
| static IR drop at the virus power | 19.2 mV (1.6%) | 14.9 mV (1.24%) | sign-off `ir` |
| power virus over sustained power | at least 1.3 | 1.98 (111.0 and 56.1 mW, typical) | `make power-ratio` |
| utilization at the floorplan | 46% | 46.0% (53.2% routed) | floorplan log, sign-off `placement` |
| placed cells | about 32,000 (corrected to about 42,000 from the layout's counts, `runs/cell_count.rst`) | 42,036 | sign-off `placement` |
| DRC, LVS, antennas | clean | clean; extra rules clean in `runs/drc_full_deck.rst`, density not run | sign-off `drc`, `lvs`, `antenna` |

Open points, none of which fails a check:

- The SRAM clock pins lead the register mean by 0.12 to 0.31 ns instead of the planned 0.3 to 0.4 ns.
- Mutants (`runs/mutants.rst`): the first draw catches 28 of 30 and 14 of 20, seeds 2 and 3 catch 28 and 26
  of 30 and 18 of 20. Seed 1 cannot be judged, because the sign-off's mutant harness gives the core reset
  synchronizer a reset that the simulator never updates, so the unmutated design fails the reset run; an
  indicative run outside sign-off caught 23 of 30 and 14 of 20. Three survivors of seed 3 change figures that
  the interface leaves open (BIST length, vote-read grid), and the rest are equivalent, each with its argument.
- OpenSTA understates the sustained bank power by about 28% (the corrected ratio is about 1.76).
- The kit's extra DRC rules passed once on this layout (`runs/drc_full_deck.rst`, 862 rules, no marker) and
  are left out of the everyday run; density rules are not run, since the block carries no fill.
- The flow times with the kit's standard-cell library (revision 0.1.4), sign-off with the flow platform's copy
  (0.1.3); the kit's is 0.22 ns slower on the worst path (`runs/margins.rst`).

No check fails, so there is no `signoff/pending` list.

## Using the repository

The project needs the installed `signoff` command (the sign-off), the tools named in `tools/README.rst`,
OpenROAD, KLayout, Verilator, Python 3 and the IHP SG13G2 kit under `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make` | synthesis and the layout stages through detailed placement |
| `make route finish gds views picture` | clock tree, routing, final database, GDS, LEF, Liberty, SPEF, picture |
| `make signoff` | every level to GDS, the sign-off command and the project's own checks |
| `make simulate` | the testbench in the four-state simulator |
| `make dft-checks` | reset, scan shift and memory BIST simulations on the netlist |
| `.ci/run` | the CI checks |

The test command is `signoff run signoff/jujuy_sf.toml --only lock,design,bench,coverage,mutants`, which CI
runs on every change together with the flow through placement, equivalence of the placed netlist with the RTL,
the early sign-off checks and the floorplan and scan check.

`build/` holds every result and is never committed; each stage keeps a database and reruns when the content of
its inputs changes.

## Layout

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level testbench, unit testbenches and the project's own test benches |
| `model/` | the bit-exact Python reference model and the workload generators |
| `tests/cases/` | vectors generated by the model, and inputs of the project's own checks |
| `constraints/` | SDC of the `func`, `shift` and `mbist` modes |
| `flow/` | the layout stages in OpenROAD Tcl |
| `tools/` | everything specific to the synthesis, place-and-route, simulation and equivalence tools |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | the table of runs and a record of each run that decided something |
