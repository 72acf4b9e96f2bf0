ECO trial on release 2.0
========================

.. image:: eco_trial_2_0.png
   :width: 700

The metal-only ECO stage was judged on the release 2.0 layout at 6.667 ns in three attempts, and the trial
misses its setup bar of +0.333 ns on that layout. It stands in ``signoff/pending`` under the project key
``eco_trial_2_0_setup_slack``. As in release 1.2, the trial is not a release and its results are not handed over.

.. list-table::
   :header-rows: 1

   * - attempt
     - layout
     - channel patch (without the spine change)
     - full patch
   * - 1: spares assigned by distance (stage of commit ``369efa2``)
     - release 2.0 (``369efa2``, the layout of ``4827a42``)
     - -0.136 ns in the stage, -0.014 ns at sign-off; every other check passes
     - -0.287 ns in the stage
   * - 2: cells that tap nets with little slack placed beside the nets' drivers (stage of commit ``0929af5``)
     - release 2.0
     - -0.136 ns in the stage (unchanged)
     - -0.248 ns in the stage
   * - 3a: clusters at the lanes' peak and radius registers, all eight lane clusters moved (commit ``b75d757``,
       stage of ``9bed5c3``)
     - not a release: 41,161 placed cells, skew 0.699 ns, clock power 10.49 mW
     - +0.368 ns in the stage
     - +0.369 ns in the stage, +0.417 ns at sign-off; 12 sign-off groups pass; the result's clock check fails
       on the layout's skew
   * - 3b: as 3a with only lane 2's channel cluster moved (commit ``c5aba48``, stage of ``0929af5``)
     - not a release: 41,044 placed cells, hold -0.011 ns at sign-off
     - +0.421 ns in the stage
     - +0.421 ns in the stage, +0.359 ns setup at sign-off; the result's checks pass; sign-off ``slack``
       fails on the layout's own hold miss

The first picture shows the channel patch on the release layout (attempt 1); the second, below, the full patch
of attempt 3b. The best figures on the release layout are -0.014 ns at sign-off for the channel patch and
-0.248 ns in the stage for the full patch.

The cause lies in the release layout's spare places, not in the stage. Lane 2's maximum search sits at the east
end of its banks, 170 um from ``lane2_channel``, the nearest cluster, so its change runs out to the spares and
back over 340 um on single-strength gates. Lane 0's radius registers lie 800 um from its base terms, and the
nearest cluster to the radius gate that its product-stage change taps (``_47326_``, +0.54 ns of slack) is
``intake_rt0``, 197 um away; the branch loads that gate's net on the radius product's path. Clusters placed at
those registers (attempt 3) let both patches pass, but both layouts came out 235 to 352 placed cells above the
release layout, which leaves 191 under its goal, and each missed a further bar of the release (skew and clock
power, or hold). The extra cells came from the setup repair on the global routes, which starts from the
placement that the clusters change (812 buffers inserted on S2 against 339 on the release layout, and 1,340
fanout repeaters against 908, spread over the whole die), not from the clusters' own sites. The release
keeps its layout (specification, section Spare cells of release 2.0).

Attempt 2: spares assigned by slack
-----------------------------------

The stage now reads the setup slack of every released net that the mapped patch may tap, on the released
layout (``flow/metal_eco_slacks.tcl``), and a cell that taps a net with less than 1 ns places itself beside that
net's driver instead of at the mean of its pins. On the release layout, with the patched copies of attempt 1::

   make metal-eco ECO_BASE=build/Y3 ECO_PATCH=tests/cases/eco_trial.patch ECO_BUILD=build/eco10/full ECO_COMMIT=4827a42

   Spares used by cluster (reach 200 um, farthest 196.9 um):
   Taps of released nets under 1 ns of setup slack, each cell beside the driver:
     spare_intake_rt0_nand2_1      196.9 um from the drivers of _22130_ +0.537 ns
     spare_intake_rt0_nor2_1       188.6 um from the drivers of u_core.u_votes.g_lane\[0\].u_lane.in_r\[8\] +0.813 ns
     spare_lane1_spine_nand2_0     104.0 um from the drivers of _21067_ +0.666 ns
     spare_lane2_neg_nor2_1        161.0 um from the drivers of _10974_ +0.950 ns
     spare_lane3_spine_nand2_1     124.8 um from the drivers of _19034_ +0.569 ns
     ...
   func   slow         +0.395   -0.248       +0.171   +0.171          -0.248          0.000
   TIMING FAIL: setup -0.248 ns in func at slow, under +0.333

