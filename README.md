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

**Both levels have new layouts at commit `e55fd55`.** The hit port no longer stays shut when hits 33 to 63 of
a seed come after its refit has started, and the clock check now reads each corner on an extraction made as
sign-off makes it, with sign-off's capacitance scale (specification, section Hits after the 32nd and the clock
check at sign-off's corners; `runs/late_hits.rst`). The RTL change gives a new netlist, so both levels were
laid out again with their outlines, pins, taps and spare rules; their abstracts are unchanged.

- `jujuy_sf_short` is signed off in full. From a clean clone of `a5b594d` (the same layout, final DEF sha256
  8994470b...) at 8 threads, `make signoff SIGNOFF_FLAGS=--release` gave SIGNOFF PASS and MAKE SIGNOFF PASS
  for it, and its SRAM leads now lie in the band, so its pending row is gone. `make handoff` built its
  hand-off folder (50 files) and read it back with 0 faults.
- `jujuy_sf` is not signed off in full. From a clean clone of `e55fd55` (final DEF sha256 be444d0e...), `make
  signoff LEVEL=jujuy_sf SIGNOFF_FLAGS=--release` gave SIGNOFF PASS and MAKE SIGNOFF PASS with one row open:
  the sustained clock network draws 10.505 mW against 10.4 mW, which stands in `signoff/pending` with its
  cause and three further attempts. `make handoff LEVEL=jujuy_sf` built its hand-off folder (50 files) and
  read it back with 0 faults.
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
releases carry the hit port's hang, and their clock figures were read at nominal capacitance.

| target | specification | `jujuy_sf` | `jujuy_sf_short` | source |
|---|---|---|---|---|
| outline | `jujuy_sf`: 1.3:1 at 46%; derivative: its slot, die at most 3,040,000 um2 | die 2104.80 x 1632.96 um, core 1.30:1, 46.8% at the start | die 2104.80 x 1443.96 um (3,039,247 um2), core 1.48:1, 53.2% at the start | sign-off `goals`, `make check-floorplan` |
| core clock period, `func` and `mbist` | at most 6.667 ns | 6.667 ns | 6.667 ns | sign-off `goals`, `scripts/check_period.py` |
| setup WNS, slow corner, every mode | at least +0.333 ns | +0.477 ns | +0.492 ns | sign-off `slack`, `goals` |
| hold WNS, fast corner, every mode, clock-gating checks included | at least +0.050 ns | +0.088 ns | +0.086 ns | sign-off `slack`, `goals` |
| placed standard cells, spares counted apart | at most 41,000 with 608 spares | 40,685 (40,077 and 608) | 40,588 (39,980 and 608) | sign-off `goals`, `scripts/cell_breakdown.py` |
| sustained clock network power, typical | at most 10.4 mW | 10.505 mW, open | 9.885 mW | `make power-ratio` |
| sustained total power, typical | at most 55.0 mW | 54.914 mW | 54.240 mW | `make power-ratio` |
| power virus over sustained power | at least 1.3 | 2.141 (117.59 mW) | 2.159 (117.09 mW) | `make power-ratio` |
| seed period, 32-hit seeds | 470 cycles | 453 cycles | 453 cycles | bench `sustained`, `virus` |
| latency, last hit to segment | 560 cycles | 525 cycles | 525 cycles | bench |
| core clock skew, slow and fast | 0.6 ns | 0.533 and 0.223 ns | 0.587 and 0.247 ns | `make check-clocks` |
| core insertion delay, slow and fast | 3.0 ns | 2.359 and 0.976 ns | 1.977 and 0.826 ns | `make check-clocks` |
| port registers from the mean arrival, slow | 0.3 ns | 0.13 ns (0.12 ns in the own check) | 0.16 ns (0.14 ns in the own check) | sign-off `clocks`, `make check-clocks` |
| SRAM clock lead over the driving registers, slow | 0.3 to 0.4 ns | 0.338 to 0.391 ns | 0.307 to 0.379 ns | `make check-clocks` |
| static IR drop at 1.25 x the virus power | 24 mV (2%) per rail | 19.25 mV VDD, 20.26 mV VSS | 19.63 mV VDD, 20.56 mV VSS | `make ir-drop` |
| current density | the technology LEF's limits | 0.788 of the limit | 0.886 of the limit | `make em-check` |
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

One item stands in `signoff/pending` under a project key, with its figure and cause: `jujuy_sf`'s sustained
clock network power (10.505 mW against 10.4 mW). Nothing else fails either level's sign-off or the project's
checks of `make signoff` and `make handoff`.

- `jujuy_sf`'s clock power: on the new netlist the tree builder builds a tree of buffers alone for
  `jujuy_sf`, with release 2.3's settings too, where release 2.3's layout paired inverters (9.42 mW). The
  derivative's tree settings, a layout without the SRAM trunk buffer and a coarser slew aim each missed this or
  another bar (`runs/late_hits.rst`).
- The router's own extraction, which the flow's reports, the hand-off SPEF and the metal-only ECO stage use,
  reads 9% more capacitance than sign-off's on the clock nets and 4% on all nets; the clock check and the ECO
  stage of both levels read an extraction made as sign-off makes it.
- The ECO stage's skew guard holds the derivative's lane 0 negative bank at a lead of 0.307 ns, near the band's
  lower edge, so that skew stays at 0.587 ns against 0.6 ns.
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
  name the workload `test=virus` and sign-off allows 12 bench runs. Its power on `jujuy_sf`'s layout, 116.3 mW,
  agrees with the project's gate-level run at 6.667 ns (117.59 mW), which the power-ratio and IR checks use.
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
