ECO trial on release 2.0
========================

.. image:: eco_trial_2_0.png
   :width: 700

The metal-only ECO stage was judged again on the release 2.0 candidate layout at 6.667 ns (a build of
d5fd6cb at eight threads, 32 spare clusters of 19 cells, 608 spares; commit 20f6920 leaves its layout and
synthesis stamp unchanged). Two patches were run. The full trial patch ``tests/cases/eco_trial.patch``, with
its change in the lanes' vote product stage, is refused by the spare assignment. The channel patch
``tests/cases/eco_trial_channel.patch`` is the same trial without that change, and was taken through the
stage, its checks, sign-off, the patched copy's bench and the hand-off. As in release 1.2, the trial is not a
release and its result is not handed over.

The picture shows the centre of the block after the channel patch (``scripts/picture_spares.py --edits``, window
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

Run on the candidate layout::

   make metal-eco ECO_BASE=build/L6 ECO_PATCH=tests/cases/eco_trial.patch ECO_BUILD=build/eco20 ECO_COMMIT=d5fd6cb

The mapping gives 28 gates and one flop (a21oi 4, inv 5, nand2 5, nor2 14) with 8 changed registers, the
``peak_count[0]`` and ``product_valid`` of each lane. Each lane's ``product_valid`` change is one nand2 and one
nor2. The assignment then stops::

   eco_assign: error: not enough spares in reach:
     the patch needs 5 nand2 spares (sg13g2_nand2_1) and 6 free ones are within 200 um of the cells that need them; 3 cells near (828, 536) um have 2 in reach (lane3_spine)
     the patch needs 14 nor2 spares (sg13g2_nor2_1) and 33 free ones are within 200 um of the cells that need them; 3 cells near (819, 537) um have 2 in reach (lane3_spine)

The assignment places each patch cell at the mean of the pins it connects. The product-stage cells land
between the ``product_valid`` registers (y about 620 to 660 um) and the drivers of ``in_r`` further south.
Distances from those places to the nearest free spares of their type:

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

Run from the repository's root, on CPUs 8 to 11, eight threads, sign-off with four jobs::

   make metal-eco ECO_BASE=build/L6 ECO_PATCH=tests/cases/eco_trial_channel.patch ECO_BUILD=build/eco3/channel ECO_COMMIT=20f6920
   make metal-eco-checks ECO_BASE=build/L6 ECO_PATCH=tests/cases/eco_trial_channel.patch ECO_BUILD=build/eco3/channel ECO_COMMIT=20f6920
   signoff run signoff/jujuy_sf_eco.toml --only frozen,equiv,slack,electrical,clocks,routing,drc,lvs,antenna,parasitics,corners,placement \
       -j 4 -D base=build/L6 -D eco=build/eco3/channel --out build/eco3/signoff
   cd build/eco3/channel/project && make simulate TEST=eco_trial && make simulate TEST=sustained

The patched copy starts from 20f6920. Every synthesis input that the patch leaves alone (28 files) hashes as
in the layout's synthesis stamp. The commit d5fd6cb would pass the same test, since 20f6920 changes only
``design.json`` and two report scripts, none of them a synthesis input.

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

Result
~~~~~~

::

   ECO edit: 20 new nets, 21 spares, 53 nets with changed pins
   ECO cells: all 142690 as released
   ROUTES 41176 nets released, 41196 now: 20 new, 0 gone, 30 with changed pins
   ROUTES nets with changed wires: 52, of which 52 edited and 0 moved by the router

The clock spacing check fails on the result, in seven places on two edited nets::

   CLOCK SPACING 900 new shapes of 52 changed signal nets against 88 clock nets with a non-default rule (519 shapes as released)
   CLOCK SPACING closest: net1921 to clknet_0_hclk on Metal2, 0.275 um against 0.560 um
   CLOCK SPACING FAULT _11113_ on Metal5 at (373.465, 1107.020) is 0.430 um from clock net clknet_1_0__f_clock_trunk9482, rule 0.440 um
   CLOCK SPACING FAULT net1921 on Metal3 at (1576.220, 259.040) is 0.220 um from clock net clknet_0_hclk, rule 0.440 um
   CLOCK SPACING FAULT net1921 on Metal2 at (1576.215, 259.415) is 0.275 um from clock net clknet_0_hclk, rule 0.560 um
   CLOCK SPACING FAIL: 7 places

``net1921`` is the fabric reset that now reaches the spare flop's RESET_B. The router took it past the root of
the ``hclk`` tree at the ``ahb`` cluster, at the layers' own spacing (0.22 um on Metal3, 0.275 um on Metal2)
instead of the clock rule's 0.44 and 0.56 um. ``_11113_``, a lane 0 input of the changed logic, passes a core
clock trunk 10 nm inside the rule on Metal5. The stage holds the clock nets as special nets while it routes,
so the router keeps only the base spacing against them. Sign-off's routing check does the same (``nets with a
non-default rule were held to the LEF's spacing, not to that rule's``), so this check alone finds it. We left
the check and its rule unchanged, and the fault stands against the channel patch.

