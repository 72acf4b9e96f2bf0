Release 1.1 layout runs
=======================

Release 1.1 lays out the frozen RTL (commit ``ef3e9f3``) again under the clock, tie-cell, scan-enable and
repair rules of the specification. These are the layout runs that decided the flow, each from synthesis or
from the stage that changed, at 8 threads. Sign-off figures come from ``signoff run --only slack,electrical``
on each routed DEF; flow figures from the finishing stage's own extraction. The release run and its full
before-and-after table are in run record ``release_1_1``.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - placed cells
     - flow setup / hold (ns)
     - sign-off setup / hold (ns)
     - finding
   * - 1
     - gates at their subtree roots (100 copies at 400 um), shared ties, one fanout-8 scan_en tree kept by
       later repairs, no setup margin
     - 38,847
     - +0.612 / +0.061
     - +0.723 / +0.080
     - cells over 38,500; the shift mode's crossing bounds caught scan_en (below)
   * - 2
     - setup repair to 0.30 ns on the global routes, power recovery above it
     - 38,341
     - +0.311 / +0.056
     - +0.516 / +0.067 in func
     - sustained clock power 8.97 mW, total 47.72 mW
   * - 3
     - SRAM drivers aimed 0.12 ns early, reach 800 um
     - 38,864
     - +0.161 / +0.070
     - +0.308 / +0.058
     - misses the setup bar; long nets gain capacitance in detailed routing (below)
   * - 4
     - global-route margin 0.47 ns
     - 38,994
     - +0.181 / +0.049
     - not run
     - a margin at global route does not predict the detours
   * - 5
     - ECO stage on the extracted routes, every net routed again
     - 39,013
     - +0.455 / +0.065
     - +0.550 / +0.074
     - an SRAM output net rerouted to 65.75 fF against its 64 fF limit
   * - 6
     - ECO stage routes again only the nets of changed cells; hold margin 0.05 ns, missed ends only
     - 38,412
     - +0.389 / +0.051
     - +0.445 / +0.057
     - clock check fails skew by 9 ps at the slow corner (below)
   * - 7
     - pads taken or removed by the nearest half pad; ECO pads on extracted wires; SRAM drivers 0.2 ns early
     - 38,730
     - +0.459 / +0.047
     - not run
     - SRAM leads 0.301 to 0.358 ns; cells over the target
   * - 8
     - gates copied only for regions over 600 um apart (49 copies)
     - 38,148
     - +0.329 / +0.053
     - +0.395 / +0.053
     - worst gating setup +0.349 ns (flow), at the seed unit's gate
   * - 9
     - SRAM lead 0.36 ns, global-route hold margin 0.07 ns
     - 38,416
     - +0.434 / +0.047
     - +0.515 / +0.054
     - every target met; clock 9.018 mW, total 47.81 mW sustained
   * - 10
     - ECO margin 0.46 ns, as derived in the specification
     - 38,416
     - +0.470 / +0.048
     - not run
     - the placed netlist, with its gate copies, stayed unproved against the RTL (below)
   * - 11
     - gates copied at the clock tree stage, each copied gate's leaf of the scan_en tree given a buffer of its own
     - 38,485
     - +0.551 / +0.048
     - +0.537 / +0.052
     - placed netlist proved in 20 s; 1.14 ns of slew at some copies' scan enable pins in shift
   * - 12
     - those buffers at buf_8 amid their pins, kept from later repairs
     - 38,151
     - +0.473 / +0.052
     - full sign-off run
     - the flow of release 1.1; scan_en slew at most 0.30 ns
   * - 13
     - ECO stage: a new pad takes the step of the driver's last pad on the extracted routes; last pads near or
       beyond the aim's edges resized
     - 38,134
     - +0.473 / +0.052
     - release run
     - the flow of release 1.1; SRAM leads 0.310 to 0.358 ns, skew 0.506 ns

Runs 1 to 11 and 13 each reran from the stage that changed, so their placements differ only from that stage on. The
repairs of the flow are not smooth in their settings: two runs that differ only in the SRAM drivers' aim
(runs 2 and 3) differ by 500 cells and 0.2 ns of setup slack, so every decision below rests on a cause read in
the reports, not on one figure.

Scan enable in shift
--------------------

