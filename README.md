# Jujuy-SF

Jujuy-SF is the segment finder of one drift-tube chamber station in a Level-1 muon trigger. It takes a seed
(position and slope) followed by up to 63 hits, votes every hit into a compact Hough space of 24 slope bins by
256 intercept bins around the seed, takes the highest bin, corrects its line by a least-squares fit of the
drift-radius residuals, and sends one 64-bit segment per seed. A 192-bit candidate bus crosses the block on two
pipeline stages. The block is one flat top module, `jujuy_sf`, in IHP SG13G2: a 150 MHz core clock (release 2.0;
133 MHz up to release 1.2), a 50 MHz AHB-Lite clock, four vote lanes and twelve SRAM macros, with full scan and
memory BIST. It is laid out as two levels: `jujuy_sf`, the block in the statement of work's outline (release
2.3's layout, in release 2.0's slot), and `jujuy_sf_short`, the short-outline derivative of release 2.1 for a slot
189.00 um lower.

![routed layout of jujuy_sf](runs/layout_small.png) ![routed layout of jujuy_sf_short](runs/layout_small_short.png)

## Status

**Release 2.3 stands at commit `64a1fed`**: level `jujuy_sf` has a new layout in release 2.0's slot, with the same
abstract, whose spare cells stand at the registers that release 2.0's ECO trial changes, and level
`jujuy_sf_short` keeps release 2.2's layout (specification, section Release 2.3: ECO readiness of level
jujuy_sf). From a clean clone of `64a1fed` with an empty `build/` at 8 threads, `make signoff
SIGNOFF_FLAGS=--release` gave SIGNOFF PASS for both levels and MAKE SIGNOFF PASS in 29 minutes, and `make
handoff` built both hand-off folders (50 files each) and read them back with 0 faults in 20 minutes
(`runs/release_2_3.rst`). The clone lay outside the folder of the locked limits, so sign-off's `lock` check
counted as not applicable there; run on main with the same files, it passed for both levels. Level `jujuy_sf`
is signed off. Level `jujuy_sf_short` passed the sign-off command and every project check but one, its SRAM
lead band, which stands open in the pending list, so it is not signed off in full. `jujuy_sf`'s abstract equals release 2.0's, which the run built from `4827a42` (SIZE, 691 pins, 699
shapes, 0 differences). Final DEFs: `jujuy_sf` add811ff..., `jujuy_sf_short` 87b57a54... (release 2.2's). The
commits after `64a1fed` hold documents, run records, the pending list and a comment of the ECO stage; a clean
clone of that last change (`aa6bf13`) rebuilt both final DEFs equal.

Release 2.0's full ECO trial and its channel patch pass on the new layout: the full trial maps to 30 spares,
routes with no DRC violation and no cell changed, keeps +0.409 ns of setup in the stage and reads +0.411 and
+0.069 ns at sign-off, whose twelve layout groups pass, as do the checks, the patched bench, power and IR
(`runs/eco_trial_2_3.rst`). The row `eco_trial_2_0_setup_slack` left the pending list; release 2.0's miss
stays in `runs/eco_trial_2_0.rst`.

The cause of the hold miss that stopped release 2.0's layout S2 lay in the flow's parasitics: the platform's RC
script writes a tenth of the technology LEF's via resistance into the database, and every extraction of the
flow used it, where sign-off uses the LEF's (497 against 1,629 ohm on the clock net that fed S2's late SRAM
clocks; `runs/hold_gap_2_3.rst`). The final extraction, the hand-off SPEF and the ECO result now take the LEF's
values for both levels, and `jujuy_sf`'s ECO stage reads its extraction as sign-off's corners scale it. Read
that way, release 2.0's layout has 0.656 ns of skew against 0.6 ns and the derivative's SRAM leads reach 0.427
ns against the 0.4 ns edge of their band; the derivative's layout stays release 2.2's, so its lead row stands
in the pending list. `jujuy_sf`'s new layout meets every target and is better than release 2.0's on each of
its thin figures (`runs/eco_ready_2_3.rst`).

