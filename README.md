# Jujuy-SF

Jujuy-SF is the segment finder of one drift-tube chamber station in a Level-1 muon trigger. It takes a seed
(position and slope) followed by up to 63 hits, votes every hit into a compact Hough space of 24 slope bins by
256 intercept bins around the seed, takes the highest bin, corrects its line by a least-squares fit of the
drift-radius residuals, and sends one 64-bit segment per seed. A 192-bit candidate bus crosses the block on two
pipeline stages. The block is one flat level, `jujuy_sf`, in IHP SG13G2: a 150 MHz core clock (release 2.0;
133 MHz up to release 1.2), a 50 MHz AHB-Lite clock, four vote lanes and twelve SRAM macros, with full scan and
memory BIST.

![routed layout](runs/layout_small.png)

## Status

**Release 2.0, the 150 MHz grade, stands at commit `4827a42`** (RTL frozen at `62d704d`). From a clean clone
of that commit with an empty `build/`, `make signoff SIGNOFF_FLAGS=--release` at 8 threads gave SIGNOFF PASS
(30 checks, the release bars and the goals of release 2.0) and MAKE SIGNOFF PASS in 33 minutes. A clean run of
commit `369efa2`, whose layout is the same (equal final DEF), gave SIGNOFF PASS and failed only the project's own
proof of the refit products on a spare flop in a scan chain, which `4827a42` mends; its `make handoff` built the
hand-off folder (50 files) and the read-back passed with 0 faults (`runs/release_2_0.rst`). Release 2.0 runs the core clock
at 6.667 ns with the function and the cycle behaviour of release 1.2 at every port, in the same outline, pins and
supply taps, so its LEF replaces release 1.2's unchanged. The RTL changes are the BIST collars' registered
compare, the seed unit's clock-gate enable from registers and the hit handshake formed for both outcomes; the flow
keeps the frozen outline and pins, re-derived repair margins, placement without the placer's own buffers and four
more spare clusters in the central spine (specification, section Release 2.0 targets; `runs/speed_grade_2_0.rst`).
The figures below come from the release runs. The commits after `4827a42` change the metal-only ECO stage
(spares assigned by slack, clock spacing rounds), run records and documents; a clean clone of `5fb01fd`
rebuilt the same final DEF with SIGNOFF PASS and MAKE SIGNOFF PASS (`runs/release_2_0.rst`). The ECO trial
on the release layout stands in `signoff/pending` after three attempts (open points below).

**Release 1.2 stands at commit `a6ce503`**, **release 1.1 at `8c3a4fb`** and **release 1.0 at `01b2976`**; each
is rebuilt from its commit (`runs/release_1_2.rst`, `runs/release_1_1.rst`, `runs/release_1_0.rst`, where the
1.0 and 1.1 figures stand).

