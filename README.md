# Jujuy-SF

Jujuy-SF is the segment finder of one drift-tube chamber station in a Level-1 muon trigger. It takes a seed
(position and slope) followed by up to 63 hits, votes every hit into a compact Hough space of 24 slope bins by
256 intercept bins around the seed, takes the highest bin, corrects its line by a least-squares fit of the
drift-radius residuals, and sends one 64-bit segment per seed. A 192-bit candidate bus crosses the block on two
pipeline stages. The block is one flat top module, `jujuy_sf`, in IHP SG13G2: a 150 MHz core clock (release 2.0;
133 MHz up to release 1.2), a 50 MHz AHB-Lite clock, four vote lanes and twelve SRAM macros, with full scan and
memory BIST. It is laid out as two levels: `jujuy_sf`, the block in the statement of work's outline, in release
2.0's slot, and `jujuy_sf_short`, the short-outline derivative of release 2.1 for a slot 189.00 um lower.

![routed layout of jujuy_sf](runs/layout_small.png) ![routed layout of jujuy_sf_short](runs/layout_small_short.png)

## Status

**Both levels have new layouts at commit `05bfe44`.** A fabric reset alone no longer clears the fabric's copies of
the core's BIST status: `STATUS` shows them from the first transfer after `hresetn` (specification, section
Status copies across a fabric reset; `runs/fabric_reset.rst`). The RTL change gives a new netlist, so both
levels were laid out again with their outlines, pins, taps and spare rules; their abstracts are unchanged.

- `jujuy_sf` is not signed off in full. From a clean clone of `05bfe44` (final DEF sha256 f18dbfa3...) at 8
  threads, `make signoff SIGNOFF_FLAGS=--release` gave SIGNOFF PASS with the release bars and MAKE SIGNOFF
  PASS with one row open: the project's clock check reads lane 0's negative bank at an SRAM lead of
  0.295 ns against the band's 0.30 ns edge (pending row `jujuy_sf_sram_lead`).
- `jujuy_sf_short` is not signed off. The same run (final DEF sha256 ef3afbbf...) gave SIGNOFF FAIL on one
  goal, setup +0.230 ns against +0.333 ns on `hit_valid`'s paths into the intake (pending row
  `jujuy_sf_short:goals:setup_slack_ns`), and so MAKE SIGNOFF FAIL; every other sign-off check and every
  project check passed.
- `make handoff` from a clean clone of `140a7b4` (the same DEFs) built both hand-off folders (50 files each)
  and read them back with 0 faults.
- Both abstracts compare with 0 differences (`jujuy_sf`'s against release 2.0's built from `4827a42`, the
  derivative's against `jujuy_sf`'s), and each comparison fails on its damaged copy.
- Release 2.0's ECO trial and its channel patch were not run on these layouts. They run at commit `64a1fed`,
  where they passed on release 2.3's layout of `jujuy_sf` and on release 2.2's derivative
  (`runs/eco_trial_2_3.rst`).

**Release 2.3 stands at `64a1fed`**, **release 2.2 at `2f6f15e`**, **release 2.1 at `f8a6068`**, **release 2.0
at `4827a42`** (RTL frozen at `62d704d`; its layout is the `jujuy_sf` level of releases 2.1 and 2.2), **release
1.2 at `a6ce503`**, **release 1.1 at `8c3a4fb`** and **release 1.0 at `01b2976`**. Each is rebuilt from its
commit (`runs/release_2_3.rst`, `runs/release_2_2.rst`, `runs/release_2_1.rst`, `runs/release_2_0.rst`,
`runs/release_1_2.rst`, `runs/release_1_1.rst`, `runs/release_1_0.rst`, where their figures stand). Those
releases carry the hit port's hang and the `STATUS` fault after a fabric reset, and their clock figures were
read at nominal capacitance. The layouts of the hit-port change (`e55fd55`, `runs/late_hits.rst`) carry the
`STATUS` fault.