**Release 2.2 stands at `2f6f15e`**, **release 2.1 at `f8a6068`**, **release 2.0 at `4827a42`** (RTL frozen at
`62d704d`; its layout is the `jujuy_sf` level of releases 2.1 and 2.2), **release 1.2 at `a6ce503`**, **release
1.1 at `8c3a4fb`** and **release 1.0 at `01b2976`**. Each is rebuilt from its commit (`runs/release_2_2.rst`,
`runs/release_2_1.rst`, `runs/release_2_0.rst`, `runs/release_1_2.rst`, `runs/release_1_1.rst`,
`runs/release_1_0.rst`, where their figures stand).

| target | specification | `jujuy_sf` (release 2.3) | `jujuy_sf_short` (release 2.2's layout) | source |
|---|---|---|---|---|
| outline | `jujuy_sf`: 1.3:1 at 46%; derivative: its slot, die at most 3,040,000 um2 | die 2104.80 x 1632.96 um, core 1.30:1, 46.8% at the start | die 2104.80 x 1443.96 um (3,039,247 um2), core 1.48:1, 53.2% at the start | sign-off `goals`, `make check-floorplan` |
| core clock period, `func` and `mbist` | at most 6.667 ns | 6.667 ns | 6.667 ns | sign-off `goals`, `scripts/check_period.py` |
| setup WNS, slow corner, every mode | at least +0.333 ns | +0.412 ns | +0.497 ns | sign-off `slack`, `goals` |
| hold WNS, fast corner, every mode, clock-gating checks included | at least +0.050 ns | +0.068 ns | +0.064 ns | sign-off `slack`, `goals` |
| placed standard cells, spares counted apart | at most 41,000 with 608 spares | 40,300 (39,692 and 608) | 40,877 (40,269 and 608) | sign-off `goals`, `scripts/cell_breakdown.py` |
| sustained clock network power, typical | at most 10.4 mW | 9.42 mW (6.45 mW after the tree) | 9.52 mW (6.42 mW after the tree) | `make power-ratio`, `make clock-power` |
| sustained total power, typical | at most 55.0 mW | 53.69 mW | 53.82 mW | `make power-ratio` |
| power virus over sustained power | at least 1.3 | 2.158 (115.87 mW) | 2.161 (116.28 mW) | `make power-ratio` |
| seed period, 32-hit seeds | 470 cycles | 453 cycles | 453 cycles | bench `sustained`, `virus` |
| latency, last hit to segment | 560 cycles | 525 cycles | 525 cycles | bench |
| core clock skew, slow and fast | 0.6 ns | 0.499 and 0.270 ns | 0.573 and 0.285 ns | `make check-clocks` |
| core insertion delay, slow and fast | 3.0 ns | 1.783 and 0.865 ns | 1.914 and 0.908 ns | `make check-clocks` |
| port registers from the mean arrival, slow | 0.3 ns | 0.11 ns (0.08 ns in the own check) | 0.15 ns (0.14 ns in the own check) | sign-off `clocks`, `make check-clocks` |
| SRAM clock lead over the driving registers, slow | 0.3 to 0.4 ns | 0.319 to 0.371 ns | 0.335 to 0.427 ns, open | `make check-clocks` |
| static IR drop at 1.25 x the virus power | 24 mV (2%) per rail | 18.57 mV VDD, 19.38 mV VSS | 18.65 mV VDD, 19.60 mV VSS | `make ir-drop` |
| current density | the technology LEF's limits | 0.770 of the limit | 0.866 of the limit | `make em-check` |
| supply taps | the locked coordinates | five a rail on TopMetal1, release 2.0's | five a rail on TopMetal1 at the derivative's locked coordinates | sign-off `ir`, `make check-floorplan` |
| DRC, LVS, antennas | clean | clean, also under the kit's extra rules (862 rules, 0 markers) | clean, also under the kit's extra rules (862 rules, 0 markers) | sign-off `drc`, `lvs`, `antenna`, `make drc-full-deck` |
| equivalence, routed netlist | proved | proved through the placed netlist | proved through the placed netlist | sign-off `equiv`, `make equivalence-final` |
| scan chains and memory BIST, final netlist | every chain, all 12 macros | pass, 8 chains of 6,463 flops, BIST in 5,650 cycles, with fault runs | the same | `make dft-checks` |
| coverage; mutants | 90% of lines and branches; 85% of 30, 70% of 20 | 100% and 100%; 28 of 30, 14 of 20 | the same RTL and benches, passing | sign-off `coverage`, `mutants` |
| abstract | `jujuy_sf`: release 2.0's unchanged; derivative: another SIZE, same pins and sides, north and south x | release 2.0's: SIZE 2104.8 BY 1632.96, 691 pins, 0 differences | SIZE 2104.8 BY 1443.96, 691 pins, 0 differences | `make compare-lef` |
| hand-off views read back | LEF, constraints and models agree with the layout | pass, 0 faults (scan inputs within 0.0082 ns of flat timing) | pass, 0 faults | `scripts/handoff_readback.py` |
| ECO trial (release 2.0's full trial) | `frozen`, `equiv`, timing in every mode, checks, bench, hand-off | pass: 29 new nets on 30 spares, +0.411 and +0.069 ns at sign-off, every check and goal; hand-off read back with 0 faults | pass in release 2.2 (`runs/eco_trial_2_2.rst`), and again on this release's stage: +0.481 ns in the stage, +0.497 and +0.064 ns at sign-off | `make metal-eco`, `signoff/jujuy_sf_eco.toml`, `signoff/jujuy_sf_short_eco.toml` |

Both columns come from the release 2.3 run of `64a1fed`; the power after the tree from the candidate records
(`runs/eco_ready_2_3.rst`, `runs/short_outline_2_2.rst`). The clock figures read the final extraction with the
technology LEF's via resistance and nominal capacitance; at sign-off's slow capacitance scale (1.12)
`jujuy_sf`'s skew reads 0.561 ns and its leads 0.341 to 0.387 ns. The hand-off folder of each level (`make
handoff`) holds the GDS, LEF, netlist, SPEF at both corners, Liberty models and SDC of each mode, the
power-virus activity, the IR maps and the scan and BIST simulation logs; the integration notes
(`doc/integration.rst`) say how to use each view, what the 150 MHz grade and release 2.3's layout change for the
chip and how the derivative differs at the chip.

### Open points

One item stands in `signoff/pending` under a project key, with its figure and cause: the derivative's SRAM
leads (0.335 to 0.427 ns against 0.30 to 0.40 ns), read since this release on the final extraction with the
LEF's via resistance, on release 2.2's unchanged layout. Nothing else fails the release's sign-off, the
project's checks of `make signoff` or `make handoff`.

- Release 2.3, `jujuy_sf`'s margins: the lowest SRAM lead is 0.319 ns against 0.30 ns, and on one candidate a
  change of the routes alone (C7, a net renamed) moved lane 2's two leads down by 0.08 ns; hold is +0.068 ns against +0.050 ns;
  205 endpoints lie under +0.666 ns of setup (189 in release 2.0), at the SRAM reads. The leads are aimed at
  0.38 ns, where release 2.0 and the derivative's plan kept 0.36 and 0.37 ns (specification, section
  Release 2.3; design review, finding 34).
- Release 2.3, the ECO stage of `jujuy_sf` reads two corner copies of its extraction, with which the router's
  timer reads port paths and clock-gate enables up to 0.17 ns under sign-off's figure; the stage therefore also
  sizes paths that meet its margin, and its hold reading of those paths is not used to judge anything.
- The layout stages keep the platform's tenth of the via resistance in their estimates (placement, tree and
  global route), and read the kit's cell views (revision 0.1.4) where sign-off reads the platform's copies
  (0.1.3); the metal-only ECO stage's timing check reads the platform's copies since this release.
- Release 2.0's layout, which releases 2.0 to 2.2 hand over as `jujuy_sf`, reads 0.656 ns of skew against 0.6
  ns once its final extraction takes the LEF's via resistance (0.574 ns as released).
- The derivative's ECO trial ran again on this release's stage (stage, checks and sign-off's layout groups
  pass), but its patched bench and hand-off were not run again (`runs/eco_trial_2_3.rst`).
- The AHB slave's register gate (fabric clock) still takes its enable from `ahb_hsel`, `ahb_hready` and
  `ahb_htrans[1]` through logic (+7.5 ns of slack at 20 ns); every gate of the core clock takes registers alone.
- Sign-off's bench and power check run the virus workload at the bench's default period, since the locked limits
  name the workload `test=virus` and sign-off allows 12 bench runs. Its power on release 2.3's layout, 114.6 mW,
  agrees with the project's gate-level run at 6.667 ns (115.87 mW), which the power-ratio and IR checks use.
- The routed netlist is proved against the placed one from a reset of both domains with the registers free,
  since the register-by-register comparison left 62 clock-gate copies without a partner.
- Hit buffer half 0's capture registers lie up to 449 um from its data pins, pulled toward the refit; the summed
  slack of each half's read into the refit's products is +1.188 ns (half 0) and +1.480 ns (half 1) at
  sign-off, against the aim of +0.666 ns.
- ECO stage, what the trials did not exercise: no trial reaches an SRAM data or mask pin, so the rule that
  joins such a change at its hold cell ran only on hand-written edits of release 1.1; the reroute of a pin
  without access and the connection of a cluster's diode never ran. Timing repair by spare buffers
  (`ECO_REPAIR`) was not written.
- ECO stage, limits: the mapping minimizes area and does not steer toward the plentiful spare types; the
  assignment weighs timing only by placing a cell beside the driver of a tapped net under 1 ns of setup slack
  or with too little slack for the branch to the cell's place (0.0034 ns an um, release 2.0's figure), and by
  a spare buffer in front of a new net over 600 um long, and otherwise measures straight-line distance; a
  register moved to another clock gate, a new clock gate, a set flop and a falling-edge register are refused.
  The stage's router reports violations left (DRT-9910) in its clock spacing rounds that the final DRC check of
  every net does not find; the stage trusts the final check, and sign-off's `drc` and `routing` groups passed
  on the results that had such rounds. The SRAM data pin patch is refused by the mapping.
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
| `make signoff` | for each level every stage to GDS, the sign-off command and the project's own checks (`SIGNOFF_FLAGS=--release` for the release bars), then the abstracts (`make compare-lef`); `make signoff-level` for `LEVEL` alone |
| `make handoff` | each level's hand-off folder with its manifest, read back |
| `make metal-eco LEVEL=... ECO_BASE=<release build> ECO_PATCH=<patch> ECO_COMMIT=<release commit>` | the metal-only ECO stage: patched copy, synthesis, difference mapped onto spares, routed result in `build/eco_trial` (`metal-eco-checks` and `metal-eco-picture` after it; sign-off with `signoff/jujuy_sf_eco.toml` or `signoff/jujuy_sf_short_eco.toml`) |
| `make handoff LEVEL=... HANDOFF_FROM=<ECO result> HANDOFF=<folder>` | the hand-off views of a metal-only ECO result, read back |
| `make clock-power` | the sustained power after clock-tree synthesis, before routing |
| `make release-picture` | the final layout with the spare clusters marked |
| `make simulate TEST=name` | one run of the testbench in the four-state simulator |
| `make dft-checks` | reset, scan and memory BIST simulations on the netlist, with their fault runs |
| `make equivalence-final` | the proofs of the routed netlist |
| `make compare-lef` | `jujuy_sf`'s abstract against release 2.0's (built from `4827a42`) and the derivative's against `jujuy_sf`'s, each with its failure on a damaged copy |
| `make drc-full-deck` | the kit's whole DRC deck, extra rules included, on one core (about 70 minutes) |
| `.ci/run` | the CI checks |

The test command is `signoff run signoff/jujuy_sf.toml --only lock,design,bench,coverage,mutants`, which CI
runs on every change together with, for each level, the flow through placement, the early sign-off checks and
the floorplan and scan check with its failures on a damaged DEF and on the other level's outline, and the
equivalence of `jujuy_sf`'s placed netlist with the RTL (208 s on this machine at commit `4be8666`).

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
