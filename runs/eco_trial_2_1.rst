ECO trial on the short-outline derivative
=========================================

Release 2.0's full ECO trial (``tests/cases/eco_trial.patch``: the channel patch, which changes each lane's
``peak_count[0]`` and adds a fabric wait state, with the product stage's change of ``product_valid`` in the
spine) on the derivative's release layout, judged as on release 2.0: ``frozen``, ``equiv``, timing in every
mode at both corners against +0.333 and +0.050 ns, the checks, clock spacing, scan and BIST on the ECO
netlist, the patched bench, the hand-off of the result and its read-back. The sign-off configuration is
``signoff/jujuy_sf_short_eco.toml``: it includes the derivative's locked limits (outline, taps, 6.667 ns) and
freezes the derivative's final DEF. As on release 2.0 the trial is not a release and its results are not
handed over.

The released layout, ``build/short_rel``, is a copy of the derivative's final database built from commit
0362ff3, whose final DEF (sha256 dde46d5b...) the release commit rebuilds; the patched copy starts from
0362ff3::

   make metal-eco LEVEL=jujuy_sf_short ECO_BASE=build/short_rel ECO_PATCH=tests/cases/eco_trial.patch \
       ECO_BUILD=build/eco_short/full ECO_COMMIT=0362ff3
   make metal-eco-checks LEVEL=jujuy_sf_short ECO_BASE=build/short_rel ECO_PATCH=tests/cases/eco_trial.patch \
       ECO_BUILD=build/eco_short/full ECO_COMMIT=0362ff3
   signoff run signoff/jujuy_sf_short_eco.toml --only frozen,equiv,slack,electrical,clocks,routing,drc,lvs,antenna,parasitics,corners,placement \
       -j 7 -D base=build/short_rel -D eco=build/eco_short/full
   cd build/eco_short/full/project
   signoff run signoff/jujuy_sf_short_eco.toml --only placement,slack,bench,goals,power,ir -j 7 \
       -D base=<root>/build/short_rel -D eco=<root>/build/eco_short/full

Mapping and spares
------------------

The patch changes 8 of 6,399 registers' next state (``peak_count[0]`` and ``product_valid`` of each lane), 1
output of 295 (``ahb_hreadyout``), no reset, macro input or clock-gate enable (77 compared), and adds one
register, ``u_ahb.fabric_wait``. It maps to 28 gates and one flop (a21oi 4, inv_2 5, nand2 5, nor2 14) on 29
spares, with 9 pins rewired and 28 new nets, proved equal to the patched netlist before routing
(``eco_check: PASS: 16212 compare points``). Cells that tap a released net under 1 ns of setup slack stand
beside its driver: the spine's gates 3.8 to 69.9 um from the radius registers and product-stage drivers that
they tap, and lane 0's channel gates 50 to 65 um from theirs. Lane 2's change lands on ``lane2_channel``, which
the query placed at lane 2's maximum search registers (293 um from its channel centre); on release 2.0's
layout that cluster lay 161 um or more from them and the trial missed there.

Stage
-----

::

   ECO edit: 28 new nets, 29 spares, 76 nets with changed pins
   ECO cells: all 112937 as released
   ROUTES 41080 nets released, 41108 now: 28 new, 0 gone, 47 with changed pins
   ROUTES nets with changed wires: 248, of which 76 edited and 172 moved by the router
   CLOCK SPACING closest: u_core.u_votes.g_lane\[2\].u_lane.term_radius\[13\] to clock_trunk34035 on TopMetal1, 1.720 um against 1.640 um
   CLOCK SPACING PASS
   mode   corner setup before    after  hold before    after
   func   slow         +0.410   +0.410       +0.159   +0.159
   func   fast         +1.926   +1.925       +0.072   +0.072
   shift  slow         +5.061   +5.061       +0.159   +0.159
   shift  fast         +6.024   +6.024       +0.072   +0.072
   mbist  slow         +0.410   +0.410       +0.159   +0.159
   mbist  fast         +1.926   +1.925       +0.072   +0.072
   SRAM banks: the edit reaches no data or mask pin
   TIMING PASS: setup at least +0.333 ns and hold at least +0.050 ns after the ECO in every mode and corner

Checks on the result
--------------------

``make metal-eco-checks`` passed: clock spacing on every changed net, and its failure on a copy with one wire
planted 0.300 um from a clock net (rule 0.440 um) at that wire alone; the clock check in every mode at both
corners (skew 0.537 ns, insertion delay 1.994 ns, port registers +0.138 ns, SRAM leads 0.325 to 0.371 ns at
the slow corner); the scan shift through all 8 chains and the memory BIST of all 12 macros on the ECO
netlist::

   MBIST_NETLIST PASS on final: done in 5651 core cycles, fail 0, flags 000 as expected
   ECO CHECKS PASS

