ECO trial on release 2.0
========================

.. image:: eco_trial_2_0.png
   :width: 700

The metal-only ECO stage was judged on the release 2.0 layout at 6.667 ns (commit 1cbe90e, RTL frozen at
62d704d, built at eight threads, 32 spare clusters of 19 cells, 608 spares). Two patches were run. The full
trial patch ``tests/cases/eco_trial.patch``, with its change in the lanes' vote product stage, is refused by
the spare assignment. The channel patch ``tests/cases/eco_trial_channel.patch`` is the same trial without
that change, and was taken through the stage, its checks, sign-off, the patched copy's bench and the
hand-off. As in release 1.2, the trial is not a release and its result is not handed over.

An earlier run on the release candidate (a build of d5fd6cb, which differs from the release layout only in a
few SRAM clock pad cells) failed the stage's clock spacing check. The stage now routes the changed nets
under the clock rule's spacing, and the release layout's result passes it (below).

The picture shows the centre of the block after the channel patch (``make metal-eco-picture`` with the window
300 to 1350 um by 380 to 760 um): the used spares of lanes 1 and 3 in magenta, the rewired ``peak_count[0]``
registers in cyan, the changed nets in green, and the cluster ``lane3_spine`` between them, the spine cluster
nearest the lanes' product stage.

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

Full patch refused
------------------

Run on the release layout::

   make metal-eco ECO_BASE=build/L9 ECO_PATCH=tests/cases/eco_trial.patch ECO_BUILD=build/eco4/full ECO_COMMIT=1cbe90e

The mapping gives 28 gates and one flop (a21oi 4, inv 5, nand2 5, nor2 14) with 8 changed registers, the
``peak_count[0]`` and ``product_valid`` of each lane. Each lane's ``product_valid`` change is one nand2 and one
nor2. The assignment then stops, as on the candidate::

   eco_assign: error: not enough spares in reach:
     the patch needs 5 nand2 spares (sg13g2_nand2_1) and 6 free ones are within 200 um of the cells that need them; 3 cells near (828, 536) um have 2 in reach (lane3_spine)
     the patch needs 14 nor2 spares (sg13g2_nor2_1) and 33 free ones are within 200 um of the cells that need them; 3 cells near (819, 537) um have 2 in reach (lane3_spine)

The assignment places each patch cell at the mean of the pins it connects. The product-stage cells land
between the ``product_valid`` registers (y about 620 to 660 um) and the drivers of ``in_r`` further south.
Distances from those places to the nearest free spares of their type, the same on the release layout as on
the candidate:

.. list-table::
   :header-rows: 1

   * - lane
     - ``product_valid`` register
     - nand2, nor2 placed at
     - nearest spine spares
     - next spine spares
   * - 0
     - (701, 650) um
     - (738, 661), (746, 664)
     - ``lane3_spine`` 183, 179 um
     - ``lane1_spine`` 350, 344 um
   * - 1
     - (705, 627) um
     - (661, 449), (676, 451)
     - ``lane2_spine`` 198, 196 um
     - ``lane3_spine`` 313, 303 um
   * - 2
     - (872, 631) um
     - (817, 486), (800, 491)
     - ``lane3_spine`` 174, 183 um
     - ``lane2_spine`` 229, 229 um
   * - 3
     - (929, 620) um
     - (928, 460), (909, 457)
     - ``lane3_spine`` 168, 171 um
     - ``lane2_spine`` 264, 248 um

Lanes 0, 2 and 3 need three nand2 and three nor2 from ``lane3_spine``, which has two of each; lane 1 reaches
``lane2_spine`` alone. The four spine clusters sit at (904, 1285), (848, 993), (747, 269) and (919, 630) um, so
only ``lane3_spine`` is near the product stage, 14 um from lane 3's register and 219 um from lane 0's. The
reach of 200 um and the spare list stay as they are. Moving the spine clusters onto the lanes' valid registers
was tried in five layouts and cost 450 to 640 placed cells, over the 41,000-cell goal, so the layout stays and
this refusal is the result of the full patch.

