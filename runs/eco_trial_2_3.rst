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

The channel patch
-----------------

20 new nets on 21 spares (61 pins) and 5 rewired pins, the farthest spare 124 um from its place, one round of
the clock spacing check (one net around four clock wires), no DRC violation, no cell changed::

   ROUTES nets with changed wires: 105, of which 52 edited and 53 moved by the router
   func   slow         +0.409   +0.409       +0.170   +0.170           0.000          0.000
   func   fast         +1.823   +1.823       +0.077   +0.075           0.000          0.000
   TIMING PASS
   ECO CHECKS PASS

The stage's timing check
------------------------

With the final extraction at the technology LEF's via resistance, the stage's timing check first read the
released layout at +0.315 ns of setup, under the bar before any change, where sign-off read +0.354 ns on the
same layout (run of the earlier candidate C6, commit d2bae99). The gap was the cell views: the stage read the
kit's (revision 0.1.4), sign-off reads the platform's copies (0.1.3); with those the stage read +0.360 ns.
The check now reads the views that sign-off reads (commit 53afafa); the figures above are from it.