Lane 0's radius cells moved from ``seed_0`` (340 um from ``_47326_``) to ``intake_rt0`` (197 um), and lane 0's
``product_radius_high[19]`` went from -0.287 to +0.152 ns; lane 3's ended at +0.250 ns. The worst endpoint is
now lane 2's ``peak_count[0]`` at -0.248 ns: every cluster lies 161 um or more from its gates. The channel patch
taps one net under 1 ns (``_10974_``, lane 2's maximum search) and gives -0.136 ns as in attempt 1. A slack
file with a value that is no number, or with no slack at all, stops the assignment::

   eco_assign: error: /tmp/bad_slacks.txt:2: slack is no number: '_10974_ notanumber'
   eco_assign: error: /tmp/empty_slacks.txt: no slack read

Attempt 3: clusters at the registers
------------------------------------

.. image:: eco_trial_2_0_moved.png
   :width: 700

Two layouts (S1 and S2 in run record ``speed_grade_2_0``) placed the lane clusters at the registers that the
trial's changes feed and tap: ``laneN_channel``
at the median place of lane N's ``peak_count`` and ``peak_bin`` registers and ``laneN_spine`` at that of its
``in_r`` registers. Layout 3a moved all eight; layout 3b kept each channel cluster of release 1.2 unless the
peak registers lay more than 100 um from it (lanes 0, 1 and 3 lie within 86, 3 and 56 um), so it moved lane 2's
channel cluster and the four spine clusters. Each was built from a clean clone with ``make signoff
SIGNOFF_FLAGS=--release`` at eight threads.

On layout 3a the assignment by distance refused the full patch: a nand2 and a nor2 placed at the mean of their
pins, near (815, 860) um between lane 0's radius and valid registers, had no spare within 200 um. With the
assignment by slack every tap of a net under 1 ns lies 5 to 59 um from its driver, the farthest spare 124 um
from its place. The stage routed it with one round of the clock spacing check (one wire 0.430 um from a clock
wire against 0.440 um), and timing held at the released figures::

   ECO edit: 28 new nets, 29 spares, 76 nets with changed pins
   ECO clock spacing round 1: 1 nets routed again around 1 clock wires
   CLOCK SPACING PASS
   ECO DRC: 0 violations
   func   slow         +0.368   +0.369       +0.153   +0.153           0.000          0.000
   func   fast         +2.016   +2.015       +0.071   +0.071           0.000          0.000

Sign-off's 12 layout groups passed on the result (setup +0.417 ns, hold +0.074 ns). ``make metal-eco-checks``
failed on the clock check, whose skew of 0.699 ns belongs to the layout itself, and the layout's release run
failed the cell goal (41,161), the skew and the sustained clock power (10.490 mW against 10.4 mW). Its tree
spread the registers' clock arrivals over 0.418 ns, against 0.271 ns in the release layout, with a
``buf_2`` at the third level of the core tree in front of the refit's and the intake's leaves.

Layout 3b passed the clock check (skew 0.581 ns) and read 6.31 mW of clock power after the tree against the
release layout's 6.51 mW. Both patches pass the stage on it. The full patch (commit ``0929af5``'s stage)::

   Spares used by cluster (reach 200 um, farthest 138.5 um)
   ECO clock spacing round 1: 2 nets routed again around 5 clock wires
   ECO route: 41268 nets held, 2 nets under eco_clock_spacing
   CLOCK SPACING PASS
   ROUTES nets with changed wires: 199, of which 76 edited and 123 moved by the router
   func   slow         +0.421   +0.421       +0.133   +0.133           0.000          0.000
   func   fast         +1.947   +1.946       +0.058   +0.058           0.000          0.000
   TIMING PASS: setup at least +0.333 ns and hold at least +0.050 ns after the ECO in every mode and corner