Channel patch
-------------

Run from the repository's root, on CPUs 8 to 13, eight threads, sign-off with four jobs::

   make metal-eco ECO_BASE=build/L9 ECO_PATCH=tests/cases/eco_trial_channel.patch ECO_BUILD=build/eco4/channel ECO_COMMIT=1cbe90e
   make metal-eco-checks ECO_BASE=build/L9 ECO_PATCH=tests/cases/eco_trial_channel.patch ECO_BUILD=build/eco4/channel ECO_COMMIT=1cbe90e
   signoff run signoff/jujuy_sf_eco.toml --only frozen,equiv,slack,electrical,clocks,routing,drc,lvs,antenna,parasitics,corners,placement \
       -j 4 -D base=build/L9 -D eco=build/eco4/channel --out build/eco4/signoff
   cd build/eco4/channel/project && make simulate TEST=eco_trial && make simulate TEST=sustained

The patched copy starts from 1cbe90e, the release commit. Every synthesis input that the patch leaves alone
hashes as in the release layout's synthesis stamp.

Mapping
~~~~~~~

Synthesis of the patched copy gave 31,631 cells (6,400 registers) against the release's 31,640 (6,399).

.. list-table::
   :header-rows: 1

   * - compare points
     - compared
     - changed
   * - register next state (functional mode)
     - 6,399
     - 4 (``peak_count[0]`` of each lane)
   * - register reset
     - 6,399
     - 0
   * - outputs
     - 295
     - 1 (``ahb_hreadyout``)
   * - macro input pins
     - 3,040
     - 0
   * - clock-gate enables
     - 86
     - 0
   * - new registers
     -
     - 1 (``u_ahb.fabric_wait``, on ``hclk``)

The patch maps to 20 gates and one flop, proved equal to the patched netlist before routing (``eco_check: PASS:
16221 compare points``). Five pins are rewired, the four ``peak_count[0]`` D pins and the input of the repeater
in front of the ``ahb_hreadyout`` port buffer. No SRAM data or mask pin changes.

.. list-table::
   :header-rows: 1

   * - cluster
     - spares used
   * - ``ahb``
     - sdfrbp_1 1, inv_2 1, nand2 1, nor2 2
   * - ``lane0_channel`` to ``lane3_channel``
     - a21oi 1, inv_2 1, nor2 2 each
   * - total
     - 21 (a21oi 4, inv_2 5, nand2 1, nor2 10, flop 1), the farthest 147.6 um from its cell

Clock spacing
~~~~~~~~~~~~~

The stage holds the clock nets as special nets while it routes, so that no clock wire moves. The router then
kept only the layers' own spacing from them, since a rule's spacing binds it on the net that carries the rule.
The stage as it was gave, on the release layout, the same seven faults as on the candidate (three of the
fault lines shown)::

   CLOCK SPACING 944 new shapes of 54 changed signal nets against 86 clock nets with a non-default rule (861 shapes as released)
   CLOCK SPACING closest: net1921 to clknet_0_hclk on Metal2, 0.275 um against 0.560 um
   CLOCK SPACING FAULT _11113_ on Metal5 at (373.465, 1107.020) is 0.430 um from clock net clknet_1_0__f_clock_trunk9482, rule 0.440 um
   CLOCK SPACING FAULT net1921 on Metal3 at (1576.220, 259.040) is 0.220 um from clock net clknet_0_hclk, rule 0.440 um
   CLOCK SPACING FAULT net1921 on Metal2 at (1576.215, 259.415) is 0.275 um from clock net clknet_0_hclk, rule 0.560 um
   CLOCK SPACING FAIL: 7 places

``net1921``, the fabric reset that now reaches the spare flop's RESET_B, passed the root of the ``hclk`` tree
at the ``ahb`` cluster at 0.22 um on Metal3 and 0.275 um on Metal2, and ``_11113_``, a lane 0 input of the
changed logic, passed a core clock trunk 10 nm inside the rule on Metal5.