Sign-off on the result, 13 minutes with four jobs::

   PASS  placement    3 of 3 items passed
   PASS  antenna      1 of 1 items passed
   PASS  frozen       3 of 3 items passed
   PASS  electrical   28 of 28 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  corners      15 of 15 items passed
   PASS  slack        63 of 63 items passed
   PASS  routing      6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed
   PASS  clocks       24 of 24 items passed
   figures: die_area_um2=3.4371e+06 core_area_um2=3.2453e+06 cell_area_um2=7.458e+05 wire_length_um=2.8815e+06 period_ns=6.667 setup_slack_ns=0.44739 hold_slack_ns=0.072439
   SIGNOFF PARTIAL jujuy_sf_eco (not signed off): 12 passed

The ``frozen`` figures are 0 cells added, 0 removed, 0 resized, 0 moved and 52 nets rerouted. No antenna
needed a diode. Setup WNS +0.447 ns (slow) and hold WNS +0.072 ns (fast) clear the ECO goals of +0.333 and
+0.050 ns in every mode.

Timing before and after on the router's extraction, TNS 0 in every case:

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow
     - hold slow
     - setup fast
     - hold fast
   * - func
     - +0.411 / +0.410
     - +0.128 / +0.128
     - +2.045 / +2.045
     - +0.069 / +0.069
   * - shift
     - +5.407 / +5.407
     - +0.128 / +0.128
     - +6.170 / +6.170
     - +0.069 / +0.069
   * - mbist
     - +0.411 / +0.410
     - +0.128 / +0.128
     - +2.045 / +2.045
     - +0.069 / +0.069

Hold of the lane banks' data and mask pins, worst pin of each bank, func mode (the same in the other modes),
before and after:

.. list-table::
   :header-rows: 1

   * - bank
     - slow corner
     - fast corner
   * - lane 0 positive, negative
     - +0.149 / +0.147, +0.214 / +0.215
     - +0.074 / +0.073, +0.088 / +0.089
   * - lane 1 positive, negative
     - +0.204 / +0.200, +0.160 / +0.160
     - +0.088 / +0.086, +0.078 / +0.078
   * - lane 2 positive, negative
     - +0.128 / +0.128, +0.143 / +0.143
     - +0.076 / +0.076, +0.078 / +0.078
   * - lane 3 positive, negative
     - +0.176 / +0.176, +0.164 / +0.164
     - +0.071 / +0.071, +0.084 / +0.084

The project's checks on the result (``make metal-eco-checks``) give, in each of the three modes, a skew of
0.541 ns slow and 0.250 ns fast, insertion delays of 2.055 and 0.913 ns and SRAM clock leads of 0.260 to
0.365 ns at the slow corner::

   CLOCKS PASS
   SCAN TRACE PASS: 8 chains, 6463 flops
   SCAN_SHIFT PASS on final: 8 chains, 6463 flops, 4 captures, none differ
   MBIST_NETLIST PASS on final: done in 5651 core cycles, fail 0, flags 000 as expected
   ECO CHECKS FAIL: clock-spacing clock-spacing-damaged

The planted wire (``_04224_`` on Metal2, 0.3 um beside ``clknet_0_hclk``) is found (three more fault lines,
``CLOCK SPACING FAIL: 10 places``). The planted check counts as failed all the same, because it expects the one
planted place alone, and the result already has seven.

The patched copy's bench, at 6.667 ns: ``eco_trial`` and ``sustained`` give BENCH PASS (453 cycles a seed, 525
cycles of worst latency, as released). ``eco_trial`` on the released RTL with the patched bench gives BENCH FAIL
with 20 errors, among them ``fabric register answered after 0 wait states, expected 1`` and ``a seed whose
highest bin holds one vote gave ... count 1 ..., expected an empty segment``. The released bench on the patched
RTL fails ``sustained`` and ``virus`` with 3 errors each (``fabric register answered after 1 wait states,
expected none``), as it should.

