# Jujuy-SF

Jujuy-SF is the segment finder of one drift-tube chamber station in a Level-1 muon trigger. It takes a seed
(position and slope) followed by up to 63 hits, votes every hit into a compact Hough space of 24 slope bins by
256 intercept bins around the seed, takes the highest bin, corrects its line by a least-squares fit of the
drift-radius residuals, and sends one 64-bit segment per seed. A 192-bit candidate bus crosses the block on two
pipeline stages. The block is one flat top module, `jujuy_sf`, in IHP SG13G2: a 150 MHz core clock (release 2.0;
133 MHz up to release 1.2), a 50 MHz AHB-Lite clock, four vote lanes and twelve SRAM macros, with full scan and
memory BIST. It is laid out as two levels: `jujuy_sf`, release 2.0's block in the statement of work's outline,
and `jujuy_sf_short`, the short-outline derivative of release 2.1 for a slot 189.00 um lower.

![routed layout of jujuy_sf](runs/layout_small.png) ![routed layout of jujuy_sf_short](runs/layout_small_short.png)

## Status

**Release 2.2 stands at commit `2f6f15e`**: level `jujuy_sf` is release 2.0's block, unchanged, and level
`jujuy_sf_short` is its short-outline derivative (die 2104.80 x 1443.96 um, 189.00 um lower), now with its own
clock-tree settings and buffers beside its far scan inputs (specification, section Release 2.2: the
derivative's clock tree and scan inputs). From a clean clone of `2f6f15e` with an empty `build/` at 8 threads,
`make signoff SIGNOFF_FLAGS=--release` gave SIGNOFF PASS for both levels and MAKE SIGNOFF PASS in 36 minutes,
and `make handoff` built and read back both hand-off folders with 0 faults in 23 minutes
(`runs/release_2_2.rst`). Release 2.0's layout is unchanged: the run rebuilt its final DEF equal to the
release's (sha256 eb16dd6a...), as did a clean clone before any derivative layout of this release was kept
(`runs/short_outline_2_2.rst`). The derivative's final DEF is 87b57a54.... The commits after `2f6f15e` change
documents, run records, the text of a pending row and the ECO stage's spare assignment, which the release's
layout and sign-off do not use.

The derivative meets every target, the two power targets of release 2.1 among them: its sustained clock network
draws 9.52 mW against 10.4 mW and its sustained run 53.82 mW against 55.0 mW, and their rows left the pending
list. The cause of release 2.1's tree of buffers was the tree builder's skew bound: with hit-buffer half 0's
read registers held in the die's north-west corner, an inverter-pair tree reached 0.198 ns of skew, and under a
bound below 0.15 ns the builder took strong buffers instead. The read-back of the derivative's hand-off passes:
buffers beside the eight scan inputs took `scan_in[3]`'s model from 0.022 ns off flat timing to within 0.0011
ns. Release 2.0's full ECO trial passes on the derivative's new layout after a fourth run of the spare
assignment, whose rules were extended for this layout: 28 gates and a flop of the patch on 29 spares and three
spare buffers, +0.497 and +0.064 ns at sign-off, every check and goal of an ECO result
(`runs/eco_trial_2_2.rst`); its hand-off read back with 0 faults.

**Release 2.1 stands at `f8a6068`**, **release 2.0 at `4827a42`** (RTL frozen at `62d704d`; its layout is the
`jujuy_sf` level of releases 2.1 and 2.2), **release 1.2 at `a6ce503`**, **release 1.1 at `8c3a4fb`** and
**release 1.0 at `01b2976`**. Each is rebuilt from its commit (`runs/release_2_1.rst`, `runs/release_2_0.rst`,
`runs/release_1_2.rst`, `runs/release_1_1.rst`, `runs/release_1_0.rst`, where their figures stand).

| target | specification | `jujuy_sf` (release 2.0's layout) | `jujuy_sf_short` (derivative, release 2.2) | source |
|---|---|---|---|---|
| outline | `jujuy_sf`: 1.3:1 at 46%; derivative: its slot, die at most 3,040,000 um2 | die 2104.80 x 1632.96 um, core 1.30:1, 46.8% at the start | die 2104.80 x 1443.96 um (3,039,247 um2), core 1.48:1, 53.2% at the start | sign-off `goals`, `make check-floorplan` |
| core clock period, `func` and `mbist` | at most 6.667 ns | 6.667 ns | 6.667 ns | sign-off `goals`, `scripts/check_period.py` |
| setup WNS, slow corner, every mode | at least +0.333 ns | +0.379 ns | +0.497 ns | sign-off `slack`, `goals` |
| hold WNS, fast corner, every mode, clock-gating checks included | at least +0.050 ns | +0.054 ns | +0.064 ns | sign-off `slack`, `goals` |
| placed standard cells, spares counted apart | at most 41,000 with 608 spares | 40,809 (40,201 and 608) | 40,877 (40,269 and 608) | sign-off `goals`, `scripts/cell_breakdown.py` |
| sustained clock network power, typical | at most 10.4 mW | 10.14 mW | 9.52 mW (6.42 mW after the tree) | `make power-ratio`, `make clock-power` |
| sustained total power, typical | at most 55.0 mW | 54.40 mW | 53.82 mW | `make power-ratio` |
| power virus over sustained power | at least 1.3 | 2.147 (116.80 mW) | 2.161 (116.28 mW) | `make power-ratio` |
| seed period, 32-hit seeds | 470 cycles | 453 cycles | 453 cycles | bench `sustained`, `virus` |
| latency, last hit to segment | 560 cycles | 525 cycles | 525 cycles | bench |
| core clock skew, slow and fast | 0.6 ns | 0.574 and 0.278 ns | 0.561 and 0.235 ns | `make check-clocks` |
| core insertion delay, slow and fast | 3.0 ns | 1.964 and 0.878 ns | 1.869 and 0.804 ns | `make check-clocks` |
| port registers from the mean arrival, slow | 0.3 ns | 0.19 ns (0.12 ns in the own check) | 0.15 ns (0.14 ns in the own check) | sign-off `clocks`, `make check-clocks` |
| SRAM clock lead over the driving registers, slow | 0.3 to 0.4 ns | 0.322 to 0.362 ns | 0.340 to 0.386 ns | `make check-clocks` |
| static IR drop at 1.25 x the virus power | 24 mV (2%) per rail | 18.81 mV VDD, 19.69 mV VSS | 18.65 mV VDD, 19.60 mV VSS | `make ir-drop` |
| current density | the technology LEF's limits | 0.782 of the limit | 0.866 of the limit | `make em-check` |
| supply taps | the locked coordinates | five a rail on TopMetal1, release 2.0's | five a rail on TopMetal1 at the derivative's locked coordinates | sign-off `ir`, `make check-floorplan` |
| DRC, LVS, antennas | clean | clean, also under the kit's extra rules (862 rules, 0 markers) | clean, also under the kit's extra rules (862 rules, 0 markers) | sign-off `drc`, `lvs`, `antenna`, `make drc-full-deck` |
| equivalence, routed netlist | proved | proved through the placed netlist | proved through the placed netlist | sign-off `equiv`, `make equivalence-final` |
| scan chains and memory BIST, final netlist | every chain, all 12 macros | pass, 8 chains of 6,463 flops, BIST in 5,650 cycles, with fault runs | the same | `make dft-checks` |
| coverage; mutants | 90% of lines and branches; 85% of 30, 70% of 20 | 100% and 100%; 28 of 30, 14 of 20 | the same RTL and benches, passing | sign-off `coverage`, `mutants` |
| abstract | 2.0: replaces 1.2's unchanged; derivative: another SIZE, same pins and sides, north and south x | same SIZE, pins and shapes as 1.2 | SIZE 2104.8 BY 1443.96, 691 pins, 0 differences | `scripts/compare_lef.py` (`--derivative`) |
| hand-off views read back | LEF, constraints and models agree with the layout | pass, 0 faults | pass, 0 faults (scan inputs within 0.0011 ns) | `scripts/handoff_readback.py` |
| ECO trial (release 2.0's full trial) | `frozen`, `equiv`, timing in every mode, checks, bench, hand-off | pending after three attempts on release 2.0's layout | pass: 28 gates and a flop on 29 spares and 3 spare buffers, +0.497 and +0.064 ns, every check and goal; hand-off read back with 0 faults | `make metal-eco`, `signoff/jujuy_sf_eco.toml`, `signoff/jujuy_sf_short_eco.toml` |

`jujuy_sf`'s figures come from release 2.0's release runs and hold for releases 2.1 and 2.2, whose runs rebuilt
the same final DEF; `jujuy_sf_short`'s come from the release 2.2 run of `2f6f15e` and the derivative's run
records. The hand-off folder of each level (`make handoff`) holds the GDS, LEF, netlist, SPEF at both corners,
Liberty models and SDC of each mode, the power-virus activity, the IR maps and the scan and BIST simulation
logs; the integration notes (`doc/integration.rst`) say how to use each view, what the 150 MHz grade changes
for the chip and how the derivative differs at the chip.

### Open points

One item stands in `signoff/pending` under a project key, after three attempts, with its best figure and cause:
release 2.0's ECO trial, judged outside `make signoff` as in release 1.2. Nothing else fails the release's
sign-off, the project's checks of `make signoff` or `make handoff`.

- Release 2.2, the derivative's margins: the placed cells are 123 under their goal, skew is 0.561 ns against
  0.6 ns, hold +0.064 ns against +0.050 ns, and the SRAM leads reach 0.386 ns against 0.4 ns; IR drop is 19.60
  mV on VSS against 24 mV and current density 0.866 of the limit, on the VDD Metal1 grid. Its tree leaves the
  data paths out and aims at 0.14 ns at the register clock pins; its global-route repair sizes only, to
  0.30 ns, and its ECO stage repairs with buffers to 0.60 ns, where `jujuy_sf` keeps release 2.0's settings
  (specification, sections Read registers and repair margins, and Release 2.2). An inverter-pair tree on the
  derivative met the power bars by 1.7 mW but needed about 500 more hold buffers and missed the cell goal
  (`runs/short_outline_2_2.rst`).
- Release 2.0, the ECO trial misses its setup bar of +0.333 ns on the release layout (`runs/eco_trial_2_0.rst`).
  The trial without the spine change maps to 20 gates and one flop on spares, routes clean, keeps the clock
  nets' spacing, and passes `frozen`, `equiv`, the clock, scan and BIST checks, the patched bench, the hand-off
  and its read-back, but reads -0.014 ns of setup at sign-off (-0.136 ns in the stage) at lane 2's
  `peak_count[0]`, whose gates lie 161 um or more from every cluster, so the rewired path runs out and back.
  The full trial, with the product stage's change in the spine, misses by 0.287 ns in the stage with the
  spares assigned by distance and by 0.248 ns with cells that tap nets under 1 ns of slack placed beside their
  drivers, and by the same 0.248 ns with release 2.2's assignment rules (`runs/eco_trial_2_2.rst`). Two
  layouts with clusters at lane 2's peak registers and the lanes' radius registers let both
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
  assignment weighs timing only by placing a cell beside the driver of a tapped net under 1 ns of setup slack
  or with too little slack for the branch to the cell's place (0.0034 ns an um, release 2.0's figure), and by
  a spare buffer in front of a new net over 600 um long, and otherwise measures straight-line distance; a register moved to another clock gate, a new clock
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

Each command works on one level, `LEVEL=jujuy_sf` (the default) or `LEVEL=jujuy_sf_short`, in `build/LEVEL`,
with the level's settings `flow/levels/LEVEL.tcl` and sign-off configuration `signoff/LEVEL.toml`, except
`make signoff` and `make handoff`, which take both levels side by side unless `LEVEL` is given.

| command | what it does |
|---|---|
| `make` | synthesis and the layout stages through detailed placement |
| `make finish gds picture` | clock tree, global and detailed routing, the ECO stage on the extracted routes, final database, GDS and picture |
| `make signoff` | for each level every stage to GDS, the sign-off command and the project's own checks (`SIGNOFF_FLAGS=--release` for the release bars), then the derivative's abstract against release 2.0's; `make signoff-level` for `LEVEL` alone |
| `make handoff` | each level's hand-off folder with its manifest, read back |
| `make metal-eco LEVEL=... ECO_BASE=<release build> ECO_PATCH=<patch> ECO_COMMIT=<release commit>` | the metal-only ECO stage: patched copy, synthesis, difference mapped onto spares, routed result in `build/eco_trial` (`metal-eco-checks` and `metal-eco-picture` after it; sign-off with `signoff/jujuy_sf_eco.toml` or `signoff/jujuy_sf_short_eco.toml`) |
| `make handoff LEVEL=... HANDOFF_FROM=<ECO result> HANDOFF=<folder>` | the hand-off views of a metal-only ECO result, read back |
| `make clock-power` | the sustained power after clock-tree synthesis, before routing |
| `make release-picture` | the final layout with the spare clusters marked |
| `make simulate TEST=name` | one run of the testbench in the four-state simulator |
| `make dft-checks` | reset, scan and memory BIST simulations on the netlist, with their fault runs |
| `make equivalence-final` | the proofs of the routed netlist |
| `make compare-lef` | the derivative's abstract against release 2.0's, and the comparison's failure on a damaged copy |
| `make drc-full-deck` | the kit's whole DRC deck, extra rules included, on one core (about 70 minutes) |
| `.ci/run` | the CI checks |

The test command is `signoff run signoff/jujuy_sf.toml --only lock,design,bench,coverage,mutants`, which CI
runs on every change together with, for each level, the flow through placement, the early sign-off checks and
the floorplan and scan check with its failures on a damaged DEF and on the other level's outline, and the
equivalence of `jujuy_sf`'s placed netlist with the RTL (221 s on this machine for `18faacd`'s script).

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
| `flow/` | the layout stages and the hand-off views in OpenROAD Tcl; `flow/levels/` the settings of each level |
| `tools/` | everything specific to the synthesis, place-and-route, simulation and equivalence tools |
| `signoff/` | the sign-off configurations of both levels and their ECO trials, the locked limits and the pending list |
| `scripts/` | the project's own checks and analysis scripts |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | the table of runs and a record of each run that decided something |