The stage now gives each changed signal net a rule of its own for the route, ``eco_clock_spacing``: the
spacing of the clock nets' rule ``CTS_NDR_0`` on every layer (0.52, 0.56, 0.44, 0.295, 0.44, 1.64 and 4.0 um
on Metal1 to TopMetal2), at the layers' own widths. The rule is read from the clock nets of the released
database and taken off the nets after the route, so the result's nets carry the rules they had. The check
and its rule are unchanged. Before and after, on the release layout:

.. list-table::
   :header-rows: 1

   * - figure
     - clock nets held, no rule
     - changed nets under the clock spacing
   * - clock spacing faults
     - 7
     - 0
   * - closest new wire to a ruled clock wire
     - 0.275 um (rule 0.560)
     - 1.270 um (rule 0.440)
   * - nets with changed wires
     - 54 (52 edited, 2 moved)
     - 81 (52 edited, 29 moved)
   * - router's DRC check
     - 0
     - 0
   * - setup slow, hold fast (func)
     - +0.409, +0.070 ns
     - +0.409, +0.070 ns

The router moved 29 other signal nets aside to make room, against 2 before. Those carry no rule, so the
check covers them too, and they pass. The result::

   ECO edit: 20 new nets, 21 spares, 52 nets with changed pins
   ECO route: 1323 clock nets held, 52 nets under eco_clock_spacing
   ECO DRC: 0 violations
   ECO cells: all 141589 as released
   ROUTES 41174 nets released, 41194 now: 20 new, 0 gone, 30 with changed pins
   ROUTES nets with changed wires: 81, of which 52 edited and 29 moved by the router
   CLOCK SPACING 2131 new shapes of 81 changed signal nets against 86 clock nets with a non-default rule (1431 shapes as released)
   CLOCK SPACING closest: _11113_ to clknet_1_0__f_clock_trunk9482 on Metal5, 1.270 um against 0.440 um
   CLOCK SPACING PASS

The router's log names one place, beside the VSS grid, where a rule's spacing is not kept and the piece of
wire there is written as TAPER. The rule ``eco_clock_spacing`` stays defined in the result's DEF, on no net.

Checks and sign-off
~~~~~~~~~~~~~~~~~~~

``make metal-eco-checks`` passes. In each of the three modes the skew is 0.593 ns slow and 0.259 ns fast
(limit 0.6 ns), insertion delay 2.056 and 0.913 ns, and the SRAM clock leads 0.332 to 0.387 ns at the slow
corner::

   CLOCK SPACING PASS
   DAMAGE _03317_: a Metal2 wire ( 1576340 258720 ) ( * 260720 ) beside clock net clknet_0_hclk, 0.3 um from its edge
   CLOCK SPACING FAULT _03317_ on Metal2 at (1576.240, 258.620) is 0.300 um from clock net clknet_0_hclk, rule 0.560 um
   CLOCKS PASS
   SCAN TRACE PASS: 8 chains, 6463 flops
   SCAN_SHIFT PASS on final: 8 chains, 6463 flops, 4 captures, none differ
   MBIST_NETLIST PASS on final: done in 5651 core cycles, fail 0, flags 000 as expected
   ECO CHECKS PASS

The planted case now asks that the result passes, that the copy with the planted wire fails at that wire, and
that every fault it reports is that wire. It no longer counts places, so it does not hang on faults elsewhere,
and the check lists every fault it finds.

Sign-off on the result, 11 minutes with four jobs::

   PASS  placement    3 of 3 items passed
   PASS  antenna      1 of 1 items passed
   PASS  frozen       3 of 3 items passed
   PASS  electrical   28 of 28 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  corners      15 of 15 items passed
   PASS  slack        63 of 63 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          12 of 12 items passed
   PASS  equiv        6 of 6 items passed
   PASS  clocks       24 of 24 items passed
   PASS  drc          3 of 3 items passed
   figures: die_area_um2=3.4371e+06 core_area_um2=3.2453e+06 cell_area_um2=7.4578e+05 wire_length_um=2.8806e+06 period_ns=6.667 setup_slack_ns=0.46467 hold_slack_ns=0.075939
   SIGNOFF PARTIAL jujuy_sf_eco (not signed off): 12 passed