| target | specification | `jujuy_sf` | `jujuy_sf_short` | source |
|---|---|---|---|---|
| outline | `jujuy_sf`: 1.3:1 at 46%; derivative: its slot, die at most 3,040,000 um2 | die 2104.80 x 1632.96 um, core 1.30:1, 46.8% at the start | die 2104.80 x 1443.96 um (3,039,247 um2), core 1.48:1, 53.2% at the start | sign-off `goals`, `make check-floorplan` |
| core clock period, `func` and `mbist` | at most 6.667 ns | 6.667 ns | 6.667 ns | sign-off `goals`, `scripts/check_period.py` |
| setup WNS, slow corner, every mode | at least +0.333 ns | +0.498 ns | +0.230 ns, open | sign-off `slack`, `goals` |
| hold WNS, fast corner, every mode, clock-gating checks included | at least +0.050 ns | +0.086 ns | +0.086 ns | sign-off `slack`, `goals` |
| placed standard cells, spares counted apart | at most 41,000 with 608 spares | 40,150 (39,542 and 608) | 40,476 (39,868 and 608) | sign-off `goals`, `scripts/cell_breakdown.py` |
| sustained clock network power, typical | at most 10.4 mW | 8.885 mW | 9.315 mW | `make power-ratio` |
| sustained total power, typical | at most 55.0 mW | 53.044 mW | 53.540 mW | `make power-ratio` |
| power virus over sustained power | at least 1.3 | 2.174 (115.33 mW) | 2.160 (115.66 mW) | `make power-ratio` |
| seed period, 32-hit seeds | 470 cycles | 453 cycles | 453 cycles | bench `sustained`, `virus` |
| latency, last hit to segment | 560 cycles | 525 cycles | 525 cycles | bench |
| core clock skew, slow and fast | 0.6 ns | 0.593 and 0.235 ns | 0.474 and 0.234 ns | `make check-clocks` |
| core insertion delay, slow and fast | 3.0 ns | 1.971 and 0.809 ns | 1.827 and 0.808 ns | `make check-clocks` |
| port registers from the mean arrival, slow | 0.3 ns | 0.20 ns (the same in the own check) | 0.07 ns (the same in the own check) | sign-off `clocks`, `make check-clocks` |
| SRAM clock lead over the driving registers, slow | 0.3 to 0.4 ns | 0.295 to 0.382 ns, open | 0.317 to 0.370 ns | `make check-clocks` |
| static IR drop at 1.25 x the virus power | 24 mV (2%) per rail | 18.58 mV VDD, 19.24 mV VSS | 18.24 mV VDD, 19.01 mV VSS | `make ir-drop` |
| current density | the technology LEF's limits | 0.798 of the limit | 0.893 of the limit | `make em-check` |
| supply taps | the locked coordinates | five a rail on TopMetal1, release 2.0's | five a rail on TopMetal1 at the derivative's locked coordinates | sign-off `ir`, `make check-floorplan` |
| DRC, LVS, antennas | clean | clean | clean | sign-off `drc`, `lvs`, `antenna` |
| equivalence, routed netlist | proved | proved through the placed netlist, the refit's products directly | the same | sign-off `equiv`, `make equivalence-final` |
| scan chains and memory BIST, final netlist | every chain, all 12 macros | pass, 8 chains of 6,463 flops, BIST in 5,651 cycles, with fault runs | the same | `make dft-checks` |
| coverage; mutants | 90% of lines and branches; 85% of 30, 70% of 20 | 100% and 100%; 28 of 30, 14 of 20 | the same RTL and benches, passing | sign-off `coverage`, `mutants` |
| abstract | `jujuy_sf`: release 2.0's unchanged; derivative: another SIZE, same pins and sides, north and south x | release 2.0's: SIZE 2104.8 BY 1632.96, 691 pins, 0 differences | SIZE 2104.8 BY 1443.96, 691 pins, 0 differences | `make compare-lef` |
| hand-off views read back | LEF, constraints and models agree with the layout | pass, 0 faults | pass, 0 faults | `scripts/handoff_readback.py` |
| ECO trial (release 2.0's full trial) | `frozen`, `equiv`, timing in every mode, checks, bench, hand-off | not run on this layout (passed on release 2.3's) | not run on this layout (passed on release 2.2's) | `make metal-eco` |

The figures come from the release runs named above and, for the clock check, from `make check-clocks` in
them: every corner and mode, on the final DEF extracted as sign-off extracts it, with sign-off's capacitance
scale at each corner. The hand-off folder of each level (`make handoff`) holds the GDS, LEF, netlist, SPEF at
both corners, Liberty models and SDC of each mode, the power-virus activity, the IR maps and the scan and BIST
simulation logs; the integration notes (`doc/integration.rst`) say how to use each view and what the new
layouts change for the chip.

### Open points

Two items stand in `signoff/pending`, each with its figure and cause:

- `jujuy_sf_short:goals:setup_slack_ns`: the derivative's setup reads +0.230 ns against +0.333 ns. Every path
  under the bar runs from `hit_valid` (3.0 ns of input delay) through its port buffer and ten levels of
  single-strength gates into the intake's table registers; the ECO stage's sizing, which times these port
  paths on corner copies of its extraction, left them. The same settings met the bar (+0.396 ns) on the
  netlist of the second mend (`runs/fabric_reset.rst`). So the derivative is not signed off.
- `jujuy_sf_sram_lead`: `jujuy_sf`'s lane 0 negative bank has an SRAM clock lead of 0.295 ns against the
  0.30 ns edge of the band. The latest registers stay 0.715 ns after the earliest SRAM pins after the ECO
  stage sized five late leaves, so the skew guard holds ten SRAM ports at the band's lower edge, and this
  port's driver, a clock-gate copy without a pad, gives the trim nothing to resize. Sign-off's own checks
  pass on `jujuy_sf`; the project's clock check does not, so it is not signed off in full either.

Nothing else fails either level's sign-off or the project's checks of `make signoff` and `make handoff`.

- The tree builder's choice between inverter pairs and strong buffers, and with it hold buffers, cells and
  clock power, changed with each of the three netlists of this change at the same settings; `jujuy_sf`'s
  0.28 ns bound paired inverters on the second netlist and built 2x buffers on the final one.
- The router's own extraction, which the flow's reports, the hand-off SPEF and the metal-only ECO stage use,
  reads 9% more capacitance than sign-off's on the clock nets and 4% on all nets; the clock check and the ECO
  stage of both levels read an extraction made as sign-off makes it.
- Release 2.0's layout, which releases 2.0 to 2.2 hand over as `jujuy_sf`, read 0.656 ns of skew against 0.6 ns
  once its final extraction took the LEF's via resistance, at nominal capacitance (0.574 ns as released).
- The ECO stage reads two corner copies of its extraction, with which the router's timer reads port paths and
  clock-gate enables up to 0.17 ns under sign-off's figure; the stage therefore also sizes paths that meet its
  margin, and its hold reading of those paths is not used to judge anything.
- The layout stages keep the platform's tenth of the via resistance in their estimates (placement, tree and
  global route), and read the kit's cell views (revision 0.1.4) where sign-off reads the platform's copies
  (0.1.3); the metal-only ECO stage's timing check reads the platform's copies.
- The kit's whole DRC deck (`make drc-full-deck`) was not run on these layouts; it found 0 markers on release
  2.3's (`runs/drc_full_deck.rst`).
- The AHB slave's register gate (fabric clock) still takes its enable from `ahb_hsel`, `ahb_hready` and
  `ahb_htrans[1]` through logic (+7.5 ns of slack at 20 ns); every gate of the core clock takes registers alone.
- Sign-off's bench and power check run the virus workload at the bench's default period, since the locked limits
  name the workload `test=virus` and sign-off allows 12 bench runs. Its power on `jujuy_sf`'s layout, 114.04 mW,
  agrees with the project's gate-level run at 6.667 ns (115.33 mW), which the power-ratio and IR checks use.
- The routed netlist is proved against the placed one from a reset of both domains with the registers free,
  since the register-by-register comparison left 62 clock-gate copies without a partner.
- Both levels hold hit buffer half 0's read and capture registers under its data pins. The summed slack of
  each half's read into the refit's products (aim +0.666 ns) was not measured on these layouts.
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
equivalence of `jujuy_sf`'s placed netlist with the RTL (334 s on this machine at commit `8e40d34`).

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