Hand-off
~~~~~~~~

The hand-off of the result was built in the patched copy, because its gate-level workload runs need the
patched bench, with the mended ``flow/handoff.mk`` (see below) copied in. The read-back ran on its views::

   cd build/eco3/channel/project
   make handoff HANDOFF_FROM=<root>/build/eco3/channel HANDOFF=<root>/build/eco3/handoff
   make handoff-readback HANDOFF_FROM=<root>/build/eco3/channel HANDOFF=<root>/build/eco3/handoff

``make handoff`` built all 50 files of the folder in 5.4 minutes once the two faults below were mended. Its
checks on the result::

   RESET_X PASS on final: no unknown control output in 465 samples over 2551 ns
   SCAN_SHIFT PASS on final: 8 chains, 6463 flops, 4 captures, none differ
   SCAN_FAULT PASS on final_fault: chain 3 found broken by the tracer and the simulation, all others pass
   MBIST_NETLIST PASS on final: done in 5651 core cycles, fail 0, flags 000 as expected
   MBIST_FAULT PASS on final_fault: memory 9 reported failing alone, done in 5651 core cycles, fail 1, flags 200 as expected
   POWER RATIO PASS: virus 117.115 mW / sustained 54.502 mW = 2.149, minimum 1.30
   CLOCK POWER PASS: sustained clock network 10.352 mW, limit 10.40 mW
   SUSTAINED POWER PASS: sustained total 54.502 mW, limit 55.00 mW
   IR DROP PASS: at 1.25 x virus power VDD 18.65 mV, VSS 19.50 mV, limit 24.00 mV; at 1.00 x VDD 14.92 mV, VSS 15.60 mV, limit 19.20 mV
   EM PASS: worst ratio 0.828 (VDD Metal1 grid), limit scale 1.00

The abstract keeps the release's size (2104.8 by 1632.96 um) and its 691 pins, each the same as in the release
layout's own abstract. The read-back passes on this layout, 20 minutes::

   LEF PINS 691, DEF PINS 691
   LEF PINS largest difference in centre or size: 0.0000 um (none)
   CAND func_slow: 192 of 192 bits pass one stage-1 and one stage-2 register, worst slack between them 1.716 ns; model arcs from cand_in: 0
   READBACK PASS: 0 faults

The largest difference between a Liberty model and flat timing, the core reset aside (an asynchronous input
under a maximum delay, 0.68 ns slow, listed as a note), is 12.7 ps at ``seed_data[23]`` in ``func`` at the slow
corner, against the 20 ps tolerance. Scan inputs differ by at most 12.0 ps. On the earlier 6.667 ns layout the
same classes were 22 and 29 ps and failed twelve times, so those faults do not persist on this layout.

Failures shown
--------------

- The full trial patch is refused by the assignment for want of nand2 and nor2 spares within 200 um of the
  product stage (above).
- The clock spacing check fails on the channel patch's result in seven places (above), so ``make metal-eco``
  and ``make metal-eco-checks`` both end in failure, although timing, sign-off and the netlist simulations
  pass.
- ``eco_trial`` fails on the released RTL (20 errors), and the released bench fails on the patched RTL.
- The first ``make handoff`` of the result stopped twice: its scan check looked for the stitching stage's
  netlist, which an ECO folder does not hold, and the power-virus archive had the prerequisite
  ``/virus_window.vcd``, because the IR folder's name was set below the rule that used it. The names are now
  set ahead of the rules, with the released netlist as the chains' reference for an ECO folder, which is the
  reference that ``make metal-eco-checks`` gives.

Not checked
-----------

- The full patch's product-stage change was not placed, routed or timed, so the spine clusters' reach is
  judged on the assignment's placement of the patch cells only.
- Sign-off groups outside the list above (bench, coverage, mutants, gate-level simulation, rtl, power, IR,
  goals) were not run on the result. The power and IR figures above come from the hand-off's own checks.
- A result with a clock spacing fault was not repaired. Keeping the clock rule's spacing needs the router to
  see the ruled clock wires with their own spacing, or a spare choice away from the clock roots, and neither
  is in the stage yet.
