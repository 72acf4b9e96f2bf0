# Jujuy-SF

Jujuy-SF is the segment finder of one drift-tube chamber station in a Level-1 muon trigger. It takes a seed
(position and slope) followed by up to 63 hits, votes every hit into a compact Hough space of 24 slope bins by
256 intercept bins around the seed, takes the highest bin, corrects its line by a least-squares fit of the
drift-radius residuals, and sends one 64-bit segment per seed. A 192-bit candidate bus crosses the block on two
pipeline stages. The block is one flat level, `jujuy_sf`, in IHP SG13G2: a 133 MHz core clock, a 50 MHz
AHB-Lite clock, four vote lanes and twelve SRAM macros, with full scan and memory BIST.

![routed layout](runs/layout_small.png)

## Status

**Release 1.2 stands at commit `a6ce503`.** From a clean clone of that commit, `make signoff
SIGNOFF_FLAGS=--release` at 8 threads gave SIGNOFF PASS (30 checks, the release bars and the goals of release
1.2) and MAKE SIGNOFF PASS, and `make handoff` built the hand-off folder, whose LEF matches release 1.1's in
SIZE, pins and pin shapes (`runs/release_1_2.rst`). Release 1.2 lays out the same frozen RTL with 532 spare
cells in 28 clusters along the data flow (`runs/spares_1_2.rst`), and adds the metal-only ECO stage
(`make metal-eco`), which was qualified once on the release layout with a trial patch: 22 gates and one flop
on spares, sign-off `frozen` (0 cells added, removed, resized or moved) and `equiv` passing, timing unchanged
in every mode (`runs/eco_trial_1_2.rst`). The figures below come from the release run. The commits after
`a6ce503` change documents, run records, one comment of the spare assignment, a planted ECO patch and the ECO marks of the
picture script; no input of the layout. The release candidate at commit `24fb9fe`, run the same way, gave the same
final DEF. The kit's extra DRC rules found no marker on that layout, and its hand-off views read back with no
fault (`runs/drc_full_deck.rst`, `runs/handoff_readback.rst`).

**Release 1.1 stands at commit `8c3a4fb`** and **release 1.0 at commit `01b2976`**; each is rebuilt from its
commit (`runs/release_1_1.rst`, `runs/release_1_0.rst`).