| target | specification | release 1.2 (133 MHz) | release 2.0 (150 MHz) | source |
|---|---|---|---|---|
| core clock period, `func` and `mbist` | 1.2: 7.518 ns; 2.0: at most 6.667 ns | 7.518 ns | 6.667 ns | sign-off `goals`, `scripts/check_period.py` |
| setup WNS, slow corner, every mode | at least 5% of the period (+0.376 ns; +0.333 ns) | +0.480 ns | +0.379 ns | sign-off `slack`, `goals` |
| hold WNS, fast corner, every mode, clock-gating checks included | at least +0.050 ns | +0.059 ns | +0.054 ns | sign-off `slack`, `goals` |
| placed standard cells, spares counted apart | 1.2 at most 39,032 with 532 spares; 2.0 at most 41,000 with 608 spares | 38,555 (38,023 and 532) | 40,809 (40,201 and 608) | sign-off `goals`, `scripts/cell_breakdown.py` |
| sustained clock network power, typical | 1.2 at most 9.2 mW; 2.0 at most 10.4 mW | 8.28 mW | 10.14 mW | `make power-ratio` |
| sustained total power, typical | 1.2 at most 48.5 mW; 2.0 at most 55.0 mW | 47.37 mW | 54.40 mW | `make power-ratio` |
| power virus over sustained power | at least 1.3 | 2.163 (102.46 mW) | 2.147 (116.80 mW) | `make power-ratio` |
| seed period, 32-hit seeds | 470 cycles | 453 cycles | 453 cycles | bench `sustained`, `virus` |
| latency, last hit to segment | 560 cycles | 525 cycles | 525 cycles | bench |
| core clock skew, slow and fast | 0.6 ns | 0.517 and 0.219 ns | 0.574 and 0.278 ns | `make check-clocks` |
| core insertion delay, slow and fast | 3.0 ns | 1.813 and 0.779 ns | 1.964 and 0.878 ns | `make check-clocks` |
| port registers from the mean arrival | 0.3 ns | 0.16 ns | 0.19 ns (0.12 ns in the own check) | sign-off `clocks`, `make check-clocks` |
| SRAM clock lead over the driving registers, slow | 0.3 to 0.4 ns | 0.311 to 0.376 ns | 0.322 to 0.362 ns | `make check-clocks` |
| static IR drop at 1.25 x the virus power | 24 mV (2%) per rail | 16.15 mV VDD, 17.07 mV VSS | 18.81 mV VDD, 19.69 mV VSS | `make ir-drop` |
| static IR drop at the virus power | 19.2 mV (1.6%) | 13.7 mV | 15.80 mV | sign-off `ir` |
| current density | the technology LEF's limits | 0.722 of the limit | 0.782 of the limit | `make em-check` |
| die area | at most 3,440,000 um2 | 3,437,054 um2 | 3,437,054 um2 (the same outline) | sign-off `goals` |
| DRC, LVS, antennas | clean | clean, also under the kit's extra rules | clean, also under the kit's extra rules (862 rules, 0 markers) | sign-off `drc`, `lvs`, `antenna`, `make drc-full-deck` |
| equivalence, routed netlist | proved | proved through the placed netlist | proved through the placed netlist | sign-off `equiv`, `make equivalence-final` |
| scan chains and memory BIST, final netlist | every chain, all 12 macros | pass, with fault runs | pass, 8 chains of 6,463 flops, BIST in 5,650 cycles, with fault runs | `make dft-checks` |
| coverage | 90% of lines and branches | 100% and 100% | 100% and 100% | sign-off `coverage` |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 14 of 20 | 28 of 30, 14 of 20 | sign-off `mutants` |
| abstract | each LEF replaces the one before unchanged | same SIZE, pins and pin shapes as 1.1 | same SIZE, pins and pin shapes as 1.2 (0 differences) | `scripts/compare_lef.py` |
| hand-off views read back | LEF, constraints and models agree with the layout | pass | pass, 0 faults | `scripts/handoff_readback.py` |
| ECO trial: `frozen`, `equiv`, timing in every mode, checks, bench | pass; setup and hold bars of the release | pass; 0 cells changed; +0.480 and +0.058 ns | pending after three attempts: without the spine change every check passes but setup, -0.014 ns at sign-off; full patch -0.248 ns in the stage | `make metal-eco`, `signoff/jujuy_sf_eco.toml`, `signoff/pending` |

The hand-off folder of each release (`make handoff` at its commit) holds the GDS, LEF, netlist, SPEF at
both corners, Liberty models and SDC of each mode, the power-virus activity, the IR maps and the scan and BIST
simulation logs; the integration notes (`doc/integration.rst`) say how to use each view and what the 150 MHz
grade changes for the chip.

### Open points

None of these fails the release's sign-off or the project's checks of `make signoff`. The ECO trial misses its
own timing bar on the release layout after three attempts and stands in `signoff/pending` under the project
key `eco_trial_2_0_setup_slack` (first point below); it is judged outside `make signoff`, as in release 1.2.

- Release 2.0, the ECO trial misses its setup bar of +0.333 ns on the release layout (`runs/eco_trial_2_0.rst`).
  The trial without the spine change maps to 20 gates and one flop on spares, routes clean, keeps the clock
  nets' spacing, and passes `frozen`, `equiv`, the clock, scan and BIST checks, the patched bench, the hand-off
  and its read-back, but reads -0.014 ns of setup at sign-off (-0.136 ns in the stage) at lane 2's
  `peak_count[0]`, whose gates lie 161 um or more from every cluster, so the rewired path runs out and back.
  The full trial, with the product stage's change in the spine, misses by 0.287 ns in the stage with the
  spares assigned by distance and by 0.248 ns with cells that tap nets under 1 ns of slack placed beside their
  drivers. Two layouts with clusters at lane 2's peak registers and the lanes' radius registers let both
  patches pass the stage (+0.369 and +0.421 ns), but the setup repair on the global routes of those layouts
  added 235 to 352 cells over the release's, past the cell goal (41,161 and 41,044), and one missed skew and
  clock power, the other hold (-0.011 ns at an SRAM BIST pin). Timing repair by spare buffers (`ECO_REPAIR`)
  was not written: a buffer in the cluster drives only the leg back. The SRAM data pin patch is refused by the
  mapping on 2.0 as on 1.2.
- Release 2.0, margins that are thin: skew is 0.574 ns at the slow corner against 0.6 ns (the SRAM clock pins
  lead their registers by up to 0.362 ns); the sustained clock power is
  10.14 mW against 10.4 mW; hold is +0.054 ns against +0.050 ns; the placed cells are 191 under their goal.
  Layouts of the same RTL that kept the placement's buffers or placed the spine clusters elsewhere gave
  41,088 to 41,551 cells (`runs/speed_grade_2_0.rst`).