With ``scan_en`` no longer held in mode ``shift``, the crossing bounds of that mode (one core period from
core_clk to the fabric's synchronizers and held registers) also took the path from ``scan_en``, an input on
core_clk's budget, to those registers' scan enable pins::

   fail setup/shift/slow_1p08V_125C: -7.8648 ns (at least 0), scan_en to u_ahb.read_data[1]$_DFFE_PN0P_/SCE

The crossings of ``constraints/shift.sdc`` now end at the registers' D pins. The same run showed the scan_en
port buffer shrunk to the smallest buffer by power recovery (1.1 ns slew), since ``func`` holds scan_en. The
scan stage now ends the tree in a root buffer at the port, and the tree's buffers and nets are kept from later
repairs once placement has finished it.

Long nets after detailed routing
--------------------------------

Run 3 read +0.344 ns at global route and +0.161 ns after routing, on the path from the hit buffer's capture
registers to the refit's radius-secant product, which crosses the die::

   2    0.143    0.904    0.858    3.365 ^ max_length13799/X (sg13g2_buf_1)     (extracted)
        0.107    0.677    0.679    3.057 ^ max_length13799/X (sg13g2_buf_1)     (global-route estimate)

Power recovery had shrunk that wire's repeater to the smallest buffer, and the routed wire came out 34% above
its estimate. Over the whole design the estimate is right in the median, but a tenth of the nets over 50 fF
gained 60% or more. No margin at global route foretells which, so the ECO stage repairs on the extracted
routes: limits, then sizing only on paths under its margin, then hold at the ends that miss, then routing of
the changed nets alone. In run 6 it sized 14 cells and took setup from +0.122 to +0.389 ns.

SRAM lead and skew
------------------

Run 6 failed the clock check at the slow corner::

   FAIL  skew 0.609 ns over 5945 sinks, from u_core.u_votes.g_lane[2].u_lane.u_bank_pos.u_macro/A_BIST_CLK
         to u_core.u_votes.g_lane[1].u_lane.product_offset[9]$_DFF_PP0_/CLK, limit 0.60 ns

The registers spread over 0.33 ns, and the SRAM leads came out from 0.282 to 0.409 ns, since a pad (0.07 ns)
was only ever added and the extraction moved each lead by up to 0.04 ns. Pads are now taken or removed where
that brings a port nearer its target, the tree stage aims the drivers 0.2 ns early so that every port has pads
to give, and the ECO stage repeats the padding on the extracted wires. Run 9 put all 40 pins between 0.313 and
0.393 ns at skew 0.546 ns.

Run 12 left lane 1's negative bank at 0.278 ns. Its ECO stage had read that bank 0.401 ns ahead on the
extracted routes and padded it by the nominal 0.07 ns step, but on routed wires a buf_1 pad held the SRAM pins
back by 0.124 ns (0.093 and 0.114 ns for the two other pads of that stage): a step wider than the aim itself.
With the pad of run 12 swapped in place on its routed database, buf_2, buf_4, buf_8 and buf_16 moved that
bank's lead by +0.009, -0.016, -0.017 and -0.074 ns against buf_1. Run 13 reran the ECO stage on run 12's
routed database: a new pad now takes the step that the driver's last pad adds on the extracted routes, and a
driver whose SRAMs lie within 0.02 ns of the aim's edges or beyond them has its last pad resized to the size
nearest the target. Two pads went from buf_1 to buf_8, and all twelve SRAMs came out between 0.310 and 0.358
ns on the ECO stage's own extraction and on the final one. Resizing every pad, also those well inside the aim,
had first moved three leads by 0.03 to 0.04 ns once the resized pads were legalised and routed again, one of
them to 0.289 ns, hence the band.

Gate copies and cells
---------------------

With copies for regions 400 um apart, the 24 gates became 124 and the tree took 1,254 buffers. At 600 um
they are 73, one per lane channel half and per bank, and the tree takes 1,205 buffers. The seed unit's gate,
whose enable comes from ``seed_valid`` through the port's 3.0 ns budget, is the tightest gating check: +0.349
ns in run 8 with the SRAM lead at 0.35 ns and +0.589 ns in run 9, where the tree came out differently.

Hold buffers fell when the tree stage stopped padding SRAM inputs against drivers that still aimed early
(794 hold buffers at the tree stage, then 1,063 more on the global routes in run 7), and when the ECO stage
stopped padding ends that already met its margin (420 buffers in run 5, 18 in run 7). A run without any
repair at the tree stage (between runs 7 and 8) came out at 39,855 cells, so the tree stage keeps its setup
and hold repair.

Equivalence with the gate copies
--------------------------------

Runs 1 to 10 copied the gates in the scan stage, so that the scan_en tree could be planned with the copies'
test-enable pins. The proof of the placed netlist against the RTL, which CI runs, then ended without an answer
after 30 minutes::

   Verdict: INCONCLUSIVE (exit 2): no-reset the designs differ from some power-up, but no difference was found
   after a reset

The copies now come in the clock tree stage, as in release 1.0, where the proof of the routed netlist against
the placed one pairs registers through them. Each copied gate's test-enable pin hands its place in the kept
tree to one buffer, which drives the gate and its copies (15 buffers in run 12). In run 11 the clock tree
stage's limit repair shrank two of these buffers to buf_1 before the tree was kept again (1.14 ns of slew at
the slow corner); run 12 places them amid their pins at buf_8 and keeps them at once. Run 11's three proofs
passed: placed against RTL in 20 s, routed against placed and the refit products register by register.

Not done
--------

- The flow was not run with other placement seeds, so the cell count's spread over draws is not known; runs
  that differ in one setting moved it by up to 600 cells.
- No run timed the flow's shift mode itself: the flow repairs in ``func`` only, and the scan_en tree is timed
  by sign-off and by ``scripts/scan_enable_tree.tcl``.