``make metal-eco-checks`` passed (clock spacing with its planted fault, clocks, scan shift, BIST), and sign-off
passed 11 of its 12 layout groups; ``slack`` failed on the layout's own hold miss, which the change does not
touch::

   fail hold/func/fast_1p32V_m40C: -0.011032 ns (at least 0), u_core.u_votes.g_lane[2].u_lane.u_bank_pos.u_collar.command[6]$_DFF_PP0_/Q
        to u_core.u_votes.g_lane[2].u_lane.u_bank_pos.u_macro/A_BIST_ADDR[0]; 6 of 14254 endpoints miss

The layout's release run gave SIGNOFF FAIL on ``slack`` (that hold miss, in every mode) and ``goals`` (41,044
placed cells against 41,000, hold). The flow had read +0.058 ns of hold there with the kit's Liberty.

Two faults of the stage came to light on these layouts and are mended: the router left new wires closer to a
held clock wire than the rule (DRT-9933), and moved neighbouring nets, which carry no rule, within 0.215 um of
clock pad nets (rule 0.440 um). The stage now runs the result's clock spacing check itself, on every net whose
wires changed, and routes each faulting net again under the rule with every other wire held and the clock
wire's rule area blocked (specification, section Metal-only ECO stage). The channel patch on layout 3b needed
that hold of the other wires: with only the clock nets held, three rounds each moved further nets into the
clock pads' spacing beside lane 0's bank, and the stage stopped.

Attempt 1: spares assigned by distance
--------------------------------------

The rest of this record is the first attempt, on commit 369efa2, with the signal pins at their release 1.2
places, the placement without the buffers of the timing-driven placement, and the registers behind the
core-clock input ports given more hold margin (RTL frozen at 62d704d, built at eight threads, 32 spare clusters
of 19 cells, 608 spares). Two patches were run, each through the stage once.

- The channel patch ``tests/cases/eco_trial_channel.patch`` is routed with no DRC fault and keeps the clock
  spacing, and its checks, the patched bench, the hand-off's checks, the read-back and 11 of the 12 sign-off groups pass.
  It fails on timing: lane 2's ``peak_count[0]`` ends at -0.136 ns of setup on the router's extraction and at
  -0.014 ns at sign-off, in ``func`` and ``mbist`` at the slow corner, against the goal of +0.333 ns.
- The full trial patch ``tests/cases/eco_trial.patch`` is no longer refused: every lane's product-stage change
  finds its nand2 and nor2 spares within 200 um. It routes with no DRC fault and keeps the clock spacing, but
  its setup ends at -0.287 ns at lane 0's ``product_radius_high[19]``.

Against the earlier layout
~~~~~~~~~~~~~~~~~~~~~~~~~~

The last judgement ran on a build of 1cbe90e, which placed with the timing-driven placement's buffers. The
patches, the synthesis and the stage are the same. Synthesis inputs other than the two patched RTL files hash as
in the release layout's synthesis stamp, and the patched copy synthesizes to 31,631 cells, as before.

