Release 2.3 layouts of level jujuy_sf
=====================================

.. image:: eco_ready_2_3.png
   :width: 700

These runs gave level ``jujuy_sf`` a new layout in release 2.0's slot whose spares stand at the registers that
release 2.0's ECO trial changes. Every candidate ran the flow from synthesis to the final database at eight
threads in a copy of the working tree. Sign-off figures come from ``signoff run signoff/jujuy_sf.toml --only
slack,clocks,electrical`` with its own output folder, clock figures from ``flow/check_clocks.tcl`` (final stage,
mode ``func``, slow corner, the final stage's extraction with the technology LEF's via resistance), routed power
from the power-ratio run's sustained workload on the final netlist (typical corner), power after the tree from
``make clock-power``, cell classes from ``scripts/cell_breakdown.py`` on the final netlist and on a netlist
written from the global-route database, and the hit-buffer reads from ``scripts/hit_read_budget.tcl`` on
sign-off's slow SPEF. The cause of S2's hold miss, which set the ECO stage's parasitics, is in run record
``hold_gap_2_3``.

Candidates
----------

All take the derivative's spare rules (each lane's channel cluster within 100 um of its ``peak_count`` and
``peak_bin`` registers, each spine cluster at its ``in_r`` registers), setup repair by sizing alone on the
global routes to the 0.45 ns margin, a buffer beside each input pin whose first cell stands over 400 um away,
and release 2.0's tree (0.2 ns slew aim, 0.1 ns skew bound, data paths seen) and 0.36 ns SRAM lead aim.

- C1: the ECO stage extracts with the technology LEF's via resistance, nominal capacitance.
- C1b: the ECO stage as in release 2.0, with 0.08 ns more hold margin on the SRAM clock pins (the margin of
  run record ``hold_gap_2_3``).
- C2: the ECO stage reads its extraction with the LEF's vias and a copy for each corner with the capacitance
  scaled as in sign-off's SPEF files (1.12 slow, 0.88 fast), and repairs hold once more after the SRAM pads.
- C3: C2 with the SRAM drivers free to tap nets after inverter pairs. The tree offered no earlier such net:
  the same database as C2 (sha256 ``8c6424055ff80797...``).
- C4, C5: C2 with the SRAM drivers' reach raised from 800 to 1,200 and 1,600 um. Seven ports came out late at
  the tree stage instead of five, four of them at 0.382 to 0.393 ns ahead of their registers against the 0.56
  ns aim there; both were stopped before sign-off.
- C6: C2 with a buffer for the SRAM drivers beside the trunk buffer (``sram_trunk_level``).
- C7: C6 with that buffer's net named apart from the buffer: sign-off's parasitics check found no parasitics
  on C6's net ``sram_clock_trunk``, which bore its driver's name. The new name changed the detailed routes.
- C8: C7 with the SRAM leads aimed at 0.38 ns instead of 0.36 ns, the release layout. C9 aimed them at 0.37
  ns and ended one port at 0.299 ns.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - S2
     - C1
     - C1b
     - C2
     - C6
     - C7
     - C8
   * - placed cells at global route
     - 40,754
     -
     - 40,662
     - 40,662
     - 40,662
     - 40,212
     - 40,212
     - 40,202
   * - placed cells, final (608 spares included)
     - 40,809
     - 41,044
     - 40,730
     - 40,867
     - 40,742
     - 40,368
     - 40,368
     - 40,300
   * - hold buffers, final
     - 1,732
     -
     - 1,830
     - 1,970
     - 1,836
     - 1,546
     - 1,546
     - 1,464
   * - setup repair repeaters, final
     - 837
     -
     - 687
     - 687
     - 687
     - 508
     - 508
     - 511
   * - sign-off setup, worst (slow)
     - +0.379 ns
     - +0.359 ns
     - +0.311 ns
     - +0.312 ns
     - +0.440 ns
     - +0.354 ns
     - +0.347 ns
     - +0.412 ns
   * - sign-off hold, worst (fast)
     - +0.054 ns
     - -0.011 ns
     - -0.002 ns
     - +0.049 ns
     - +0.053 ns
     - +0.077 ns
     - +0.077 ns
     - +0.068 ns
   * - clock network after the tree
     - 6.51 mW
     - 6.31 mW
     - 6.31 mW
     - 6.31 mW
     - 6.31 mW
     - 6.70 mW
     - 6.70 mW
     - 6.45 mW
   * - clock network, routed
     - 10.14 mW
     -
     - 9.38 mW
     - 9.37 mW
     - 9.38 mW
     - 9.45 mW
     - 9.47 mW
     - 9.42 mW
   * - sustained total, routed
     - 54.40 mW
     -
     - 53.62 mW
     - 53.64 mW
     - 53.63 mW
     - 53.71 mW
     - 53.73 mW
     - 53.69 mW
   * - skew over flop and SRAM clock pins
     - 0.656 ns
     -
     - 0.542 ns
     - 0.559 ns
     - 0.562 ns
     - 0.554 ns
     - 0.518 ns
     - 0.499 ns
   * - register arrivals, spread
     - 0.342 ns
     -
     - 0.214 ns
     - 0.217 ns
     - 0.240 ns
     - 0.202 ns
     - 0.202 ns
     - 0.186 ns
   * - SRAM leads
     - 0.330 to 0.398 ns
     -
     - 0.234 to 0.380 ns
     - 0.227 to 0.387 ns
     - 0.273 to 0.368 ns
     - 0.313 to 0.394 ns
     - 0.267 to 0.367 ns
     - 0.319 to 0.371 ns
   * - hit-buffer reads into the refit's products, summed slack, half 0 and half 1
     -
     -
     - 1.139, 1.241 ns
     - 1.201, 1.288 ns
     - 1.250, 1.426 ns
     - 0.987, 1.249 ns
     - 0.987, 1.249 ns
     - 1.188, 1.480 ns