- Release 2.0, the hit-buffer read and the refit's first products: the summed slack is +0.973 ns (half 0) and
  +1.395 ns (half 1) on the release layout, but -0.941 and -0.435 ns at its detailed placement, before any
  repair (+0.027 and +0.616 ns on the first candidate, whose placement kept its buffers), against the aim of
  +0.666 ns. Half 0's capture registers lie up to 450 um from its data pins, pulled toward the refit, so its
  read is captured near, not at, the pins. Placing the product stage between the halves made both cycles miss, and the
  halves cannot move next to each other without covering the north pins, so the macros stay where release 1.2
  put them.
- Release 2.0, the AHB slave's register gate (fabric clock) still takes its enable from `ahb_hsel`,
  `ahb_hready` and `ahb_htrans[1]` through logic (+7.5 ns of slack at 20 ns); every gate of the core clock
  takes registers alone.
- Release 2.0, sign-off's bench and power check run the virus workload at the bench's default period, since
  the locked limits name the workload `test=virus` and sign-off allows 12 bench runs. Its power, 115.6 mW,
  agrees with the project's gate-level run at 6.667 ns (116.80 mW), which the power-ratio and IR checks use.
- Release 2.0, the flow times with the kit's Liberty release (0.1.4), sign-off with the platform's (0.1.3).
  Timing the flow with the platform's views left four layouts between +0.269 and +0.388 ns of setup and
  +0.015 and +0.041 ns of hold at sign-off; with the kit's views at the same margins a layout reached +0.447
  and +0.072 ns.
- Release 2.0: the routed netlist is proved against the placed one from a reset of both domains with the
  registers free, since the register-by-register comparison left 62 clock-gate copies without a partner.
- ECO stage, what the trials did not exercise: no trial reaches an SRAM data or mask pin, so the rule that
  joins such a change at its hold cell ran only on hand-written edits of release 1.1; the reroute of a pin
  without access and the connection of a cluster's diode never ran.
- ECO stage, limits: the mapping minimizes area and does not steer toward the plentiful spare types; the
  assignment weighs timing only by placing a cell that taps a net under 1 ns of setup slack beside that net's
  driver, and otherwise measures straight-line distance; a register moved to another clock gate, a new clock
  gate, a set flop and a falling-edge register are refused. The stage's router reports violations left
  (DRT-9910) in its clock spacing rounds that the final DRC check of every net does not find; the stage
  trusts the final check, and sign-off's `drc` and `routing` groups passed on the results that had such rounds.
- Mutants (`runs/mutants.rst`): the first draw's control figure is exactly on its bar (14 of 20), with six
  survivors that are equivalent, each with its argument. Seed 1 cannot be judged: the sign-off's mutant
  harness gives the core reset synchronizer a reset that the simulator never updates. Three survivors of
  seed 3 change figures that the interface leaves open (BIST length, vote-read grid).
- Equivalence: the direct proof of the routed netlist against the RTL ran out of time three times on release
  1.0 (`runs/equivalence.rst`) and was not tried since.
- Density rules are not run, since the block carries no fill.
- OpenSTA understates the sustained bank power by about 28% (release 1.0's corrected power ratio about 1.76).
- Current density is judged on straps, rails and vias at the virus power without temperature derating.

## Using the repository

The project needs the installed `signoff` command (the sign-off), the tools named in `tools/README.rst`,
OpenROAD, KLayout, Verilator, zstd, Python 3 and the IHP SG13G2 kit under `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make` | synthesis and the layout stages through detailed placement |
| `make finish gds picture` | clock tree, global and detailed routing, the ECO stage on the extracted routes, final database, GDS and picture |
| `make signoff` | every stage to GDS, the sign-off command and the project's own checks (`SIGNOFF_FLAGS=--release` for the release bars) |
| `make handoff` | the hand-off folder with its manifest |
| `make metal-eco ECO_BASE=<release build> ECO_PATCH=<patch> ECO_COMMIT=<release commit>` | the metal-only ECO stage: patched copy, synthesis, difference mapped onto spares, routed result in `build/eco_trial` (`metal-eco-checks` and `metal-eco-picture` after it; sign-off with `signoff/jujuy_sf_eco.toml`) |
| `make handoff HANDOFF_FROM=<ECO result> HANDOFF=<folder>` | the hand-off views of a metal-only ECO result; `make handoff-readback` reads any hand-off folder back |
| `make clock-power` | the sustained power after clock-tree synthesis, before routing |
| `make release-picture` | the final layout with the spare clusters marked |
| `make simulate TEST=name` | one run of the testbench in the four-state simulator |
| `make dft-checks` | reset, scan and memory BIST simulations on the netlist, with their fault runs |
| `make equivalence-final` | the proofs of the routed netlist |
| `make drc-full-deck` | the kit's whole DRC deck, extra rules included, on one core (about 70 minutes) |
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
| `flow/` | the layout stages and the hand-off views in OpenROAD Tcl |
| `tools/` | everything specific to the synthesis, place-and-route, simulation and equivalence tools |
| `signoff/` | the sign-off configuration and the locked limits |
| `scripts/` | the project's own checks and analysis scripts |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | the table of runs and a record of each run that decided something |
