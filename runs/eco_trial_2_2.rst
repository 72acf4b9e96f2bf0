ECO trial on the derivative's release 2.2 layout
================================================

Release 2.0's full ECO trial (``tests/cases/eco_trial.patch``: the channel patch, which changes each lane's
``peak_count[0]`` and adds a fabric wait state, with the product stage's change of ``product_valid`` in the
spine) on the derivative's release 2.2 layout, judged as in release 2.1: ``frozen``, ``equiv``, timing in every
mode at both corners against +0.333 and +0.050 ns, the checks, clock spacing, scan and BIST on the ECO netlist,
the patched bench, the hand-off of the result and its read-back. The sign-off configuration is
``signoff/jujuy_sf_short_eco.toml``, which includes the derivative's locked limits and freezes the released
DEF. The trial is not a release and its results are not handed over.

The released layout, ``build/short_rel22``, is a copy of the derivative's final database built on main from
commit c2e65f8; its final DEF (sha256 87b57a54...) is the one that the release commit 2f6f15e rebuilt from a
clean clone. The patched copy starts from c2e65f8, and the ECO stage's scripts are those of 177e5ec::

   make metal-eco LEVEL=jujuy_sf_short ECO_BASE=build/short_rel22 ECO_PATCH=tests/cases/eco_trial.patch \
       ECO_BUILD=build/eco_short22/full ECO_COMMIT=c2e65f8
   make metal-eco-checks LEVEL=jujuy_sf_short ECO_BASE=build/short_rel22 ECO_PATCH=tests/cases/eco_trial.patch \
       ECO_BUILD=build/eco_short22/full ECO_COMMIT=c2e65f8
   signoff run signoff/jujuy_sf_short_eco.toml --only frozen,equiv,slack,electrical,clocks,routing,drc,lvs,antenna,parasitics,corners,placement \
       -j 6 -D base=build/short_rel22 -D eco=build/eco_short22/full --out build/signoff/eco_short22
   cd build/eco_short22/full/project
   signoff run signoff/jujuy_sf_short_eco.toml --only placement,slack,bench,goals,power,ir -j 7 \
       -D base=<root>/build/short_rel22 -D eco=<root>/build/eco_short22/full

Attempts
--------

The new layout kept release 2.1's placement and spare places but not its repairs, so the released nets that
the patch taps carry other slacks and some other drivers. Three runs of the assignment failed before the
fourth passed; each failure led to a change of ``scripts/eco_assign.py`` that leaves a passing assignment of
the earlier trials as it was.

1. The assignment stopped: lane 1's spine ``nor2`` (from ``in_r[8]`` and the spine's ``nand2`` to
   ``product_valid``) stood at the mean of its pins, (652, 297) um, between lane 1's channel and spine
   clusters, with no free ``nor2`` within the 200 um reach. On release 2.1's layout the tapped net was under 1
   ns of slack, so the cell stood beside its driver; here it has +1.139 ns. Fix: a cell whose mean place no
   free spare of its kind reaches moves to the nearest of its own pins' places that one reaches.
2. The stage routed but missed setup: +0.181 ns at the slow corner, from lane 2's ``in_r[6]`` through a
   ``nand2_1`` whose net the patch taps (``_19962_``, +1.078 ns) to ``product_radius_high[19]``. Lane 2's spine
   gates had stood at the mean of their pins, on the spares of ``lane3_neg`` 497 um from that driver, and the
   ``nand2_1`` took 0.835 ns to drive the branch. The assignment's rule placed a cell beside its driver only for a
   net under 1 ns of slack, the cost of a 200 um branch on release 2.0's layout. Fix: a tapped net whose slack
   would not carry the branch to its cell's place, at that same cost of 0.0034 ns an um, is tapped beside its
   driver too, and the cells are placed again. The stage then passed at +0.456 and +0.069 ns.
3. Sign-off's ``electrical`` group failed on one pin: lane 2's ``product_valid`` D at 2.512 ns of slew at the
   slow corner, against 2.507 ns. The spine's ``nor2_1``, now beside the radius registers, drove 908 um of new
   wire north to the product stage. Fix: a new net whose far load lies over 600 um from its 1x or 2x spare
   gets the free spare ``buf_4`` beside its driver.
