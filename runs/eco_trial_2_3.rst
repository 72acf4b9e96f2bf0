ECO trial on release 2.3's layout of jujuy_sf
=============================================

Release 2.0's full ECO trial (``tests/cases/eco_trial.patch``: each lane's ``peak_count[0]``, a fabric wait
state, and the product stage's change of ``product_valid`` in the spine) and its channel patch
(``tests/cases/eco_trial_channel.patch``, without the spine change) on level ``jujuy_sf``'s release 2.3
layout, judged as in release 2.2: ``frozen``, ``equiv``, timing in every mode at both corners against +0.333
and +0.050 ns, the checks, clock spacing, scan and BIST on the ECO netlist, the patched bench, the hand-off of
the result and its read-back. The sign-off configuration is ``signoff/jujuy_sf_eco.toml``, which includes
``jujuy_sf``'s locked limits and freezes the released DEF. The trial is not a release and its results are not
handed over.

The released layout, ``build/rel23_sf``, is a copy of ``jujuy_sf``'s final database built from a clean clone of
commit 64a1fed; its final DEF (sha256 ``add811ff...``) is the one that the release run rebuilt. The patched
copy starts from 64a1fed, as do the stage's scripts::

   make metal-eco LEVEL=jujuy_sf ECO_BASE=build/rel23_sf ECO_PATCH=tests/cases/eco_trial.patch \
       ECO_BUILD=build/eco23/full ECO_COMMIT=64a1fed
   make metal-eco-checks LEVEL=jujuy_sf ECO_BASE=build/rel23_sf ECO_PATCH=tests/cases/eco_trial.patch \
       ECO_BUILD=build/eco23/full ECO_COMMIT=64a1fed
   signoff run signoff/jujuy_sf_eco.toml --only frozen,equiv,slack,electrical,clocks,routing,drc,lvs,antenna,parasitics,corners,placement \
       -j 6 -D base=build/rel23_sf -D eco=build/eco23/full --out build/signoff/eco23_full
   cd build/eco23/full/project
   signoff run signoff/jujuy_sf_eco.toml --only placement,slack,bench,goals,power,ir -j 6 \
       -D base=<root>/build/rel23_sf -D eco=<root>/build/eco23/full

and the same for the channel patch in ``build/eco23/channel``. The spare assignment keeps release 2.2's rules;
no rule changed.

The full trial
--------------

The patch maps to 29 new nets on 30 spares (87 pins) and 9 rewired pins; the farthest spare lies 138.3 um from
its place::

   Spares used by cluster (reach 200 um, farthest 138.3 um):
     ahb              flop 1, inv 1, nand2 1, nor2 2
     lane0_neg        a21oi 1, inv 1, nor2 2
     lane0_spine      buf 1, nand2 1, nor2 1
     lane1_channel    a21oi 1, inv 1, nor2 2
     lane1_spine      nand2 1, nor2 1
     lane2_channel    a21oi 1, inv 1, nor2 2
     lane2_spine      nand2 1, nor2 1
     lane3_channel    a21oi 1, inv 1, nor2 2
     lane3_spine      nand2 1, nor2 1
   Taps of released nets under 1 ns of setup slack, or with too little for a longer branch, each cell beside the driver:
     spare_lane0_spine_nand2_1      49.5 um from the drivers of _22130_ +0.801 ns
     spare_lane0_spine_nor2_0        8.1 um from the drivers of u_core.u_votes.g_lane\[0\].u_lane.in_r\[8\] +0.888 ns
     spare_lane2_spine_nand2_1      53.1 um from the drivers of _19962_ +0.674 ns
     spare_lane3_spine_nand2_1      59.1 um from the drivers of _19034_ +0.625 ns

Every lane's channel change now takes its lane's channel cluster (lane 0 its negative bank's, 121 um from the
peak registers), and every spine change its lane's spine cluster. The stage routed it with one round of the clock
spacing check (three nets routed again around seven clock wires), left no DRC violation and changed no cell::

   ECO edit: 29 new nets, 30 spares, 78 nets with changed pins
   ECO clock spacing round 1: 3 nets routed again around 7 clock wires
   CLOCK SPACING PASS
   ECO DRC: 0 violations
   ECO cells: all 140023 as released
   ROUTES nets with changed wires: 178, of which 78 edited and 100 moved by the router

   mode   corner setup before    after  hold before    after setup TNS after hold TNS after
   func   slow         +0.409   +0.409       +0.170   +0.170           0.000          0.000
   func   fast         +1.823   +1.824       +0.077   +0.074           0.000          0.000
   shift  slow         +5.417   +5.417       +0.170   +0.170           0.000          0.000
   shift  fast         +6.159   +6.159       +0.077   +0.074           0.000          0.000
   mbist  slow         +0.409   +0.409       +0.170   +0.170           0.000          0.000
   mbist  fast         +1.823   +1.824       +0.077   +0.074           0.000          0.000
   TIMING PASS: setup at least +0.333 ns and hold at least +0.050 ns after the ECO in every mode and corner

``make metal-eco-checks`` passed: the clock spacing check on every changed net and its failure on a copy with
one wire moved, the clock check in every mode and corner, the scan shift through the eight chains (6,463 flops)
and memory BIST (5,651 core cycles, no fail) on the ECO netlist::

   ECO CHECKS PASS

Sign-off's twelve layout groups passed on the result, with setup +0.411 ns and hold +0.069 ns::

   PASS  frozen       3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        63 of 63 items passed
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed
   figures: ... setup_slack_ns=0.41143 hold_slack_ns=0.068596

At the registers that the trial changes, with sign-off's slow SPEF of the result in OpenSTA (setup slack):

