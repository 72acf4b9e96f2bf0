Runs
====

Each row is one run of the flow at full size. Timing is at the slow corner (1.08 V, 125 C) with scan flops,
clock gates, 5% OCV and the specification's uncertainty. Before the clock tree, clocks are ideal and hold is
shown unrepaired. Area is the cells and macros as placed.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - area (um2)
   * - `first_placement <first_placement.rst>`_
     - detailed placement
     - -0.103
     - -0.261
     - -0.649 (SRAM inputs, no hold repair yet)
     - 0 (global route trial)
     - not routed
     - 1,628,465
   * - `gate_copies <gate_copies.rst>`_
     - extracted route (first placement)
     - +0.746
     - 0
     - +0.056
     - 0
     - 0 (router)
     - 1,713,789
   * - `first_route <first_route.rst>`_
     - extracted route, GDS and views
     - +0.812
     - 0
     - +0.061 (fast corner)
     - 0
     - 0 (router)
     - 1,721,088
   * - placement at commit 4aa0663, all units committed
     - detailed placement
     - +0.166
     - 0.000
     - -0.648 (SRAM inputs, no hold repair yet)
     - 0 (global route trial)
     - not routed
     - 1,629,991
   * - `signoff_checks <signoff_checks.rst>`_
     - extracted route, GDS and views; sign-off's layout and timing groups pass
     - +0.744
     - 0
     - +0.082 (fast corner)
     - 0
     - 0 (router; decks not run)
     - 1,724,177
   * - `signoff_full <signoff_full.rst>`_
     - whole sign-off of the frozen RTL: SIGNOFF PASS
     - +0.744
     - 0
     - +0.082 (fast corner)
     - 0
     - 0 (router, DRC deck)
     - 1,724,177
   * - `power_ir <power_ir.rst>`_
     - power ratio 1.99 (pass) and IR drop 25.6 and 27.4 mV against 24 mV (fail) on the frozen RTL's layout
     - +0.744
     - 0
     - +0.082 (fast corner)
     - 0
     - 0 (router, DRC deck)
     - 1,724,177
   * - `power_ir <power_ir.rst>`_, 6 um straps
     - whole sign-off and own checks: SIGNOFF PASS, power ratio 1.98, IR 18.6 mV at 1.25 x
     - +0.822
     - 0
     - +0.069 (fast corner)
     - 0
     - 0 (router, DRC deck)
     - 1,727,270
   * - `test_records <test_records.rst>`_
     - scan shift and capture on all 8 chains and memory BIST on all 12 macros of the final netlist: pass;
       a flop out of chain 3 and a stuck bit in memory 9 both found
     - +0.822
     - 0
     - +0.069 (fast corner)
     - 0
     - 0 (router, DRC deck)
     - 1,727,270
   * - `release_check <release_check.rst>`_
     - the release bars on the layout of 7deec1e with the locked taps and die-area goal: SIGNOFF PASS
     - +0.822
     - 0
     - +0.069 (fast corner)
     - 0
     - 0 (router, DRC deck without extra rules)
     - 1,727,270
   * - `margins <margins.rst>`_
     - worst setup and hold path of each class, every mode, both corners, on the release check's parasitics
     - +0.822
     - 0
     - +0.069 (fast corner)
     - 0
     - not run
     - 1,727,270
   * - `cell_count <cell_count.rst>`_
     - cells that layout adds to synthesis, by stage; planned figure corrected to about 42,000
     - +0.822
     - 0
     - +0.069 (fast corner)
     - 0
     - not run
     - 1,727,270
   * - `power_integrity <power_integrity.rst>`_
     - supply grid of the final layout: IR 17.8 and 18.6 mV at 1.25 x (limit 24), current density at most 0.77
       of the LEF limit, no local hot spot at the clock cells or bank pins
     - +0.822
     - 0
     - +0.069 (fast corner)
     - 0
     - 0 (router, DRC deck)
     - 1,727,270
   * - `mutants <mutants.rst>`_
     - mutant draws on the RTL, no layout: first draw 28 of 30 and 14 of 20, seed 2 28 and 18, seed 3 26 and
       18 (all pass), seed 1 not judged by the sign-off
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `drc_full_deck <drc_full_deck.rst>`_
     - the kit's whole DRC deck with the extra rules, once on the released layout: 862 rules, no marker
     - +0.822
     - 0
     - +0.069 (fast corner)
     - 0
     - 0 (all 862 rules; density not run)
     - 1,727,270
   * - `handoff_readback <handoff_readback.rst>`_
     - hand-off views of the released layout read back: LEF exact, constraints as the project's (outputs up
       to 117 ps more pessimistic), models within 17 ps of flat timing; slacks on the hand-off SPEFs
     - +0.497
     - 0
     - +0.046 (fast corner)
     - 0
     - 0 (all 862 rules; density not run)
     - 1,727,270
   * - `equivalence <equivalence.rst>`_
     - routed netlist of the signed-off layout proved through the placed one; the refit's 59 points left to
       random runs by the sign-off proved on it
     - +0.822
     - 0
     - +0.069 (fast corner)
     - 0
     - 0 (router, DRC deck)
     - 1,727,270
   * - `release_1_0 <release_1_0.rst>`_
     - make signoff with the release bars and make handoff from a clean checkout of 01b2976: MAKE SIGNOFF PASS
     - +0.822
     - 0
     - +0.069 (fast corner)
     - 0
     - 0 (router, DRC deck without extra rules)
     - 1,727,270
   * - `clock_recovery_1_1 <clock_recovery_1_1.rst>`_
     - release 1.1 flow chosen over twelve layout runs; run 3 missed setup at sign-off (+0.308 ns) on
       detours of long nets, which the ECO stage now repairs
     - +0.308 to +0.550
     - 0
     - +0.052 to +0.080 (fast corner)
     - 0
     - 0 (router)
     - not recorded; 38,148 to 39,855 placed cells
   * - `signoff_1_1 <signoff_1_1.rst>`_
     - full make signoff of the release 1.1 flow at e4ddee8 in the working checkout: SIGNOFF PASS
     - +0.472
     - 0
     - +0.058 (fast corner)
     - 0
     - 0 (router, DRC deck without extra rules)
     - 1,661,244
   * - `release_1_1 <release_1_1.rst>`_
     - make signoff with the release bars and make handoff from a clean clone of 8c3a4fb: MAKE SIGNOFF PASS,
       38,134 cells, SRAM leads 0.310 to 0.358 ns, LEF as release 1.0's
     - +0.472
     - 0
     - +0.058 (fast corner)
     - 0
     - 0 (router, DRC deck without extra rules)
     - 1,661,128
   * - `drc_full_deck <drc_full_deck.rst>`_, release 1.1
     - the kit's whole DRC deck with the extra rules on the release 1.1 layout (same final DEF): no marker
     - +0.472
     - 0
     - +0.058 (fast corner)
     - 0
     - 0 (all 862 rules; density not run)
     - 1,661,128
   * - `handoff_readback <handoff_readback.rst>`_, release 1.1
     - hand-off views of release 1.1 read back: LEF exact, constraints alike in both timers once a gate's
       inputs are timed apart, models within 18.7 ps of the router's flat timing and never over 16.7 ps better
       than OpenSTA's
     - +0.112 (hand-off SPEF)
     - 0
     - +0.035 (hand-off SPEF, fast corner)
     - 0
     - 0 (all 862 rules; density not run)
     - 1,661,128
   * - `spares_1_2 <spares_1_2.rst>`_
     - extracted route and GDS of the flow with 532 spare cells in 28 clusters (38,775 placed cells, 532 of
       them spares); the flow's final report. Its release run passed sign-off and missed the sustained clock
       power target (9.47 mW against 9.2 mW), so the clusters moved
     - +0.498
     - 0
     - +0.051 (fast corner)
     - 0
     - 0 (router)
     - 1,675,043
   * - `release_1_2 <release_1_2.rst>`_
     - release 1.2 from a clean clone: SIGNOFF PASS with the release bars, MAKE SIGNOFF PASS, hand-off
     - +0.480
     - 0
     - +0.059 (fast corner)
     - 0
     - 0
     - 1,667,224
   * - `eco_trial_1_2 <eco_trial_1_2.rst>`_
     - metal-only ECO trial on release 1.2: 22 gates and one flop on spares, 60 nets rerouted, ``frozen`` and
       ``equiv`` pass, 12 sign-off groups pass
     - +0.480
     - 0
     - +0.058 (fast corner)
     - 0
     - 0
     - 1,667,224
   * - `speed_grade_2_0 <speed_grade_2_0.rst>`_, first layout
     - release 1.2's RTL under the 6.667 ns constraints (b0): extracted route; sign-off timing only. The die
       grew with the netlist, so the outline was frozen
     - +0.332
     - 0
     - +0.058 (fast corner)
     - 0
     - 0 (router)
     - 1,680,201
   * - `speed_grade_2_0 <speed_grade_2_0.rst>`_, release candidate
     - release 2.0's RTL, 32 clusters, frozen outline, margins of 0.45 ns at global route (L6, commit
       d5fd6cb); sign-off timing only. Eleven other layouts in the record decided the flow
     - +0.447
     - 0
     - +0.072 (fast corner)
     - 0
     - 0 (router)
     - 1,713,891
   * - `release_2_0 <release_2_0.rst>`_
     - release 2.0 from a clean clone: SIGNOFF PASS with the release bars at 6.667 ns, MAKE SIGNOFF PASS at
       commit 4827a42 and again at 5fb01fd with the same final DEF, hand-off and read-back, the kit's whole
       DRC deck with the extra rules (862 rules, no marker)
     - +0.379
     - 0
     - +0.054 (fast corner)
     - 0
     - 0
     - 1,714,897
   * - `eco_trial_2_0 <eco_trial_2_0.rst>`_
     - metal-only ECO trial on release 2.0, three attempts: on the release layout the trial without the spine
       change passes every check but setup (lane 2's peak count), and the full trial misses by 0.248 ns in the
       stage with the spares assigned by slack; on two layouts with clusters at the registers (S1, S2) both
       pass the stage, but those layouts miss the cell goal and hold or skew. Pending
     - -0.014
     - -0.014
     - +0.054 (fast corner)
     - 0
     - 0
     - 1,714,897
   * - `short_outline_2_1 <short_outline_2_1.rst>`_, first layout
     - the short-outline derivative (level ``jujuy_sf_short``, core 2053.92 x 1391.04 um) with release 2.0's
       flow settings and the south band cut by 189 um (SA); sign-off timing only. Misses setup at hit-buffer
       half 0's read and skew
     - +0.282
     - 0
     - +0.081 (fast corner)
     - 0
     - 0 (router)
     - 1,711,777
   * - `short_outline_2_1 <short_outline_2_1.rst>`_, release candidate
     - half 0's read registers under its pins, global-route repair to 0.30 ns and the ECO stage to 0.60 ns
       with buffers (V8, commit 0362ff3); SIGNOFF PASS without the release bars. Eleven other layouts in the
       record decided the flow; the clock network draws 11.41 mW against 10.4 mW (pending)
     - +0.464
     - 0
     - +0.075 (fast corner)
     - 0
     - 0
     - 1,716,794
   * - `eco_trial_2_1 <eco_trial_2_1.rst>`_
     - release 2.0's full metal-only ECO trial on the derivative's release layout with its own configuration:
       28 gates and a flop on 29 spares, every cell as released; passes the stage at +0.410 and +0.072 ns,
       ``frozen``, ``equiv``, the layout checks, clock spacing, scan and BIST on the ECO netlist, the patched
       bench, power, drop and goals
     - +0.464
     - 0
     - +0.075 (fast corner)
     - 0
     - 0
     - 1,716,794
   * - `release_2_1 <release_2_1.rst>`_
     - release 2.1 from a clean clone of f8a6068, both levels side by side: SIGNOFF PASS with the release bars
       for each, MAKE SIGNOFF PASS with the derivative's clock and sustained power open in the pending list,
       release 2.0's final DEF rebuilt, the derivative's abstract compared with release 2.0's; hand-off of both,
       read back with 0 faults for ``jujuy_sf`` and 3 for ``jujuy_sf_short`` (``scan_in[3]``'s model). Figures
       of ``jujuy_sf_short``
     - +0.464
     - 0
     - +0.075 (fast corner)
     - 0
     - 0
     - 1,716,794
   * - `short_outline_2_2 <short_outline_2_2.rst>`_
     - derivative layouts W1 to W6 from synthesis to the final database, each with sign-off's slack, clocks and
       electrical groups and the routed power run; W6, the release candidate (tree without the data paths at a
       0.14 ns slew aim, sizing-only repair on the global routes, SRAM leads aimed at 0.37 ns, buffers beside the
       scan inputs): 40,877 placed cells, clock network 9.52 mW routed
     - +0.497
     - 0
     - +0.064 (fast corner)
     - 0
     - 0
     - 1,715,600
   * - `eco_trial_2_2 <eco_trial_2_2.rst>`_
     - release 2.0's full ECO trial on the derivative's release 2.2 layout, fourth run of the assignment: 28 gates
       and a flop on 29 spares with 3 spare buffers; stage, checks and sign-off's layout groups pass; the trial
       on release 2.0's layout still misses (-0.248 ns in the stage)
     - +0.497
     - 0
     - +0.064 (fast corner)
     - 0
     - 0
     - 1,715,600
   * - `release_2_2 <release_2_2.rst>`_
     - release 2.2 from a clean clone of 2f6f15e, both levels side by side: SIGNOFF PASS with the release bars
       for each, MAKE SIGNOFF PASS, release 2.0's final DEF rebuilt, the derivative's abstract compared with
       release 2.0's; hand-off of both, read back with 0 faults each. Figures of ``jujuy_sf_short``
     - +0.497
     - 0
     - +0.064 (fast corner)
     - 0
     - 0
     - 1,715,600
   * - `hold_gap_2_3 <hold_gap_2_3.rst>`_
     - release 2.0's layout S2 rebuilt from a clean clone of c5aba48 (final DEF ca6915af...), sign-off's
       slack, clocks and electrical groups: hold missed at lane 2's SRAM BIST pins; cause found in the flow's
       extraction, whose vias had a tenth of the technology LEF's resistance
     - +0.359
     - 0
     - -0.011 (fast corner, 6 SRAM BIST pins)
     - 0
     - 0
     - not read
   * - `eco_ready_2_3 <eco_ready_2_3.rst>`_
     - ``jujuy_sf`` candidates C1 to C9 of release 2.3, to the final database at eight threads, with
       sign-off's slack, clocks and electrical groups and the power-ratio run; the release layout C8
     - +0.412 (C8)
     - 0
     - +0.068 (C8, fast corner)
     - 0 (2 Metal2 edges over the adjusted capacity, with free tracks)
     - 0
     - 1,711,911 (C8)
   * - `release_2_3 <release_2_3.rst>`_
     - release 2.3 from a clean clone of 64a1fed, both levels side by side: SIGNOFF PASS with the release bars
       for each, MAKE SIGNOFF PASS, ``jujuy_sf``'s abstract equal to release 2.0's, the derivative's final DEF
       rebuilt; hand-off of both. Figures of ``jujuy_sf``
     - +0.412
     - 0
     - +0.068 (fast corner)
     - 0
     - 0
     - 1,711,911
   * - `eco_trial_2_3 <eco_trial_2_3.rst>`_
     - release 2.0's full ECO trial and channel patch on release 2.3's layout of ``jujuy_sf``: stage, checks,
       sign-off's twelve layout groups, the patched copy's bench, power and IR, hand-off of the full trial
     - +0.411 (sign-off, full trial)
     - 0
     - +0.069 (fast corner)
     - 0
     - 0
     - 1,711,911
   * - `late_hits <late_hits.rst>`_
     - both levels laid out again for the hit-port change: candidates J0, jA to jF of ``jujuy_sf`` and S0, sA to
       sE of the derivative, to the final database at eight threads, with sign-off's slack, clocks and electrical
       groups and the clock check at sign-off's corners; the layouts jC and sE
     - +0.477 (jC); +0.492 (sE)
     - 0
     - +0.088 (jC); +0.086 (sE), fast corner
     - 0 (6 gcell edges over the adjusted capacity, with free tracks)
     - 0
     - 1,720,170 (jC); 1,712,742 (sE)
   * - `late_hits <late_hits.rst>`_ (release runs)
     - clean clones of a5b594d (both levels) and e55fd55 (``jujuy_sf``): SIGNOFF PASS with the release bars for
       both, MAKE SIGNOFF PASS for the derivative; ``jujuy_sf``'s sustained clock network open at 10.505 mW
     - +0.477; +0.492
     - 0
     - +0.088; +0.086 (fast corner)
     - 0
     - 0
     - 1,720,170; 1,712,742
   * - `fabric_reset <fabric_reset.rst>`_
     - both levels laid out again for the STATUS fix, on three netlists: candidates A0 to A9 of ``jujuy_sf`` and
       B0 to B9 of the derivative, to the final database at eight threads, with sign-off's slack, clocks and
       electrical groups, the clock check at sign-off's corners and the power check; the layouts A9 and B9
     - +0.498 (A9); +0.230 (B9)
     - 0
     - +0.086 (A9); +0.086 (B9), fast corner
     - 0 (5 and 80 gcell edges over the adjusted capacity, none short of tracks)
     - 0
     - 1,707,500 (A9); 1,711,762 (B9)
   * - `fabric_reset <fabric_reset.rst>`_ (release runs)
     - clean clones of 05bfe44 (sign-off) and 140a7b4 (hand-off): SIGNOFF PASS with the release bars and MAKE
       SIGNOFF PASS for ``jujuy_sf`` with its SRAM lead row open; SIGNOFF FAIL for the derivative on setup
       (+0.230 ns, pending row); both hand-offs read back with 0 faults
     - +0.498; +0.230
     - 0
     - +0.086; +0.086 (fast corner)
     - 0
     - 0
     - 1,707,500; 1,711,762