4. The passing run below: 28 gates and a flop of the patch on 29 spares, and three spare buffers for the
   spines' new ``product_valid`` nets of lanes 1, 2 and 3 (697, 908 and 789 um).

Mapping and spares
------------------

The patch changes 8 of 6,399 registers' next state, 1 output of 295 (``ahb_hreadyout``), no reset, macro
input or clock-gate enable, and adds one register. It maps to 28 gates and one flop (a21oi 4, inv_2 5, nand2 5,
nor2 14), placed on 29 spares with 3 buffers, 31 new nets and 9 rewired pins, proved equal to the patched
netlist before routing::

   eco_assign: _19962_ (+1.078 ns) is tapped beside its driver: a branch to the cell's place would cost more than its slack
   eco_assign: u_core.u_votes.g_lane\[2\].u_lane.in_r\[8\] (+1.282 ns) is tapped beside its driver: a branch to the cell's place would cost more than its slack
   eco_assign: m:_37_ (nor2) moves from (652, 297) um, which no free spare of its kind reaches, to its pin at (565, 83) um
   eco_assign: spare_lane1_spine_buf_0 drives eco_net_19 of spare_lane1_spine_nor2_1, whose far load lies 697 um away
   eco_assign: spare_lane2_spine_buf_0 drives eco_net_14 of spare_lane2_spine_nor2_1, whose far load lies 908 um away
   eco_assign: spare_lane3_spine_buf_0 drives eco_net_9 of spare_lane3_spine_nor2_0, whose far load lies 789 um away
   Spares used by cluster (reach 200 um, farthest 84.8 um):
     ahb flop 1, inv 1, nand2 1, nor2 2; lane0..3_channel a21oi 1, inv 1, nor2 2 each;
     lane0_spine nand2 1, nor2 1; lane1..3_spine buf 1, nand2 1, nor2 1 each
   eco_check: PASS: 16212 compare points of the edited netlist proved equal to the patched netlist (32 spares, 9 rewired pins, 1 flops standing for new registers, 0 released registers with no partner)

Stage
-----

::

   ECO edit: 31 new nets, 32 spares, 79 nets with changed pins
   ECO cells: all 113184 as released
   ROUTES 41402 nets released, 41433 now: 31 new, 0 gone, 47 with changed pins
   ROUTES nets with changed wires: 257, of which 79 edited and 178 moved by the router
   CLOCK SPACING closest: u_core.u_votes.g_lane\[3\].u_lane.term_radius\[5\] to clknet_leaf_8_clock_trunk34035 on TopMetal1, 1.720 um against 1.640 um
   CLOCK SPACING PASS
   mode   corner setup before    after  hold before    after
   func   slow         +0.456   +0.456       +0.168   +0.168
   func   fast         +1.925   +1.924       +0.070   +0.069
   shift  slow         +5.169   +5.169       +0.168   +0.168
   shift  fast         +6.067   +6.067       +0.070   +0.069
   mbist  slow         +0.456   +0.456       +0.168   +0.168
   mbist  fast         +1.925   +1.924       +0.070   +0.069
   SRAM banks: the edit reaches no data or mask pin
   TIMING PASS: setup at least +0.333 ns and hold at least +0.050 ns after the ECO in every mode and corner

Checks on the result
--------------------

``make metal-eco-checks`` passed: clock spacing on every changed net, and its failure on a copy with one wire
planted 0.300 um from a clock net (rule 0.560 um) at that wire alone; the clock check in every mode at both
corners (skew 0.561 ns, insertion delay 1.873 ns, port registers -0.135 ns, SRAM leads 0.339 to 0.388 ns at
the slow corner); the scan shift through all 8 chains and the memory BIST of all 12 macros on the ECO
netlist::

   SCAN_SHIFT PASS on final: 8 chains, 6463 flops, 4 captures, none differ
   MBIST_NETLIST PASS on final: done in 5651 core cycles, fail 0, flags 000 as expected
   ECO CHECKS PASS