| target | specification | release 1.0 | release 1.1 | release 1.2 | source |
|---|---|---|---|---|---|
| core clock, setup at slow corner, every mode | 7.518 ns; goal WNS at least +0.376 ns since 1.1 | WNS +0.822 ns | WNS +0.472 ns | WNS +0.480 ns | sign-off `slack`, `goals` |
| hold, every mode, clock-gating checks included | 0 ns; goal at least +0.050 ns since 1.1 | WNS +0.069 ns (fast) | WNS +0.058 ns (fast) | WNS +0.059 ns (fast) | sign-off `slack`, `goals` |
| placed standard cells | 1.1 at most 38,500; 1.2 at most 38,500 plus 532 spares | 42,036 | 38,134 | 38,555 (38,023 and 532 spares) | sign-off `goals`, `scripts/cell_breakdown.py` |
| sustained clock network power, typical | 1.1 at most 12.3 mW; 1.2 at most 9.2 mW | 17.29 mW | 8.48 mW | 8.28 mW | `make power-ratio` |
| sustained total power, typical | 1.1 below 56.13 mW; 1.2 at most 48.5 mW | 56.13 mW | 47.27 mW | 47.37 mW | `make power-ratio` |
| power virus over sustained power | at least 1.3 | 1.978 | 2.172 (102.67 and 47.27 mW) | 2.163 (102.46 and 47.37 mW) | `make power-ratio` |
| seed period, 32-hit seeds | 470 cycles | 453 cycles | 453 cycles | 453 cycles | bench `sustained`, `virus` |
| latency, last hit to segment | 560 cycles | 525 cycles | 525 cycles | 525 cycles | bench |
| core clock skew | 0.6 ns | 0.507 ns over all sinks (0.404 ns over flops and SRAM pins) | 0.506 ns over flops and SRAM pins (0.225 ns fast) | 0.517 ns (0.219 ns fast) | `make check-clocks` |
| core insertion delay | 3.0 ns | 1.596 ns slow | 1.829 ns slow | 1.813 ns slow | `make check-clocks` |
| port registers from the mean arrival | 0.3 ns | 0.18 ns | 0.11 ns | 0.16 ns | sign-off `clocks` |
| SRAM clock lead over the driving registers, slow | 0.3 to 0.4 ns | 0.09 to 0.29 ns | 0.310 to 0.358 ns | 0.311 to 0.376 ns | `make check-clocks` |
| static IR drop at 1.25 x the virus power | 24 mV (2%) per rail | 17.77 mV VDD, 18.62 mV VSS | 16.30 mV VDD, 17.22 mV VSS | 16.15 mV VDD, 17.07 mV VSS | `make ir-drop` |
| static IR drop at the virus power | 19.2 mV (1.6%) | 14.9 mV | 13.8 mV | 13.7 mV | sign-off `ir` |
| current density | the technology LEF's limits | 0.773 of the limit | 0.728 of the limit | 0.722 of the limit | `make em-check` |
| die area | at most 3,440,000 um2 | 3,437,054 um2 | 3,437,054 um2 | 3,437,054 um2 | sign-off `goals` |
| DRC, LVS, antennas | clean | clean | clean, also under the kit's extra rules | clean, also under the kit's extra rules | sign-off `drc`, `lvs`, `antenna`; `make drc-full-deck` |
| equivalence, routed netlist | proved | proved through the placed netlist | proved through the placed netlist | proved through the placed netlist | `make equivalence-final` |
| scan chains and memory BIST, final netlist | every chain, all 12 macros | pass, with fault runs | pass, with fault runs | pass, spare flops on the chains, with fault runs | `make dft-checks` |
| coverage | 90% of lines and branches | 100% and 100% | 100% and 100% | 100% and 100% | sign-off `coverage` |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 14 of 20 | 28 of 30, 14 of 20 | 28 of 30, 14 of 20 | sign-off `mutants` |
| abstract | each LEF replaces the one before unchanged | | same SIZE, pins and pin shapes as 1.0 | same SIZE, pins and pin shapes as 1.1 | `scripts/compare_lef.py` |
| hand-off views read back | LEF, constraints and models agree with the layout | pass | pass | pass | `scripts/handoff_readback.py` |
| ECO trial: `frozen` on base layers, pins and outline; `equiv`; setup and hold in every mode | pass; +0.376 and +0.050 ns | | | pass; 0 cells changed; +0.480 and +0.058 ns | `make metal-eco`, `signoff/jujuy_sf_eco.toml` |

The hand-off folder of each release (`make handoff` at its commit) holds the GDS, LEF, netlist, SPEF at
both corners, Liberty models and SDC of each mode, the power-virus activity, the IR maps and the scan and BIST
simulation logs; the integration notes (`doc/integration.rst`) say how to use each view.

### Open points

None of these fails a check, so there is no `signoff/pending` list.

- Release 1.2, cell count and clock power follow the cluster places: five placements of the same clusters
  gave 38,555 to 39,087 placed cells, two of them over the goal, and the layout with clusters 25 um outside
  the pin halos passed sign-off with 9.47 mW of sustained clock power, over its 9.2 mW target, because the
  tree builder sized its leaves up (`runs/spares_1_2.rst`). The release layout sits 477 cells under its goal
  and its tree uses inverter pairs. No other placement seed was tried.
- Release 1.2, hold WNS is +0.059 ns against the +0.050 ns bar, at an SRAM input at the fast corner, as in
  release 1.1. Skew is 0.517 ns against 0.6 ns.
- ECO stage, what the trial did not exercise (`runs/eco_trial_1_2.rst`): the trial reaches no SRAM data or
  mask pin, so the rule that joins such a change at its hold cell ran only on hand-written edits of release
  1.1; the reroute of a pin without access and the connection of a cluster's diode never ran; `make handoff`
  is not wired for an ECO folder.