.. list-table::
   :header-rows: 1

   * - figure
     - 1cbe90e
     - 369efa2
   * - released cells in the database
     - 141,589
     - 140,588
   * - clock-gate enables compared, clock nets held by the route
     - 86, 1,323
     - 79, 1,335
   * - full patch
     - refused: 3 nand2 and 3 nor2 wanted from ``lane3_spine``, which has 2 of each
     - assigned (farthest spare 180.3 um), routed; setup -0.287 ns
   * - channel patch: spares used
     - 21, a21oi 1, inv_2 1, nor2 2 from each lane's channel cluster
     - 21, lane 0's from ``lane0_neg`` and lane 2's second nor2 from ``lane2_neg``
   * - channel patch: nets with changed wires
     - 81 (52 edited, 29 moved)
     - 131 (53 edited, 78 moved)
   * - channel patch: closest new wire to a ruled clock wire
     - 1.270 um (rule 0.440)
     - 0.579 um (rule 0.440)
   * - channel patch: setup slow, hold fast (``func``, router's extraction), before and after
     - +0.409 / +0.409, +0.070 / +0.070 ns
     - +0.395 / -0.136, +0.058 / +0.058 ns
   * - channel patch: sign-off setup, hold
     - +0.465, +0.076 ns
     - -0.014, +0.054 ns
   * - channel patch: lane 2's ``peak_count[0]`` setup, released and after
     - +1.501 / +0.870 ns
     - +1.562 / -0.136 ns

The patches
-----------

- Lane maximum, in every lane: a lane whose best bin holds a single vote reports a count of 0
  (``peak_count`` in ``rtl/jsf_lane.sv``), as in release 1.2's trial.
- AHB slave: the register ``fabric_wait`` on ``hclk`` gives ID and STATUS one wait state.
- Full patch only: a hit whose drift radius is 24 mm (192 in 1/8 mm) or more casts no vote
  (``product_valid`` of each lane's product stage), with a radius-limit part in the test ``eco_trial``.
- Both carry the matching reference model, bench model, interface rules, unit benches and edge vectors. The
  channel patch drops every radius-limit part, so its vectors differ from the release's in one edge segment
  only, and its virus vectors are the release's.

Channel patch
-------------

Run from the repository's root, on CPUs 8 to 13, eight threads, sign-off with four jobs::

   make metal-eco ECO_BASE=build/Y3 ECO_PATCH=tests/cases/eco_trial_channel.patch ECO_BUILD=build/eco5/channel ECO_COMMIT=369efa2
   make metal-eco-checks ECO_BASE=build/Y3 ECO_PATCH=tests/cases/eco_trial_channel.patch ECO_BUILD=build/eco5/channel ECO_COMMIT=369efa2
   signoff run signoff/jujuy_sf_eco.toml --only frozen,equiv,slack,electrical,clocks,routing,drc,lvs,antenna,parasitics,corners,placement \
       -j 4 -D base=build/Y3 -D eco=build/eco5/channel --out build/eco5/signoff
   cd build/eco5/channel/project && make simulate TEST=eco_trial && make simulate TEST=sustained

``build/Y3`` is a layout whose final DEF is byte for byte that of a build of 369efa2, and the patched copy
starts from 369efa2.

Mapping and spares
~~~~~~~~~~~~~~~~~~

The mapping changes the same points as on the earlier layout: 4 registers' next state changed of 6,399 (``peak_count[0]`` of each
lane), 1 output of 295 (``ahb_hreadyout``), no reset, macro input or clock-gate enable (79 compared), and one new
register, ``u_ahb.fabric_wait`` on ``hclk``. The patch maps to 20 gates and one flop (a21oi 4, inv_2 5, nand2 1,
nor2 10), proved equal to the patched netlist before routing (``eco_check: PASS: 16214 compare points``). Five
pins are rewired, the four ``peak_count[0]`` D pins and the input of the repeater in front of the
``ahb_hreadyout`` port buffer. No SRAM data or mask pin changes.

.. list-table::
   :header-rows: 1

   * - cluster
     - spares used
   * - ``ahb``
     - sdfrbp_1 1, inv_2 1, nand2 1, nor2 2
   * - ``lane0_neg``, ``lane1_channel``, ``lane3_channel``
     - a21oi 1, inv_2 1, nor2 2 each
   * - ``lane2_channel``, ``lane2_neg``
     - a21oi 1, inv_2 1, nor2 1; nor2 1
   * - total
     - 21 (a21oi 4, inv_2 5, nand2 1, nor2 10, flop 1), the farthest 180.3 um from its cell

Route
~~~~~

::

   ECO edit: 20 new nets, 21 spares, 53 nets with changed pins
   ECO route: 1335 clock nets held, 53 nets under eco_clock_spacing
   ECO DRC: 0 violations
   ECO cells: all 140588 as released
   ROUTES 41338 nets released, 41358 now: 20 new, 0 gone, 30 with changed pins
   ROUTES nets with changed wires: 131, of which 53 edited and 78 moved by the router
   CLOCK SPACING 3155 new shapes of 130 changed signal nets against 73 clock nets with a non-default rule (3607 shapes as released)
   CLOCK SPACING closest: spare_lane2_neg_low to u_core.u_votes.g_lane_2_.u_lane.u_clock_gate.u_cell_leaf_10_pad32767 on Metal3, 0.579 um against 0.440 um
   CLOCK SPACING PASS

The router wrote 4.3 um of wire of 4 nets, beside pins, without the rule's spacing (TAPER), and the clock
spacing check passes on every shape.

Timing
~~~~~~

``make metal-eco`` fails at its timing step, the last one, after writing the routed result::

   mode   corner setup before    after  hold before    after setup TNS after hold TNS after
   func   slow         +0.395   -0.136       +0.171   +0.171          -0.136          0.000
   func   fast         +1.933   +1.933       +0.058   +0.058           0.000          0.000
   shift  slow         +5.397   +5.397       +0.171   +0.171           0.000          0.000
   shift  fast         +6.153   +6.153       +0.058   +0.058           0.000          0.000
   mbist  slow         +0.395   -0.136       +0.171   +0.171          -0.136          0.000
   mbist  fast         +1.933   +1.933       +0.058   +0.058           0.000          0.000
   SRAM banks: the edit reaches no data or mask pin
   TIMING FAIL: setup -0.136 ns in func at slow, under +0.333
   TIMING FAIL: setup -0.136 ns in mbist at slow, under +0.333

One endpoint is under +0.333 ns, lane 2's ``peak_count[0]``; the next is the released worst, +0.395 ns at
``half_capture[0][19]``. The four ``peak_count[0]`` endpoints at the slow corner, released and after the patch:

.. list-table::
   :header-rows: 1

   * - lane
     - register at
     - cluster at
     - 369efa2
     - 1cbe90e
   * - 0
     - (458, 1070) um
     - ``lane0_neg`` (381, 1058) um
     - +1.159 / +0.712 ns
     - +1.354 / +0.681 ns
   * - 1
     - (376, 605) um
     - ``lane1_channel`` (385, 620) um
     - +1.193 / +0.942 ns
     - +1.152 / +0.860 ns
   * - 2
     - (1454, 1081) um
     - ``lane2_channel`` (1294, 1119) um
     - +1.562 / -0.136 ns
     - +1.501 / +0.870 ns
   * - 3
     - (1325, 627) um
     - ``lane3_channel`` (1292, 620) um
     - +1.346 / +0.703 ns
     - +1.402 / +0.717 ns

In the earlier layout lane 2's register and the end of its maximum search lay at x 1252 um, beside the cluster.
In the release layout they lie at x 1445 to 1454 um, so the patch's two gates in the clusters put about 160 um
of wire on the path twice, out and back: ``_36170_`` now drives the spare nor2 in ``lane2_neg`` (0.028 pF, 0.52
ns) and the spare a21oi in ``lane2_channel`` drives the register (0.030 pF, 0.40 ns). The endpoint
loses 1.70 ns to the patch, against 0.63 ns in the earlier layout::

   u_core.u_votes.g_lane[2].u_lane.sum_count[2][2]$_DFF_PP0_/CLK   1.879
   ...
   _36162_/Y (sg13g2_inv_1)                                             6.593
   _36170_/Y (sg13g2_o21ai_1)             2 loads 0.028 pF slew 0.360   7.117
   spare_lane2_neg_nor2_1/Y (sg13g2_nor2_1)                             7.427
   spare_lane2_channel_a21oi_0/Y (sg13g2_a21oi_1)                       7.829
   data arrival 7.831, required 7.695, slack -0.136 (func, slow)

The stage mends timing only with a second pass of rewiring, spare buffers and spare delay cells (``ECO_REPAIR``);
none was written for this layout.

Checks
~~~~~~

``make metal-eco-checks`` passes. In each of the three modes the skew is 0.574 ns over 6,395 sinks (limit 0.6
ns), the insertion delay 1.965 ns, and the SRAM clock leads 0.321 to 0.368 ns at the slow corner::

   CLOCK SPACING PASS
   DAMAGE _01492_: a Metal2 wire ( 1291220 1174740 ) ( * 1176740 ) beside clock net u_core.u_votes.g_lane_2_.u_lane.u_clock_gate.u_cell_leaf_9_pad32766, 0.3 um from its edge
   CLOCK SPACING FAULT _01492_ on Metal2 at (1291.120, 1174.640) is 0.000 um from clock net u_core.u_votes.g_lane_2_.u_lane.u_clock_gate.u_cell_leaf_9_pad32766, rule 0.560 um
   CLOCK SPACING FAULT _01492_ on Metal2 at (1291.120, 1174.640) is 0.300 um from clock net u_core.u_votes.g_lane_2_.u_lane.u_clock_gate.u_cell_leaf_9_pad32766, rule 0.560 um
   CLOCKS PASS
   SCAN TRACE PASS: 8 chains, 6463 flops
   SCAN_SHIFT PASS on final: 8 chains, 6463 flops, 4 captures, none differ
   MBIST_NETLIST PASS on final: done in 5651 core cycles, fail 0, flags 000 as expected
   ECO CHECKS PASS

The planted wire is reported three times, once per shape it is measured against. Two of those give 0.000 um:
the planted piece touches another shape of that clock net there.

Sign-off
~~~~~~~~

Sign-off on the result, 14 minutes with four jobs::

   PASS  placement    3 of 3 items passed
   PASS  antenna      1 of 1 items passed
   PASS  frozen       3 of 3 items passed
   PASS  electrical   28 of 28 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  corners      15 of 15 items passed
   FAIL  slack        61 of 63 items passed
   PASS  drc          3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          12 of 12 items passed
   PASS  clocks       24 of 24 items passed
   figures: die_area_um2=3.4371e+06 core_area_um2=3.2453e+06 cell_area_um2=7.4681e+05 wire_length_um=3.0675e+06 period_ns=6.667 setup_slack_ns=-0.014147 hold_slack_ns=0.053581
   SIGNOFF FAIL jujuy_sf_eco (not signed off): 11 passed; failed: slack

``frozen`` finds no change to the base layers, pins or outline, ``equiv`` proves the routed netlist equal to the
patched copy's synthesis, and no antenna needed a diode. Sign-off's extraction leaves lane 2's path 0.12 ns
more slack than the router's.

The ``slack`` group fails on one endpoint::

   fail setup/func/slow_1p08V_125C: -0.014147 ns (at least 0), u_core.u_votes.g_lane[2].u_lane.sum_count[2][2]$_DFF_PP0_/Q to u_core.u_votes.g_lane[2].u_lane.peak_count[0]$_DFF_PP0_/D; 1 of 14261 endpoints miss, by 0.01415 ns in all
   fail setup/mbist/slow_1p08V_125C: -0.014147 ns (at least 0), the same path

The goals were judged in a run of their own, from inside the patched copy, so that ``bench`` compiles the
patched RTL and bench::

   cd build/eco5/channel/project
   signoff run signoff/jujuy_sf_eco.toml --only placement,slack,bench,goals -j 4 -D base=<root>/build/Y3 -D eco=<root>/build/eco5/channel
   PASS  bench        17 of 17 items passed
   PASS  placement    3 of 3 items passed
   FAIL  slack        61 of 63 items passed
   FAIL  goals        6 of 7 items passed
           fail setup_slack_ns: -0.014147 (at least 0.333)

The goals: 453 cycles a seed and 525 of worst latency (at most 470 and 560), 3.4371e+06 um2 of die, 6.667 ns,
40,809 placed cells (at most 41,000), hold +0.054 ns (at least +0.050) pass; setup -0.014 ns (at least +0.333)
fails.

Bench
~~~~~

The patched copy's bench, at 6.667 ns: ``eco_trial`` and ``sustained`` give BENCH PASS (453 cycles a seed, 525
cycles of worst latency, as released). ``eco_trial`` on the released RTL with the patched bench gives BENCH FAIL
with 20 errors, among them ``AHB read of 004 took 0 wait states, expected 1`` and segment mismatches where a
seed whose best bin holds one vote was expected empty. The released bench on the patched RTL fails
``sustained`` with 3 errors (``fabric register answered after 1 wait states, expected none``), as it should.

