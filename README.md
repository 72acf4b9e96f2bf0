# Jujuy-SF

Jujuy-SF is the segment finder of one drift-tube chamber station in a Level-1 muon trigger. It takes a seed
(position and slope) followed by up to 63 hits, votes every hit into a compact Hough space of 24 slope bins by
256 intercept bins around the seed, takes the highest bin, corrects its line by a least-squares fit of the
drift-radius residuals, and sends one 64-bit segment per seed. A 192-bit candidate bus crosses the block on two
pipeline stages. The block is one flat level, `jujuy_sf`, in IHP SG13G2: a 133 MHz core clock, a 50 MHz
AHB-Lite clock, four vote lanes and twelve SRAM macros, with full scan and memory BIST.

![routed layout](runs/layout_small.png)

## Status

**Release 1.0, at commit `01b2976`.** The frozen RTL (commit `ef3e9f3`) is laid out by the scripts of that
commit. The release run (`runs/release_1_0.rst`) built everything from a clean checkout with an empty `build/`
at 8 threads: `make signoff SIGNOFF_FLAGS=--release` printed SIGNOFF PASS (30 checks, with the release bars)
and MAKE SIGNOFF PASS, and `make handoff` built the hand-off folder. Every figure below comes from that run
unless its source names another record.

| target | specification | measured | source |
|---|---|---|---|
| core clock, setup at slow corner | 7.518 ns (133 MHz) | WNS +0.822 ns in every mode | sign-off `slack` |
| hold, slow and fast corners | 0 ns | WNS +0.069 ns (fast) | sign-off `slack` |
| uncertainty, derates, port budgets | as specified | held | sign-off `sdc` |
| seed period, 32-hit seeds | 470 cycles | 453 cycles | bench `sustained`, `virus` |
| latency, last hit to segment | 560 cycles | 525 cycles | bench, every run without stalls |
| core clock skew over all sinks | 0.6 ns | 0.507 ns slow, 0.225 ns fast | `make check-clocks` |
| core insertion delay | 3.0 ns | 1.596 ns slow | `make check-clocks` |
| port registers from the mean arrival | 0.3 ns | 0.18 ns | sign-off `clocks` |
| static IR drop at 1.25 x the virus power | 24 mV (2%) per rail | 17.77 mV VDD, 18.62 mV VSS | `make ir-drop` |
| static IR drop at the virus power | 19.2 mV (1.6%) | 14.9 mV (1.24%) | sign-off `ir` |
| current density, straps, rails and vias | the technology LEF's limits | 0.773 of the limit at worst (Metal1 rail) | `make em-check` |
| power virus over sustained power | at least 1.3 | 1.978 (111.05 and 56.13 mW, typical) | `make power-ratio` |
| utilization at the floorplan | 46% | 46.0% (53.2% routed) | floorplan log, sign-off `placement` |
| die area | at most 3,440,000 um2 | 3,437,054 um2 | sign-off `goals` |
| placed cells | about 32,000 (corrected to about 42,000 from the layout's counts) | 42,036 | sign-off `placement`, `runs/cell_count.rst` |
| DRC, LVS, antennas | clean | clean | sign-off `drc`, `lvs`, `antenna`; extra rules in `runs/drc_full_deck.rst` |
| equivalence, routed netlist | proved | proved through the placed netlist, refit products register by register | `make equivalence-final`, `runs/equivalence.rst` |
| scan chains and memory BIST, final netlist | every chain, all 12 macros | 8 chains and 12 macros pass; a broken chain and a stuck bit are found | `make dft-checks`, `runs/test_records.rst` |
| coverage | 90% of lines and branches | 100% and 100%, 4 reasoned exclusions | sign-off `coverage` |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30 (93%), 14 of 20 (70%) | sign-off `mutants`, `runs/mutants.rst` |

The hand-off folder (`build/jujuy_sf/handoff/`, listed in its `MANIFEST`) holds the GDS, LEF, netlist, SPEF
at both corners, Liberty models and SDC of each mode, the power-virus activity, the IR maps and the scan and
BIST simulation logs. The integration notes (`doc/integration.rst`) say how to use each view, and
`runs/handoff_readback.rst` reads every view back against the final database.

### Open points

None of these fails a check, so there is no `signoff/pending` list.

- Mutants (`runs/mutants.rst`): the first draw's control figure is exactly on its bar (14 of 20), with six
  survivors that are equivalent, each with its argument. Seeds 2 and 3 catch 28 and 26 of 30 and 18 of 20.
  Seed 1 cannot be judged: the sign-off's mutant harness gives the core reset synchronizer a reset that the
  simulator never updates, so the unmutated design fails the reset run. An indicative run outside sign-off
  caught 23 of 30 and 14 of 20. Three survivors of seed 3 change figures that the interface leaves open (BIST
  length, vote-read grid).
- Equivalence: the routed netlist is proved against the placed one and the placed one against the RTL; the
  direct proof of the routed netlist against the RTL ran out of time three times (`runs/equivalence.rst`).
  Sign-off's own rtl check still rests the refit's 59 product points on random cycles; they are proved apart.
- DRC: the kit's extra rules passed once on this layout (862 rules, no marker) and are left out of the
  everyday run, as at a release of this size. Density rules are not run, since the block carries no fill.
- The SRAM clock pins lead the register mean by 0.11 to 0.31 ns instead of the planned 0.3 to 0.4 ns.
- OpenSTA understates the sustained bank power by about 28%; the corrected power ratio is about 1.76.
- The flow times with the kit's standard-cell library (revision 0.1.4), sign-off with the flow platform's copy
  (0.1.3); the kit's is 0.22 ns slower on the worst path (`runs/margins.rst`). The hand-off models and SPEF
  follow the flow and are more pessimistic than sign-off (+0.497 ns setup, +0.046 ns hold on the hand-off SPEF).
- Current density is judged on straps, rails and vias at the virus power without temperature derating; cell pin
  metal and the SRAMs' insides are not judged (`runs/power_integrity.rst`).
- `scan_en` was held by case analysis in every mode (at 1 in shift, at 0 in func and mbist), so its buffer tree
  was never timed.

## Using the repository

The project needs the installed `signoff` command (the sign-off), the tools named in `tools/README.rst`,
OpenROAD, KLayout, Verilator, zstd, Python 3 and the IHP SG13G2 kit under `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make` | synthesis and the layout stages through detailed placement |
| `make finish gds picture` | clock tree, routing, final database, GDS and picture |
| `make signoff` | every stage to GDS, the sign-off command and the project's own checks (`SIGNOFF_FLAGS=--release` for the release bars) |
| `make handoff` | the hand-off folder with its manifest |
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