- ECO stage, limits: the vote input and product stages of every lane sit in the central spine, 220 to 450 um
  from any cluster, beyond the 200 um reach, so a change there is refused; the mapping minimizes area and
  does not steer toward the plentiful spare types; the assignment measures straight-line distance and not
  timing; a register moved to another clock gate, a new clock gate, a set flop and a falling-edge register
  are refused. Holding the clock nets while routing lets new wires pass closer to a clock net than its
  double-spacing rule (a warning of the router's check; none in the trial).

- Release 1.1, aims by class (specification, Release 1.1 targets): the gate copies (49), hold buffers (1,690)
  and scan enable tree (880) are within their aims. The clock tree holds 1,132 buffers, 659 more than release
  1.0's 473 against an aim of about 400 more. The tie cells are 265 against about 130: the 1,696 tied pins fall
  into 25 groups by macro and tie level, which at eight pins a cell take at least 224 cells, and the 60 um span
  splits some runs further. The cell goal and the clock-power target hold.
- Release 1.1: the cell count sits 366 under its goal, and settings that differ in one detail moved it by up to
  600 cells (`runs/clock_recovery_1_1.rst`); no other placement seed was tried.
- Release 1.1: the tightest SRAM input hold is at the fast corner (+0.058 ns, against +0.144 ns at the slow
  corner), where the design review expected the slow corner to bind; both corners are repaired to their
  margins (`runs/release_1_1.rst`).
- Release 1.1: the SRAM clock lead shrinks with the tree at the fast corner, to 0.115 to 0.162 ns; the aim of
  0.3 to 0.4 ns is set at the slow corner only.
- Mutants (`runs/mutants.rst`): the first draw's control figure is exactly on its bar (14 of 20), with six
  survivors that are equivalent, each with its argument. Seed 1 cannot be judged: the sign-off's mutant
  harness gives the core reset synchronizer a reset that the simulator never updates. Three survivors of
  seed 3 change figures that the interface leaves open (BIST length, vote-read grid).
- Equivalence: the routed netlist is proved against the placed one and the placed one against the RTL; the
  direct proof of the routed netlist against the RTL ran out of time three times on release 1.0
  (`runs/equivalence.rst`) and was not tried on 1.1.
- Density rules are not run, since the block carries no fill.
- OpenSTA understates the sustained bank power by about 28% (release 1.0's corrected power ratio about 1.76).
- The flow times with the kit's standard-cell library (revision 0.1.4), sign-off with the flow platform's copy
  (0.1.3); the kit's is 0.22 ns slower on release 1.0's worst path (`runs/margins.rst`). The hand-off models and
  SPEF of both releases follow the flow and are more pessimistic than sign-off.
- Current density is judged on straps, rails and vias at the virus power without temperature derating.
- Release 1.0 held `scan_en` by case analysis in every mode (at 1 in shift, at 0 in func and mbist), so its
  buffer tree was never timed. Release 1.1 times it in `shift`.

## Using the repository

The project needs the installed `signoff` command (the sign-off), the tools named in `tools/README.rst`,
OpenROAD, KLayout, Verilator, zstd, Python 3 and the IHP SG13G2 kit under `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make` | synthesis and the layout stages through detailed placement |
| `make finish gds picture` | clock tree, global and detailed routing, the ECO stage on the extracted routes, final database, GDS and picture |
| `make signoff` | every stage to GDS, the sign-off command and the project's own checks (`SIGNOFF_FLAGS=--release` for the release bars) |
| `make handoff` | the hand-off folder with its manifest |
| `make metal-eco ECO_BASE=<release build> ECO_PATCH=<patch>` | the metal-only ECO stage: patched copy, synthesis, difference mapped onto spares, routed result in `build/eco_trial` (`metal-eco-checks` and `metal-eco-picture` after it; sign-off with `signoff/jujuy_sf_eco.toml`) |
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