Hand-off
~~~~~~~~

The hand-off of the result was built in the patched copy, whose gate-level workload runs need the patched
bench::

   cd build/eco5/channel/project
   make handoff HANDOFF_FROM=<root>/build/eco5/channel HANDOFF=<root>/build/eco5/handoff
   make handoff-readback HANDOFF_FROM=<root>/build/eco5/channel HANDOFF=<root>/build/eco5/handoff

``make handoff`` built all 50 files of the folder in 23 minutes, beside the sign-off run. Its checks on the
result::

   RESET_X PASS on final: no unknown control output in 465 samples over 2551 ns
   SCAN_SHIFT PASS on final: 8 chains, 6463 flops, 4 captures, none differ
   SCAN_FAULT PASS on final_fault: chain 3 found broken by the tracer and the simulation, all others pass
   MBIST_NETLIST PASS on final: done in 5651 core cycles, fail 0, flags 000 as expected
   MBIST_FAULT PASS on final_fault: memory 9 reported failing alone, done in 5651 core cycles, fail 1, flags 200 as expected
   POWER RATIO PASS: virus 116.783 mW / sustained 54.395 mW = 2.147, minimum 1.30
   CLOCK POWER PASS: sustained clock network 10.145 mW, limit 10.40 mW
   SUSTAINED POWER PASS: sustained total 54.395 mW, limit 55.00 mW
   IR DROP PASS: at 1.25 x virus power VDD 18.80 mV, VSS 19.69 mV, limit 24.00 mV; at 1.00 x VDD 15.04 mV, VSS 15.75 mV, limit 19.20 mV
   EM PASS: worst ratio 0.782 (VDD Metal1 grid), limit scale 1.00