Release 2.0's skew, arrival spread and leads in this table are read with the LEF's via resistance on its final
database (release 2.2's build, final DEF ``eb16dd6a...``); with the flow's extraction of that release they read
0.574 ns, 0.271 ns and 0.322 to 0.362 ns, and the skew now misses the 0.6 ns target. Its power, cells and
sign-off figures are those of its release record. S2's are from run record ``eco_trial_2_0``.

C1 and C1b missed setup on the same path, which the flow read at +0.487 ns on C1b and sign-off at +0.312 ns:
``u_core.u_control.peak_slot`` to ``u_core.u_refit.held_secant[8]`` through a ``nor2b_1`` that drives 91 fF
(99 fF in sign-off's slow SPEF, 1.17 to 1.27 ns of slew). Most stages of the path are up to 7% slower in
sign-off, whose slow corner scales the capacitance by 1.12; the path stood above the ECO stage's 0.46 ns
sizing margin in the flow's nominal reading, so nothing sized it. C2 reads the corner copies and sized it.
C1's ECO stage repaired hold before it mended the SRAM pads, and after the routes its own reading at lane 2's
BIST pins was -0.032 ns; C2 and C6 repair hold once more after the pads.

SRAM clock drivers
------------------

C2's skew, hold and setup met the targets, but lane 3's positive bank ended 0.273 ns ahead of its registers
and lane 0's negative bank at 0.300 ns. At the tree stage five SRAM ports found no tree net in reach early
enough for the 0.56 ns aim (0.36 ns and the tree stage's 0.20 ns allowance): the trunk buffer's net carries the
builder's eight branches and no room. All five hung on one leaf net of the trunk,
``clknet_leaf_1_clock_trunk30349``, at 0.465 to 0.544 ns ahead of their registers. That net spans
500 by 770 um with a via stack at each pin, the net whose resistance sign-off reads 3.3 times the flow's
figure on S2. Larger reaches (C4, C5) let some drivers onto the trunk net's level-one branches, whose added
load left seven ports late.

C6 gives the drivers a ``buf_16`` of their own on the trunk's input, beside the trunk buffer. At the tree stage
lane 2's banks and lane 3's positive bank took it, with three pads each, at 0.576 to 0.587 ns ahead of their
registers; one port was still late after the last round of the tap search. On the final database the leads
read 0.313 to 0.394 ns, and C6 needed 290 hold buffers fewer than C2. Its clock network drew 0.39 mW more
than C2's after the tree (6.70 against 6.31 mW) and 0.07 mW more routed.

C7, the same layout with the buffer's net renamed, routed differently after the tree and ended lane 2's banks
at 0.267 and 0.277 ns. Its ECO stage had aimed them at 0.337 and 0.351 ns on its corner copies; sizing took
them to 0.317 and 0.309 ns, with no pad left to drop, and the last routes and the nominal extraction of the
clock check to 0.267 and 0.277 ns. Finding 34 admits another aim where a port ends under 0.30 ns: at 0.38 ns
(C8) every port ended at 0.319 to 0.371 ns, and at 0.37 ns (C9) lane 3's positive bank ended at 0.299 ns.
The higher aim also lowered C8's tree power after the tree (6.45 mW), its hold buffers (1,464) and its skew
(0.499 ns), and raised the worst setup to +0.412 ns, at hit buffer half 0's read.

.. list-table::
   :header-rows: 1

   * - the tree stage, placement estimates
     - release 2.0
     - C2
     - C6
   * - register arrivals (slow)
     - 1.894 to 2.930 ns
     - 1.764 to 2.529 ns
     - 1.816 to 2.573 ns
   * - skew over flop and SRAM clock pins
     - 1.619 ns
     - 1.307 ns
     - 1.354 ns
   * - SRAM leads
     - 0.366 to 1.049 ns
     - 0.343 to 0.755 ns
     - 0.551 to 0.769 ns

The placement estimates read every tree far longer than its routes do; the tree stage's figures compare
candidates, not targets.

Spare clusters
--------------

Manhattan distance from each cluster to the median place of the registers that the trial changes or taps, on
the final DEFs of release 2.0 and C8:

.. list-table::
   :header-rows: 1

   * - lane
     - peak registers to the channel cluster, release 2.0
     - release 2.3
     - ``in_r`` registers to the spine cluster, release 2.0 (nearest cluster)
     - release 2.3
   * - 0
     - 121 um
     - 121 um
     - 806 um (``intake_rt0``, 239 um)
     - 5 um
   * - 1
     - 9 um
     - 9 um
     - 123 um
     - 9 um
   * - 2
     - 212 um
     - 7 um
     - 529 um (``seed_0``, 152 um)
     - 5 um
   * - 3
     - 64 um
     - 64 um
     - 90 um
     - 4 um

Routing
-------

C8 routed on the global routes with 2 gcell edges over the adjusted capacity on Metal2, all with free tracks,
and detailed routing left no violation::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   Metal2          251698         58308           23.17%             0 /  1 /  2
   Metal3          381213        104089           27.30%             0 /  0 /  0
   Metal4          586243        100331           17.11%             0 /  0 /  0
   Metal5          832479        146786           17.63%             0 /  0 /  0
   TopMetal1        75575         11248           14.88%             0 /  0 /  0
   GRT-9011 Tightest area (345.6, 475.2) (374.4, 504.0) um: 136% of what detailed routing can fill; 0.2% of the die is above 100%.

No picture of the congestion map was made: the router's database cannot be opened in OpenROAD's viewer, and
the report above lists no edge short of tracks.

The ECO stage's copies
----------------------

With the two corner copies loaded, the router's timer read some paths well under sign-off's figure: on C6's
final database, with the views that sign-off reads, ``hit_valid`` into ``table_word_address[0][5]`` at +0.337
ns against +0.504 ns with one nominal file, and the lane gates' enables at +0.31 ns, where sign-off reads the
whole layout at +0.354 ns or more. Those port paths count from a reference register whose arrival the timer takes from the mixed corners.
The ECO stage therefore sized cells on paths that met the margin (it started at -0.018 ns on C6), which costs
area but no cell, and its hold reading of those paths is not trusted: sign-off's hold on C6 is +0.077 ns. The
stage's timing check of the metal-only ECO stage reads the one nominal file.

Derivative rebuild
------------------

A clean clone of ``d2bae99`` (the flow changes and the level settings above) built both levels from an empty
build folder at eight threads, ``jujuy_sf`` on CPUs 0 to 7 and ``jujuy_sf_short`` on 8 to 14::

   d2bae99  build/jujuy_sf_short/final.def  sha256 87b57a54a4bebe6eab67d3b59a00139effd447bf40a137e043f50dba5c5274b7
   d2bae99  build/jujuy_sf/final.def        sha256 a4b75de4d697c11a9d9bac3123e6a0ebea4947f420269735441997e4b510936c

The derivative's equals release 2.2's; ``jujuy_sf``'s equals C6's, built earlier in the working copy. After
the commits that renamed the buffer's net (d42913f) and set the 0.38 ns aim (64a1fed), clean clones built
again::

   d42913f  build/jujuy_sf_short/final.def  sha256 87b57a54a4bebe6eab67d3b59a00139effd447bf40a137e043f50dba5c5274b7
   64a1fed  build/jujuy_sf_short/final.def  sha256 87b57a54a4bebe6eab67d3b59a00139effd447bf40a137e043f50dba5c5274b7
   64a1fed  build/jujuy_sf/final.def        sha256 add811ff8c3917729365138b076fe9e5bd5b58f82a70d52ba47e53ec267b5c8b

The last equals C8's. The release run (run record ``release_2_3``) rebuilt both from its own clean clone of
64a1fed. A comment of the ECO stage changed after the release (aa6bf13); a clean clone of it rebuilt both
final DEFs equal (add811ff... and 87b57a54...).

Not run: a candidate with a lower global-route margin and buffered repair in the ECO stage, and another tree;
C8 met every target without them. The picture at the top is C8's final layout; with its spare clusters marked,
it is in run record ``release_2_3``.