.. list-table::
   :header-rows: 1

   * - lane
     - ``peak_count[0]``
     - ``product_radius_high[19]``
     - ``product_valid``
   * - 0
     - +0.855 ns
     - +0.890 ns
     - +4.192 ns
   * - 1
     - +1.120 ns
     - +0.971 ns
     - +4.174 ns
   * - 2
     - +0.945 ns
     - +0.784 ns
     - +3.719 ns
   * - 3
     - +0.846 ns
     - +0.748 ns
     - +4.462 ns

On release 2.0's layout the same trial ended lane 2's ``peak_count[0]`` at -0.248 ns and lane 0's
``product_radius_high[19]`` at -0.287 ns in the stage (run record ``eco_trial_2_0``).

In the patched copy, sign-off passed the bench with the trial's directed test (17 of 17 items), the goals,
power and IR on the result::

   PASS  placement    3 of 3 items passed
   PASS  bench        17 of 17 items passed
   PASS  power        4 of 4 items passed
   PASS  slack        63 of 63 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        7 of 7 items passed

Hand-off and read-back
----------------------

The hand-off of the result was built in the patched copy of 64a1fed that the stage made
(``build/eco23/full/project``), since its gate-level workload runs need the patched bench::

   cd build/eco23/full/project
   make handoff LEVEL=jujuy_sf HANDOFF_FROM=<root>/build/eco23/full HANDOFF=<root>/build/eco23/handoff

It built all 50 files of the folder in 34 minutes, beside the release run's hand-off, and every check
passed::

   RESET_X PASS on final: no unknown control output in 465 samples over 2551 ns
   SCAN_SHIFT PASS on final: 8 chains, 6463 flops, 4 captures, none differ
   SCAN_FAULT PASS on final_fault: chain 3 found broken by the tracer and the simulation, all others pass
   MBIST_NETLIST PASS on final: done in 5651 core cycles, fail 0, flags 000 as expected
   MBIST_FAULT PASS on final_fault: memory 9 reported failing alone, done in 5651 core cycles, fail 1, flags 200 as expected
   POWER RATIO PASS: virus 107.018 mW / sustained 53.678 mW = 1.994, minimum 1.30
   CLOCK POWER PASS: sustained clock network 9.428 mW, limit 10.40 mW
   SUSTAINED POWER PASS: sustained total 53.678 mW, limit 55.00 mW
   IR DROP PASS: at 1.25 x virus power VDD 17.24 mV, VSS 17.99 mV, limit 24.00 mV; at 1.00 x VDD 13.79 mV, VSS 14.39 mV, limit 19.20 mV
   EM PASS: worst ratio 0.712 (VDD Metal1 grid), limit scale 1.00
   LEF PINS 691, DEF PINS 691
   READBACK PASS: 0 faults
   HANDOFF PASS: jujuy_sf

The patched design's virus run draws 107.02 mW against the release's 115.87 mW, as in the earlier trials
(107.43 against 116.28 mW on the derivative in release 2.2), and the ratio passes. A first try from the
release's own copy stopped at its sustained gate-level run, where the released bench reported three errors on
the patched netlist; the patched copy's bench passes.

With every part judged, the trial passes, and ``eco_trial_2_0_setup_slack`` left ``signoff/pending``.

The channel patch
-----------------

20 new nets on 21 spares (61 pins) and 5 rewired pins, the farthest spare 124 um from its place, one round of
the clock spacing check (one net around four clock wires), no DRC violation, no cell changed::

   ROUTES nets with changed wires: 105, of which 52 edited and 53 moved by the router
   func   slow         +0.409   +0.409       +0.170   +0.170           0.000          0.000
   func   fast         +1.823   +1.823       +0.077   +0.075           0.000          0.000
   TIMING PASS
   ECO CHECKS PASS

Sign-off's twelve layout groups passed on it too (12 passed). Its patched copy's bench and hand-off were not
run; they were the full trial's.

The stage's timing check
------------------------

With the final extraction at the technology LEF's via resistance, the stage's timing check first read the
released layout at +0.315 ns of setup, under the bar before any change, where sign-off read +0.354 ns on the
same layout (run of the earlier candidate C6, commit d2bae99). The gap was the cell views: the stage read the
kit's (revision 0.1.4), sign-off reads the platform's copies (0.1.3); with those the stage read +0.360 ns.
The check now reads the views that sign-off reads (commit 53afafa); the figures above are from it.

The derivative's trial on this release's stage
----------------------------------------------

The stage's extraction and timing check changed in this release, so release 2.0's full trial ran again on the
derivative's layout (a copy of ``jujuy_sf_short``'s final database from the clean clone of 64a1fed, final DEF
87b57a54...), with the same spare rules as in release 2.2::

   make metal-eco LEVEL=jujuy_sf_short ECO_BASE=build/short_rel23 ECO_PATCH=tests/cases/eco_trial.patch \
       ECO_BUILD=build/eco23s/full ECO_COMMIT=64a1fed

It mapped to 31 new nets on 32 spares (farthest 84.8 um from its place) and passed the stage, its checks and
sign-off's twelve layout groups (setup +0.497 ns, hold +0.064 ns)::

   mode   corner setup before    after  hold before    after setup TNS after hold TNS after
   func   slow         +0.481   +0.481       +0.204   +0.204           0.000          0.000
   func   fast         +1.905   +1.905       +0.059   +0.058           0.000          0.000
   TIMING PASS: setup at least +0.333 ns and hold at least +0.050 ns after the ECO in every mode and corner
   ECO CHECKS PASS

In release 2.2 the stage read the same layout at +0.456 ns and +0.069 ns after the change, with the kit's views
and the platform's via resistance. Its patched bench and hand-off were not run again.