The abstract keeps the release's size (2104.8 by 1632.96 um) and its 691 pins.

The read-back on its views, 18 minutes::

   LEF PINS 691, DEF PINS 691
   LEF PINS largest difference in centre or size: 0.0000 um (none)
   CAND func_slow: 192 of 192 bits pass one stage-1 and one stage-2 register, worst slack between them 1.797 ns; model arcs from cand_in: 0
   CAND func_fast: 192 of 192 bits pass one stage-1 and one stage-2 register, worst slack between them 0.586 ns; model arcs from cand_in: 0
   READBACK PASS: 0 faults

The largest difference between a Liberty model and flat timing, the core reset aside (an asynchronous input
under a maximum delay, 0.763 ns slow and 0.304 ns fast in ``func`` and ``mbist``, listed as a note), is 13.8 ps
at ``scan_in[3]`` at the slow corner.

Full patch
----------

Run on the release layout, once::

   make metal-eco ECO_BASE=build/Y3 ECO_PATCH=tests/cases/eco_trial.patch ECO_BUILD=build/eco5/full ECO_COMMIT=369efa2

The mapping gives 28 gates and one flop (a21oi 4, inv 5, nand2 5, nor2 14) with 8 changed registers, the
``peak_count[0]`` and ``product_valid`` of each lane, as before. The assignment no longer refuses it. The spine
clusters of the release layout sit at (823, 718), (750, 333), (728, 612) and (951, 280) um, and the seed cluster
``seed_0`` at (853, 1111) um, and each lane's nand2 and nor2 find free spares within 200 um of the places the
assignment gives them, the mean of the pins each connects:

.. list-table::
   :header-rows: 1

   * - lane
     - ``product_valid`` register
     - product-stage spares
   * - 0
     - (591, 624) um
     - ``seed_0`` nand2, nor2
   * - 1
     - (588, 601) um
     - ``lane1_spine`` nand2, nor2
   * - 2
     - (909, 609) um
     - ``lane0_spine`` nand2, nor2
   * - 3
     - (1041, 597) um
     - ``lane3_spine`` nand2, nor2

The other cells use ``ahb``, ``lane0_neg``, ``lane1_channel``, ``lane2_channel``, ``lane2_neg`` and
``lane3_channel``, 29 spares in all, the farthest 180.3 um from its cell. The route::

   ECO edit: 28 new nets, 29 spares, 78 nets with changed pins
   ECO route: 1335 clock nets held, 78 nets under eco_clock_spacing
   ECO DRC: 0 violations
   ECO cells: all 140588 as released
   CLOCK SPACING 6089 new shapes of 263 changed signal nets against 73 clock nets with a non-default rule (8391 shapes as released)
   CLOCK SPACING PASS

and the timing step fails::

   func   slow         +0.395   -0.287       +0.171   +0.171          -0.511          0.000
   mbist  slow         +0.395   -0.287       +0.171   +0.171          -0.511          0.000
   TIMING FAIL: setup -0.287 ns in func at slow, under +0.333