Sign-off's layout groups on the result, from the project's root::

   PASS  placement    3 of 3 items passed
   PASS  antenna      1 of 1 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   28 of 28 items passed
   PASS  corners      15 of 15 items passed
   PASS  slack        63 of 63 items passed
   PASS  frozen       3 of 3 items passed
   PASS  clocks       24 of 24 items passed
   PASS  routing      6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed
   figures: die_area_um2=3.0392e+06 ... setup_slack_ns=0.46384 hold_slack_ns=0.074851

The patched copy's bench, power, drop and goals, from inside the copy so that ``bench`` compiles the patched
RTL and bench, are in the section below.

Bench, power, drop and goals
----------------------------

From inside the patched copy, whose bench knows the trial's test and its wait state::

   PASS  placement    3 of 3 items passed
   PASS  bench        17 of 17 items passed
   PASS  power        4 of 4 items passed
   PASS  slack        63 of 63 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        7 of 7 items passed
   figures: bench_seed_cycles=453 bench_latency_cycles=525 die_area_um2=3.0392e+06 power_mw=108.72
      period_ns=6.667 setup_slack_ns=0.46384 hold_slack_ns=0.074851

The goals: 453 cycles a seed and 525 of worst latency (at most 470 and 560), 3.0392e+06 um2 of die (at most
3,040,000), 6.667 ns, 40,553 placed cells (at most 41,000), setup +0.464 ns (at least +0.333) and hold
+0.075 ns (at least +0.050). ``ir`` reads the derivative's taps from its locked limits and passes, where
release 2.0's ECO configuration, whose taps lie above this die's top, would fail it (design review, finding
27). The trial's setup and hold equal the release layout's: the worst paths are the hit buffer's reads, which
the patch does not touch.

Hand-off and read-back
----------------------

The hand-off of the result was built in a patched copy of the release commit ``f8a6068`` (the same derivative
layout, with the project's power check that reads the pending list), since its gate-level workload runs need the
patched bench::

   cd build/eco_short/project21
   make handoff LEVEL=jujuy_sf_short HANDOFF_FROM=<root>/build/eco_short/full HANDOFF=<root>/build/eco_short/handoff

It built all 50 files of the folder in 39 minutes, beside the release run, and its checks passed or stood open as
on the release layout::

   RESET_X PASS on final: no unknown control output in 465 samples over 2551 ns
   SCAN_SHIFT PASS on final: 8 chains, 6463 flops, 4 captures, none differ
   SCAN_FAULT PASS on final_fault: chain 3 found broken by the tracer and the simulation, all others pass
   MBIST_NETLIST PASS on final: done in 5651 core cycles, fail 0, flags 000 as expected
   MBIST_FAULT PASS on final_fault: memory 9 reported failing alone, done in 5651 core cycles, fail 1, flags 200 as expected
   POWER RATIO PASS: virus 109.939 mW / sustained 55.669 mW = 1.975, minimum 1.30
   CLOCK POWER OPEN: sustained clock network 11.418 mW, limit 10.40 mW (signoff/pending: jujuy_sf_short_clock_power)
   SUSTAINED POWER OPEN: sustained total 55.669 mW, limit 55.00 mW (signoff/pending: jujuy_sf_short_sustained_power)
   IR DROP PASS: at 1.25 x virus power VDD 17.65 mV, VSS 18.53 mV, limit 24.00 mV; at 1.00 x VDD 14.12 mV, VSS 14.83 mV, limit 19.20 mV
   EM PASS: worst ratio 0.821 (VDD Metal1 grid), limit scale 1.00

The abstract keeps the derivative's size (2104.8 by 1443.96 um) and its 691 pins. The read-back fails, as it
does on the release layout's own folder (run record ``release_2_1``), on one port and nothing else::

   LEF PINS 691, DEF PINS 691
   LEF PINS largest difference in centre or size: 0.0000 um (none)
   CAND func_slow: 192 of 192 bits pass one stage-1 and one stage-2 register, worst slack between them 1.973 ns; model arcs from cand_in: 0
   CAND func_fast: 192 of 192 bits pass one stage-1 and one stage-2 register, worst slack between them 0.621 ns; model arcs from cand_in: 0
   LIB func_slow test inputs setup or late 0.0217 (scan_in[3]), hold or early 0.0202 (scan_in[3]) ...
   FAULT LIB func_slow test inputs differs from flat timing in the router by 0.022 ns
   FAULT LIB shift_slow test inputs differs from flat timing in the router by 0.022 ns
   FAULT LIB mbist_slow test inputs differs from flat timing in the router by 0.022 ns
   READBACK FAIL: 3 faults

The slow Liberty model reads ``scan_in[3]``'s setup 0.022 ns and its hold 0.020 ns away from flat timing of
the netlist, against the read-back's tolerance of 0.02 ns (release 2.0: 0.014 ns). The port's net runs 880 um
from its pin at the south-east corner to a repeater at (1223.5, 26.5) um in front of chain 3's first flop, in
the seed table, and the model's arcs for that wire depart from the flat figure. The patch does not touch that port; the miss is
the release layout's, and it is listed open with the release (README, open points). Everything else of the
trial passes.
