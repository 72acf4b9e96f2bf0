Short-outline derivative: clock tree and scan inputs
====================================================

These runs found why the derivative's release 2.1 layout (V8) got a tree of buffers, gave the derivative its
own tree settings, and took it to the release 2.2 candidate (W6), whose routed clock network draws 9.52 mW
and sustained run 53.82 mW against 10.4 and 55.0 mW. Every layout ran the flow from synthesis to the final
database at eight threads. Sign-off figures come from ``signoff run signoff/jujuy_sf_short.toml --only
slack,clocks,electrical`` on that database, clock figures from ``flow/check_clocks.tcl`` (final stage, mode
``func``, slow corner), routed power from the power-ratio run's sustained workload on the final netlist
(typical corner), power after the tree from ``make clock-power`` (placement wires), cell classes from
``scripts/cell_breakdown.py``.

Release 2.0's layout after the shared changes
---------------------------------------------

The tree builder's skew bound and slew aim, the placer's seed and the repair behind case-analysis ports moved
behind procedures in ``tools/`` (commit 0f339cd), and the flow took level options for the tree, the SRAM taps,
the global-route repair, the SRAM lead and the far input pins (ac6fec4, 32a5c13), each inert for
``jujuy_sf``. Before any derivative layout of this release was kept, a clean clone of 32a5c13 built
``jujuy_sf`` from an empty build folder at eight threads (``make finish LEVEL=jujuy_sf``, 95 s)::

   32a5c13  build/jujuy_sf/final.def  sha256 eb16dd6a80e051e681c364aa20720a0f25f40fc0b45e4a7725d54f55476c048d

It equals release 2.0's final DEF. A search of ``flow/`` for commands and options that OpenROAD 26Q2 lacks
(every command's options in the flow scripts against OpenROAD's own ``help``) found, beside the tree builder's
skew bound and slew aim, the placer's seed and the design repair behind case-analysis ports; all moved, and
``tools/clock_tree_excerpts.txt`` lists them.

The builder's account of V8 against V10
---------------------------------------

V8 (held read registers) and V10 (none held) ran the tree stage with the same settings: eight sinks a
cluster, skew bound 0.1 ns, slew aim 0.2 ns, 16x root buffer, the cell list left to the builder. The builder's
own lines are in ``tools/clock_tree_excerpts.txt``. On both it names the slew aim of 0.2 ns and the eight pins
a leaf as what bounds the leaves, and on both it reports that the reserve it keeps for cells, legalizing and
routing (0.203 and 0.215 ns) takes up the whole 0.1 ns bound. It reports V8's tree at 1.607 to 1.729 ns of
latency and 0.122 ns of skew, V10's at 1.367 to 1.494 ns and 0.128 ns.

The option that bounds the leaves is thus the same on both. Walking each tree from the trunk (``clock_trunk``)
through buffers, inverters and clock-gate copies:

.. list-table::
   :header-rows: 1

   * - figure
     - V8
     - V10
   * - cells of the core tree
     - buf_8 548, buf_2 379, buf_16 127, buf_4 104, buf_1 51; no inverter
     - buf_2 271, buf_16 123, buf_8 91, buf_4 52, buf_1 60; inv_2 262, inv_4 244, inv_8 85, inv_16 6, inv_1 2
   * - leaf drivers
     - buf_8 393, buf_2 365, buf_4 90, buf_1 23, buf_16 13
     - inv_2 261, inv_4 226, buf_2 259, buf_8 56, buf_4 45, buf_1 38, buf_16 32
   * - leaf clusters under half 0's pins (x under 640 um, y over 1,150 um)
     - 24: 6.5 sinks on average, 76 um span
     - 21: 6.8 sinks, 78 um span
   * - leaf clusters elsewhere
     - 872: 7.2 sinks, 82 um span
     - 918: 6.8 sinks, 80 um span
   * - buf_8 leaf drivers
     - 393, 7.5 sinks each over 87 um
     - 56, 7.8 sinks over 124 um

In V10 the inverter pairs sit at the last two levels of the gated subtrees (levels 6 and 7 from the trunk: an
inv_8 or inv_16 driving inv_4 and inv_2 leaves); in V8 these two levels hold buf_8 and buf_2, and buffers
replace the pairs there and at every level above. The clusters under half 0's pins are no denser and no wider
than elsewhere, so the cluster rules do not switch the cells.

The tree stage alone on V8's placed database (the same ``place_detail.odb``; builder figures and, where the
run went on, the clock power after the tree and the hold buffers that the global-route stage then added)
shows what does:

.. list-table::
   :header-rows: 1

   * - tree settings beside eight sinks and the 16x root
     - cells
     - builder skew (ns)
     - after the tree (mW)
     - hold buffers at global route
   * - skew bound 0.10, 0.11, 0.12, 0.13 or 0.14 ns (release 2.0's is 0.10)
     - buffers, V8's tree
     - 0.122
     - 8.20
     - 869
   * - skew bound 0.15, 0.2 or 0.3 ns, or 0 (no skew on purpose)
     - inverter pairs
     - 0.198
     - 5.67
     - 1,276 (layout W1)
   * - bound 0.1 ns, data paths left out
     - inverter pairs
     - 0.186
     - 5.66
     - 1,432
   * - bound 0.1 ns, 2x leaf drivers named
     - buffers, buf_2 leaves
     - 0.138
     - 6.96
     - 1,227
   * - data paths left out, slew aim 0.15 ns
     - inverter pairs
     - 0.128
     - 6.69
     - 1,428
   * - data paths left out, slew aim 0.12 ns
     - buffers, buf_2 and buf_4 leaves
     - 0.147
     - 7.19
     - 720
   * - data paths left out, slew aim 0.14 ns
     - buffers, buf_2 and buf_4 leaves
     - 0.129
     - 6.42
     - 804

Cause: the buffer tree is the builder's timing-driven answer to a skew bound under 0.15 ns on this
placement. With half 0's read registers held under its pins in the die's north-west corner, about 1,190 um
from the trunk, the inverter-pair tree comes out at 0.198 ns of skew by the builder's figure, where V10's
reached 0.128 ns and was kept under the same bound. Looking at the data paths, the builder then takes strong
buffers at the leaves and the level above, which balance the corner at 0.122 ns and cost 2.5 mW after the
tree. Inverter pairs themselves carry a cost here: every inverter-pair tree needed 1,150 to 1,430 hold
buffers at global route against 869, almost all at register data inputs, scan inputs and the lane banks'
BIST inputs at the fast corner. A slew aim of 0.14 ns with the data paths left out keeps a balanced tree of
2x and 4x buffers (0.129 ns), 1.78 mW under V8's after the tree, with fewer hold buffers than V8's.

Layouts
-------

Each candidate ran the whole flow. Bars: setup at least +0.333 ns, hold at least +0.050 ns, at most 41,000
placed cells with the 608 spares, skew 0.6 ns, SRAM leads 0.3 to 0.4 ns, clock network 10.4 mW and total 55.0
mW in the sustained run. W1 to W6 carry the SRAM taps after inverter pairs; W3 to W6 the buffers beside the far
scan inputs.

.. list-table::
   :header-rows: 1

   * - layout
     - tree and flow
     - cells
     - hold buffers
     - clock after tree / routed (mW)
     - total (mW)
     - setup / hold (ns)
     - skew (ns)
     - SRAM leads (ns)
   * - V8 (release 2.1)
     - release 2.0's settings
     - 40,553
     - 1,493
     - 8.20 / 11.41
     - 55.67
     - +0.464 / +0.075
     - 0.534
     - 0.325 to 0.372
   * - W1
     - skew bound 0.2 ns
     - 41,144
     - 1,953
     - 5.67 / 8.70
     - 52.98
     - +0.477 / +0.069
     - 0.586
     - 0.298 to 0.378
   * - W2
     - data paths left out
     - 41,088
     - 1,998
     - 5.66 / 8.72
     - 53.01
     - +0.353 / +0.045
     - 0.558
     - 0.312 to 0.372
   * - W3
     - data paths left out, slew aim 0.14 ns
     - 41,103
     - 1,519
     - 6.42 / 9.53
     - 53.76
     - +0.361 / +0.063
     - 0.515
     - 0.274 to 0.377
   * - W4
     - as W3, slew aim 0.16 ns
     - 41,230
     - 1,311
     - not run / 9.21
     - 53.52
     - +0.214 / +0.050
     - 0.740
     - 0.313 to 0.358
   * - W5
     - W3 with setup repair by sizing alone on the global routes
     - 40,487
     - 1,524
     - 6.42 / 9.52
     - 53.76
     - +0.418 / +0.035
     - 0.531
     - 0.284 to 0.372
   * - W6
     - W5 with the SRAM lead aimed at 0.37 ns
     - 40,877
     - 1,607
     - 6.42 / 9.52
     - 53.82
     - +0.497 / +0.064
     - 0.561
     - 0.340 to 0.386

W1 and W2 met the power bars by 1.7 mW and missed the cell goal by 144 and 88 cells, all of it hold buffers
(about 500 more than V8, at register data inputs, scan inputs and the banks' BIST inputs). W1 also failed
slew at two BIST address pins (0.638 ns against 0.595 ns) and the typical-corner clock slew at eight register
pins (156 ps against 150 ps); W2 missed hold (+0.045 ns, into hit-buffer half 1). W4's softer slew aim left two
register clock pins at 212 ps and skew at 0.740 ns.

W3's tree gave about V8's hold count, but the global-route repair, starting within 0.003 ns of zero slack and
working to its 0.30 ns margin, reached +0.353 ns by sizing in its first pass, and its later passes inserted
854 buffers and removed 209 without moving the worst slack; the fanout class grew from 940 to 1,460. A global-route stage
of W3's tree with sizing alone (``setup_sizing_only_level``) ended at 40,415 cells against 41,038 and setup
+0.324 ns on the global routes, and W5 took that through the flow: 40,487 cells and setup +0.418 ns at
sign-off. The ECO stage still repairs with buffers on the extracted routes.

W3 and W5 each had one SRAM port short of its lead, lane 0's positive bank (0.274 and 0.284 ns routed, where the
ECO stage had measured 0.325 and 0.327 ns), and in W5 the collar's registers into that bank missed hold by
0.015 ns. In W5 the ECO stage had given that port a fourth pad on the extracted routes (target 0.36 ns). The
stage measures a new pad without its own short wires, which are routed only afterwards, so the pins come out
later than measured. W6 aims the derivative's SRAM leads at 0.37 ns, so that a port near the top of the band
takes no such last pad: its leads came out at 0.340 to 0.386 ns and hold at +0.064 ns.

Setup at the slow corner and hold at the fast corner by path group at sign-off (mode ``func``; ``mbist`` reads
the same, ``shift`` the same hold). W1 to W5 were laid out again from main at 32a5c13's level file with their
options appended, after their first folders had been cleared; each rebuild gave its first run's cell count and
sign-off slacks exactly.

.. list-table::
   :header-rows: 1

   * - layout
     - setup ``core_clk``
     - setup ``fabric_clk``
     - setup ``asynchronous``
     - setup ``path``
     - hold ``core_clk``
     - hold ``fabric_clk``
     - hold ``asynchronous``
   * - V8
     - +0.464
     - +5.426
     - +1.473
     - +5.000
     - +0.075
     - +0.104
     - +0.129
   * - W1
     - +0.477
     - +5.728
     - +1.372
     - +4.898
     - +0.069
     - +0.098
     - +0.147
   * - W2
     - +0.353
     - +5.375
     - +0.859
     - +4.999
     - +0.045
     - +0.091
     - +0.172
   * - W3
     - +0.361
     - +5.380
     - +1.235
     - +4.432
     - +0.063
     - +0.116
     - +0.127
   * - W4
     - +0.214
     - +5.294
     - +1.269
     - +4.227
     - +0.050
     - +0.118
     - +0.136
   * - W5
     - +0.418
     - +5.380
     - +1.364
     - +4.549
     - +0.035
     - +0.114
     - +0.173
   * - W6
     - +0.497
     - +5.421
     - +1.785
     - +5.116
     - +0.064
     - +0.114
     - +0.176

W1 to W5, the final layouts (W6 below):

.. image:: short_outline_2_2_w1.png
   :width: 300
.. image:: short_outline_2_2_w2.png
   :width: 300
.. image:: short_outline_2_2_w3.png
   :width: 300
.. image:: short_outline_2_2_w4.png
   :width: 300
.. image:: short_outline_2_2_w5.png
   :width: 300

W6, the release candidate
-------------------------

Commit c2e65f8 sets W6's options in ``flow/levels/jujuy_sf_short.tcl``; ``make finish LEVEL=jujuy_sf_short``
on main rebuilt W6's final DEF exactly (sha256 87b57a54...).

Cells by class (40,877 placed, 40,269 without spares): removed -870, clock-gate copies 53, clock tree buffers
1,275, SRAM clock drivers and lead buffers 20, hold buffers 1,607, port buffers 333, scan_en tree 944, tie
cells 336, antenna diodes 13, setup repair 896, fanout 1,011, slew, capacitance and length 2,542, other 481.

Clock tree after the tree stage: buf_2 793, buf_4 183, buf_8 120, buf_16 79, buf_1 79, inv_2 10, inv_8 2 and
76 clock-gate copies; leaf drivers buf_2 751, buf_4 141, buf_1 36, buf_8 24, inv_2 10, buf_16 5. Clock power
after the tree 6.42 mW (``make clock-power``), 9.52 mW routed; sustained total 53.82 mW.

Clocks: insertion delay 1.869 ns, skew 0.561 ns, port registers -0.135 ns from the mean, SRAM leads 0.340 to
0.386 ns over 40 pins. Worst setup at sign-off +0.497 ns (half 1's read into its capture registers), hold
+0.064 ns (into half 1's write data). Hit-buffer read and products: half 0 +0.558 and +0.582 ns, half 1 +0.497
and +0.624 ns.

The ECO stage gave each input port whose nearest cell stood over 400 um from its pin a 2x buffer beside the
pin; only the scan inputs qualify::

   ECO 8 input ports took a buffer beside the pin: scan_in[0] (923 um), scan_in[1] (862 um), scan_in[2] (691 um),
   scan_in[3] (904 um), scan_in[4] (925 um), scan_in[5] (626 um), scan_in[6] (776 um), scan_in[7] (546 um)

The threshold comes from release 2.1's read-back of the derivative: every port under 250 um read within 0.005
ns of flat timing, the scan inputs (546 to 925 um) 0.006 to 0.022 ns. Sign-off's slack group, every mode at
both corners, passed on W5 and W6 with the buffers in place; the release run reads shift timing, fast-corner
hold, the chain order and the read-back on the release layout (run record ``release_2_2``).

.. image:: short_outline_2_2.png
   :width: 600

Not run: the tree stage of W4 for its power after the tree; a layout with the inverter-pair tree and the
sizing-only repair together, since W1 and W2's extra cells were hold buffers, which that repair does not
touch.