The ``frozen`` figures are 0 cells added, 0 removed, 0 resized, 0 moved and 81 nets rerouted. No antenna
needed a diode. Setup WNS +0.465 ns (slow) and hold WNS +0.076 ns (fast) clear the ECO goals of +0.333 and
+0.050 ns in every mode. The first sign-off run of this result stopped in ``clocks`` and ``drc`` when the
disk filled up for a moment, with the other ten groups passed; the run above is the second, whole.

The goals were judged in a run of their own with ``bench``, ``placement`` and ``slack``
(``--only placement,slack,bench,goals``). Sign-off takes the file names of the patched copy's ``design.json``
from the folder it runs in. Run from the repository's root, its ``bench`` group compiled the released RTL
and bench and failed one of 17 items (``unknown test eco_trial``). Run from inside the patched copy, with
the same configuration and folders, it compiled the patched RTL and bench::

   cd build/eco4/channel/project
   signoff run signoff/jujuy_sf_eco.toml --only placement,slack,bench,goals -j 4 -D base=<root>/build/L9 -D eco=<root>/build/eco4/channel
   PASS  bench        17 of 17 items passed
   PASS  placement    3 of 3 items passed
   PASS  slack        63 of 63 items passed
   PASS  goals        7 of 7 items passed
   figures: bench_workload_start_ns=84308 bench_workload_end_ns=3.1527e+05 bench_seed_cycles=453 bench_latency_cycles=525 die_area_um2=3.4371e+06 ...

The goals: 453 cycles a seed and 525 of worst latency (at most 470 and 560), 3.4371e+06 um2 of die, 6.667 ns,
40,655 placed cells (at most 41,000), setup +0.465 ns (at least +0.333) and hold +0.076 ns (at least
+0.050). The 12 groups above read no RTL or bench, so the folder they run in does not matter to them:
``equiv`` proves the routed netlist equal to the patched copy's synthesis, and the rest judge the ECO folder's
layout against the released one.

Timing before and after on the router's extraction, TNS 0 in every case:

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow
     - hold slow
     - setup fast
     - hold fast
   * - func
     - +0.409 / +0.409
     - +0.119 / +0.119
     - +2.045 / +2.045
     - +0.070 / +0.070
   * - shift
     - +5.407 / +5.407
     - +0.119 / +0.119
     - +6.170 / +6.170
     - +0.070 / +0.070
   * - mbist
     - +0.409 / +0.409
     - +0.119 / +0.119
     - +2.045 / +2.045
     - +0.070 / +0.070

Hold of the lane banks' data and mask pins, worst pin of each bank, func mode, before and after. The edit
reaches no such pin; lane 0 and lane 1 change by a few ps through the moved wires.

.. list-table::
   :header-rows: 1

   * - bank
     - slow corner
     - fast corner
   * - lane 0 positive, negative
     - +0.263 / +0.262, +0.274 / +0.274
     - +0.120 / +0.120, +0.111 / +0.111
   * - lane 1 positive, negative
     - +0.226 / +0.223, +0.161 / +0.161
     - +0.098 / +0.096, +0.078 / +0.078
   * - lane 2 positive, negative
     - +0.119 / +0.119, +0.269 / +0.269
     - +0.072 / +0.072, +0.126 / +0.126
   * - lane 3 positive, negative
     - +0.177 / +0.177, +0.164 / +0.164
     - +0.072 / +0.072, +0.084 / +0.084

Bench
~~~~~

The patched copy's bench, at 6.667 ns: ``eco_trial`` and ``sustained`` give BENCH PASS (453 cycles a seed, 525
cycles of worst latency, as released). ``eco_trial`` on the released RTL with the patched bench gives BENCH FAIL
with 20 errors, among them ``fabric register answered after 0 wait states, expected 1`` and ``a seed whose
highest bin holds one vote gave ... count 1 ..., expected an empty segment``. The released bench on the patched
RTL fails ``sustained`` with 3 errors (``fabric register answered after 1 wait states, expected none``), as it
should.