Sign-off's layout groups on the result, from the project's root::

   PASS  placement    3 of 3 items passed
   PASS  antenna      1 of 1 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  corners      15 of 15 items passed
   PASS  electrical   28 of 28 items passed
   PASS  slack        63 of 63 items passed
   PASS  frozen       3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  clocks       24 of 24 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed
   figures: die_area_um2=3.0392e+06 core_area_um2=2.8571e+06 cell_area_um2=7.4751e+05 wire_length_um=3.1331e+06
      period_ns=6.667 setup_slack_ns=0.49713 hold_slack_ns=0.064291

From inside the patched copy, whose bench knows the trial's test and its wait state::

   PASS  placement    3 of 3 items passed
   PASS  bench        17 of 17 items passed
   PASS  power        4 of 4 items passed
   PASS  slack        63 of 63 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        7 of 7 items passed
   figures: bench_seed_cycles=453 bench_latency_cycles=525 die_area_um2=3.0392e+06 power_mw=106.19
      period_ns=6.667 setup_slack_ns=0.49713 hold_slack_ns=0.064291

The goals: 453 cycles a seed and 525 of worst latency (at most 470 and 560), 3.0392e+06 um2 of die, 6.667 ns,
40,877 placed cells with the spares (at most 41,000), setup +0.497 ns and hold +0.064 ns. ``ir`` reads the
derivative's taps from its locked limits and passes.

The third attempt's result had failed ``electrical`` alone, on lane 2's ``product_valid`` (2.512 ns of slew
against 2.507 ns, every mode at the slow corner); the other eleven groups passed there too.

The same trial on release 2.0's layout
--------------------------------------

With the assignment's new rules, the full trial ran once more on release 2.0's release layout (``make
metal-eco ECO_BASE=build/Y3 ... ECO_COMMIT=4827a42``). It missed as before: -0.248 ns of setup at the slow
corner in ``func`` and ``mbist`` (the same figure as release 2.0's third attempt), hold +0.058 ns. No tapped net
there needed the longer-branch rule, and one new net got a spare buffer (``spare_intake_rt0_buf_0``, 824 um).
The miss is the distance from lane 2's maximum search to every cluster, which no assignment rule changes, so
``eco_trial_2_0_setup_slack`` stays in ``signoff/pending``.

Hand-off and read-back
----------------------

The hand-off of the result was built in a patched copy of the release commit ``2f6f15e`` (the same derivative
layout), since its gate-level workload runs need the patched bench::

   cd build/eco_short22/project22
   make handoff LEVEL=jujuy_sf_short HANDOFF_FROM=<root>/build/eco_short22/full HANDOFF=<root>/build/eco_short22/handoff

It built all 50 files of the folder in 33 minutes, beside the release run, and every check passed::

   RESET_X PASS on final: no unknown control output in 465 samples over 2551 ns
   SCAN_SHIFT PASS on final: 8 chains, 6463 flops, 4 captures, none differ
   SCAN_FAULT PASS on final_fault: chain 3 found broken by the tracer and the simulation, all others pass
   MBIST_NETLIST PASS on final: done in 5651 core cycles, fail 0, flags 000 as expected
   MBIST_FAULT PASS on final_fault: memory 9 reported failing alone, done in 5651 core cycles, fail 1, flags 200 as expected
   POWER RATIO PASS: virus 107.430 mW / sustained 53.812 mW = 1.996, minimum 1.30
   CLOCK POWER PASS: sustained clock network 9.529 mW, limit 10.40 mW
   SUSTAINED POWER PASS: sustained total 53.812 mW, limit 55.00 mW
   IR DROP PASS: at 1.25 x virus power VDD 17.30 mV, VSS 18.18 mV, limit 24.00 mV; at 1.00 x VDD 13.84 mV, VSS 14.55 mV, limit 19.20 mV
   EM PASS: worst ratio 0.796 (VDD Metal1 grid), limit scale 1.00
   LEF PINS 691, DEF PINS 691
   READBACK PASS: 0 faults
   HANDOFF PASS: jujuy_sf_short

The scan inputs read within 0.0011 ns of flat timing, as on the release layout. The patched design's virus run
draws 107.43 mW against the release's 116.28 mW (release 2.1's trial: 109.94 against 118.81 mW), and the ratio
passes.