(``shift`` and the fast corner keep their released figures, hold +0.058 ns fast.) Eight endpoints are under
+0.333 ns at the slow corner in ``func``: lane 0's ``product_radius_high[19]`` -0.287, ``[18]`` -0.047,
``[17]`` +0.052, ``[15]`` +0.225 ns, lane 2's ``peak_count[0]`` -0.177 ns and ``product_radius_high[19]``
+0.065 and ``[18]`` +0.125 ns, lane 3's ``product_radius_high[19]`` +0.302 ns. Lane 0's worst path starts at
``in_r[6]``: the net of ``_47326_`` that carries it now also feeds the radius limit's nand2 in ``seed_0``, about
490 um north of lane 0's ``product_valid`` register, and drives 0.090 pF at 0.84 ns of slew. The full
patch's result was not taken further: no checks, sign-off, bench or hand-off.

Failures shown
--------------

- On the release layout both patches fail the stage's timing step in every attempt: the channel patch by 0.469
  ns and the full patch by 0.620 ns (attempt 1) and 0.581 ns (attempt 2) under +0.333 ns, each at the slow
  corner in ``func`` and ``mbist``.
- Sign-off's ``slack`` group and the ``setup_slack_ns`` goal fail on the channel patch's result (-0.014 ns).
- The layouts of attempt 3 fail the release's bars: 3a the cell goal, the clock check's skew and the clock power
  check; 3b the cell goal and sign-off hold. The result of the full patch on 3a fails the clock check with its
  base, and on 3b sign-off ``slack`` with its base.
- The planted clock-spacing wire fails the check at that wire, as it should, on attempt 1's channel result and
  attempt 3's full results.
- ``eco_trial`` fails on the released RTL (20 errors), and the released bench fails on the patched RTL.

SRAM data pins
--------------

``tests/cases/eco_sram_pin.patch`` (bits 15 and 21 of every bank's write data XORed with two address bits) was
run on the release layout as on release 1.2, and the mapping refuses it in the same way::

   make metal-eco ECO_BASE=build/Y3 ECO_PATCH=tests/cases/eco_sram_pin.patch ECO_BUILD=build/eco11/sram ECO_COMMIT=4827a42
   eco_map: error: macro pin u_core.u_votes.g_lane\[0\].u_lane.u_bank_neg.u_macro/B_DIN[21]: no hold cell in
   front of it feeds only pins that change the same way (chain: sg13g2_buf_1); the stage never connects a
   changed signal at an SRAM data or mask pin itself

Not checked
-----------

- No repair pass (``ECO_REPAIR``) was written. On the release layout lane 2's gates lie 161 um or more from
  every cluster; a spare buffer in the cluster would drive only the leg back to the register, while the leg out
  stays on the released single-strength gate (``_36170_``, an o21ai_1), which lost 0.52 ns there in attempt 1.
- On the release layout the full patch's result was not checked, signed off, simulated or handed off.
- On the layouts of attempt 3, neither result was handed off, and the patched copy's bench, ``goals`` and the
  sign-off groups outside the 12 layout groups were not run on them; the channel patch's results were judged by
  the stage alone.
- Sign-off groups outside the 12 above and ``bench`` and ``goals`` (coverage, mutants, gate-level simulation,
  rtl, power, IR and the rest) were not run on attempt 1's channel result. Its power and IR figures come from
  the hand-off's own checks.