Hand-off
~~~~~~~~

The hand-off of the result was built in the patched copy, because its gate-level workload runs need the
patched bench. The copy starts from 1cbe90e, which holds the hand-off rules for an ECO folder, so no file was
copied in::

   cd build/eco4/channel/project
   make handoff HANDOFF_FROM=<root>/build/eco4/channel HANDOFF=<root>/build/eco4/handoff
   make handoff-readback HANDOFF_FROM=<root>/build/eco4/channel HANDOFF=<root>/build/eco4/handoff

``make handoff`` built all 50 files of the folder. Its first run stopped in the power checks on the same
moment of a full disk as the first sign-off run; the second went through, 16 minutes. Its checks on the
result::

   RESET_X PASS on final: no unknown control output in 465 samples over 2551 ns
   SCAN_SHIFT PASS on final: 8 chains, 6463 flops, 4 captures, none differ
   SCAN_FAULT PASS on final_fault: chain 3 found broken by the tracer and the simulation, all others pass
   MBIST_NETLIST PASS on final: done in 5651 core cycles, fail 0, flags 000 as expected
   MBIST_FAULT PASS on final_fault: memory 9 reported failing alone, done in 5651 core cycles, fail 1, flags 200 as expected
   POWER RATIO PASS: virus 117.094 mW / sustained 54.481 mW = 2.149, minimum 1.30
   CLOCK POWER PASS: sustained clock network 10.334 mW, limit 10.40 mW
   SUSTAINED POWER PASS: sustained total 54.481 mW, limit 55.00 mW
   IR DROP PASS: at 1.25 x virus power VDD 18.65 mV, VSS 19.50 mV, limit 24.00 mV; at 1.00 x VDD 14.92 mV, VSS 15.60 mV, limit 19.20 mV
   EM PASS: worst ratio 0.828 (VDD Metal1 grid), limit scale 1.00

The abstract keeps the release's size (2104.8 by 1632.96 um) and its 691 pins, each the same as in the release
layout's own abstract. The read-back on its views::

   LEF PINS 691, DEF PINS 691
   LEF PINS largest difference in centre or size: 0.0000 um (none)
   CAND func_slow: 192 of 192 bits pass one stage-1 and one stage-2 register, worst slack between them 1.716 ns; model arcs from cand_in: 0
   CAND func_fast: 192 of 192 bits pass one stage-1 and one stage-2 register, worst slack between them 0.555 ns; model arcs from cand_in: 0
   READBACK PASS: 0 faults

The read-back took 19 minutes. The largest difference between a Liberty model and flat timing, the core reset
aside (an asynchronous input under a maximum delay, 0.68 ns slow, listed as a note), is 12.7 ps at
``seed_data[23]`` in ``func`` at the slow corner, against the 20 ps tolerance. Scan inputs differ by at most
11.9 ps.

Failures shown
--------------

- The full trial patch is refused by the assignment for want of nand2 and nor2 spares within 200 um of the
  product stage (above).
- The stage as it was fails the clock spacing check on the channel patch in seven places (above).
- ``eco_trial`` fails on the released RTL (20 errors), and the released bench fails on the patched RTL.
- Sign-off's ``bench`` group, run from the repository's root with the ECO configuration, compiles the released
  RTL and bench and fails ``eco_trial`` as an unknown test. Run from inside the patched copy it passes.
- The first sign-off run and the first ``make handoff`` stopped when the disk filled up for a moment; both
  passed when run again unchanged.

Not checked
-----------

- The full patch's product-stage change was not placed, routed or timed, so the spine clusters' reach is
  judged on the assignment's placement of the patch cells only.
- Sign-off groups outside the 12 above and ``bench`` and ``goals`` (coverage, mutants, gate-level
  simulation, rtl, power, IR and the rest) were not run on the result. The power and IR figures above come
  from the hand-off's own checks.
- The clock spacing rule was tried on this one patch. A patch whose nets must pass through a crowded clock
  root may find no route under the rule; the stage then stops with the router's failure.
