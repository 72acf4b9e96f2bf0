Layouts at 6.667 ns
===================

These runs took the block from release 1.2's 7.518 ns to the 6.667 ns of release 2.0, from the first layout of
the 1.2 RTL under the new constraints to the release layout at commit 474a5e0. Every layout ran the flow to
the final database at eight threads; sign-off figures come from ``signoff run --only timing`` on that database
(slow corner for setup, fast corner for hold, every mode). The picture is the first release candidate (L6) with its 32
spare clusters.

.. image:: speed_grade_2_0.png

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - flow setup / hold (ns)
     - sign-off setup / hold (ns)
     - placed cells
   * - b0
     - release 1.2 RTL, constraints at 6.667 ns
     - +0.389 / +0.052
     - +0.332 / +0.058
     - 39,186
   * - L1
     - 2.0 RTL (collars, seed gate), 32 clusters, frozen outline
     - +0.447 / +0.052
     - +0.343 / +0.063
     - 40,272
   * - L2
     - L1, the flow timed with the platform's Liberty
     - +0.350 / +0.048
     - +0.284 / +0.034
     - 40,507
   * - L3
     - L2, the ECO stage extracting each corner with scaled rules, setup margin 0.34 ns at global route
     - +0.315 / +0.043
     - +0.269 / +0.015
     - 40,613
   * - L4
     - L2 with the margin of L3, the hit handshake restructured, ECO hold margin 0.07 ns
     - +0.369 / +0.063
     - +0.297 / +0.034
     - 39,821
   * - R1
     - L4 with the refit's ``a_`` registers in a region between the radius-time tables
     - -0.081 / +0.071
     - not run
     - not counted
   * - R2
     - R1 with a second box in the spine
     - stopped at global route (setup missed by more than 0.075 ns)
     -
     -
   * - L5
     - L4, setup margin 0.45 ns at global route
     - +0.384 / +0.061
     - +0.388 / +0.041
     - 40,005
   * - L6
     - L5 with the kit's Liberty in the flow (commit d5fd6cb)
     - +0.411 / +0.069
     - +0.447 / +0.072
     - 40,657
   * - L9
     - L6 with the SRAM clock drivers padded again after the ECO stage's sizing
     - +0.409 / +0.070
     - +0.465 / +0.076
     - 40,655
   * - L10
     - L9 with every signal pin at its release 1.2 place
     - +0.468 / +0.071
     - not run
     - 41,551
   * - W35, W40, X1, X3, X4, X6
     - L10 with setup margins of 0.35 and 0.40 ns, sizing-only setup repair at global route (X1) and after the
       tree (X3), and hold margins of 0.05 ns at global route (X4) and 0.03 ns after the tree (X6)
     - +0.377 to +0.465 / +0.050 to +0.072
     - not run
     - 41,088 to 41,525
   * - Y1
     - L10 without the buffers that timing-driven placement sizes on the rough places
     - +0.395 / +0.058
     - +0.379 / -0.001
     - 40,802
   * - Y3
     - Y1 with 0.07 ns more hold margin at the registers behind the core-clock input ports (commit 474a5e0)
     - +0.395 / +0.058
     - +0.379 / +0.054
     - 40,809
   * - L7, V2, V3, V5, V6, L8
     - L6 with the spine clusters on the lanes' valid registers (L7, V5, V6, L8), on the radius terms (V2) or on
       the product valid and bin registers (V3); V5, V6 and L8 with other margins
     - +0.430 to +0.460 / +0.051 to +0.070
     - not run
     - 41,114 to 41,341
   * - S1
     - Y3 with every lane's channel cluster at its peak registers and its spine cluster at its ``in_r``
       registers (commit b75d757)
     - +0.368 / +0.071
     - +0.417 / +0.074
     - 41,161
   * - S2
     - Y3 with lane 2's channel cluster at its peak registers and every spine cluster at its ``in_r`` registers
       (commit c5aba48)
     - +0.421 / +0.058
     - +0.359 / -0.011
     - 41,044

b0: the first layout
--------------------

The 1.2 RTL under the 6.667 ns constraints closed at +0.389 ns in the flow and +0.332 ns at sign-off, 1 ps
under the margin, at a clock gate of lane 0 fed by the BIST command. Synthesis for the shorter period grew the
netlist, and the floorplan, which sized the core from the netlist at 46%, made the die 2124.48 by 1648.08 um.
The floorplan check failed on it: one of five supply sources of the sign-off configuration still sat on a tap.
The core is now the frozen one of release 1.0 (specification, section Outline).

L1 to L4: the flow against sign-off
-----------------------------------

L1 holds the 2.0 RTL and the 32 clusters in the frozen outline and passed at +0.343 ns. Sign-off read its
near-critical endpoints 0.129 ns under the global-route estimate at the tenth percentile, and the worst
shortfalls against the flow's own extraction (up to 0.25 ns) lay on heavily loaded nets, the reset into the
clock-gate enables, the hit-buffer reads and the fabric response data, where sign-off's 1.12 times the nominal
capacitance counts most.

L2 timed the flow with the platform's Liberty, which sign-off reads. The median difference fell to under
0.01 ns, but the layout came out at +0.284 ns:

::

    0.2842 u_core_reset.stage2 -> u_core.u_votes.g_lane[0].u_lane.u_clock_gate.u_cell_leaf_4/GATE (gating check)

L3 extracted each corner with the nominal rules scaled by 1.11 and 0.89 in the ECO stage. The stage's own
figures then disagreed with the final extraction, and sign-off read +0.269 ns setup and +0.015 ns hold, so the
scaled extraction was dropped. L3's worst path was the hit handshake:

::

    0.2693 hit_valid -> u_core.u_control.accepted[1]

The control unit now forms the completion, the next count and the next ``hit_ready`` for both outcomes from
registers and lets ``hit_valid`` pick one (commit 62d704d). In L4 the hit paths left the worst list, and the
refit products of half 0 came to the top:

::

    0.2973 u_core.u_buffer.half_capture[0][3] -> u_core.u_refit.a_offset[23]
    0.3300 u_core.u_buffer.half_capture[0][25] -> u_core.u_refit.a_slope_y[19]

R1 and R2: the product stage between the halves
-----------------------------------------------

R1 put the refit's 79 ``a_`` registers in an inclusive region between the radius-time tables. The placer then
drew half 0's capture registers up to 801 um from their data pins, and both cycles of the read missed:

::

    HIT READ half 0: read -0.113 ns, products -0.146 ns, sum -0.259 ns; capture registers up to 801 um from the data pins
    HIT READ half 1: read -0.045 ns, products +0.264 ns, sum +0.220 ns; capture registers up to 374 um from the data pins

R2 added the top of the spine to the region and stopped at global route. The macros and the refit stay where
they were.

L5 and L6: margins
------------------

The setup margin at global route went to 0.45 ns (specification, section Setup and hold repair margins at
6.667 ns). With the platform's Liberty in the flow (L5) hold stayed at +0.041 ns at sign-off; with the kit's
(L6) the layout reached +0.447 ns and +0.072 ns, and the flow keeps the kit's views. L6 was the first release
candidate. Its worst setup path is the gating check of a lane clock gate fed by the BIST command, and the
hit-buffer reads follow:

::

    +0.447     1  u_bist.command -> u_core.u_votes.g_lane.u_lane.u_clock_gate.u_cell
    +0.473    33  u_core.u_buffer.u_half0.u_macro -> u_core.u_buffer.half_capture
    +0.536     5  u_core.u_buffer.half_capture -> u_core.u_refit.a_radius_secant
    +0.539     4  u_core.u_intake.u_rt0.u_macro -> u_core.u_intake.table_entry

Hit-buffer read and products, summed slack (``scripts/hit_read_budget.tcl``, sign-off's views):

.. list-table::
   :header-rows: 1

   * - layout
     - half 0: read, products, sum
     - half 1: read, products, sum
   * - L6 at detailed placement (ideal clocks, placement estimates, before repair)
     - +0.149, -0.122, +0.027 ns
     - +0.235, +0.381, +0.616 ns
   * - L6 routed, sign-off's parasitics
     - +0.473, +0.536, +1.009 ns
     - +0.588, +0.940, +1.528 ns
   * - Y3 (release) at detailed placement, before repair
     - -0.081, -0.861, -0.941 ns
     - -0.015, -0.420, -0.435 ns
   * - Y3 (release) routed, sign-off's parasitics
     - +0.469, +0.504, +0.973 ns
     - +0.511, +0.884, +1.395 ns

At the first placement the sums are under the +0.666 ns aim, because neither path has been repaired yet; on
the routed layouts both are over it. Without the placement's buffers (Y3) the unrepaired sums are lower still,
and half 0's capture registers lie up to 450 um from the data pins, against 159 um in L6.

Clock power after the tree, before routing (``make clock-power``, sustained run, typical corner, placement
estimates): b0 9.60 mW, L1 6.58 mW, L6 7.33 mW. On L6's routed wires the clock network draws 10.35 mW.

L7 to L8: the spine clusters on the valid registers
---------------------------------------------------

The trial ECO's spine change rewires each lane's ``product_valid``, which sits with ``in_valid`` and
``term_valid`` at the north end of the radius terms. In L6 only ``lane3_spine`` reaches there. Six layouts placed
the spine clusters on the valid registers or near them, with three settings of the margins. Each gave 41,114 to
41,341 placed cells, over the 41,000 goal, with twice the fanout repeaters of setup repair (1,049 to 1,070
against 572 in L6) spread over the whole die. The release keeps L6's clusters, and the trial's spine change is
refused by the ECO stage on it (run record ``eco_trial_2_0``).

L9 to Y3: pins, placement buffers and port hold
-----------------------------------------------

L9 padded the SRAM clock drivers once more after the ECO stage's sizing, which had left three lane banks'
leads at 0.260 to 0.298 ns; the routed leads came to 0.332 to 0.388 ns. Its abstract, though, did not match
release 1.2's::

    LEF COMPARE FAIL: SIZE 2104.8 BY 1632.96, 691 pins with 699 shapes, 220 differences

The pin stage had placed the south edge's pins in the placer's order, which follows the netlist. With every
signal pin at its release 1.2 place (L10) the comparison passes with 0 differences, but the layout came out at
41,551 placed cells, and six variants of the repair margins and moves stayed between 41,088 and 41,525. All
of them kept about 4,100 repeaters that timing-driven global placement sizes on its rough places, before the
clock tree. Y1 keeps none of them: the repairs after the tree add 837, and the layout has 40,802 cells. Sign-off
then read a hold miss at an input port that the flow had passed:

::

    -0.0007 hit_data[8] -> u_core.u_intake.lookup_layer[1]   (fast corner, every mode)

Y3 repairs the registers behind the core-clock input ports against 0.07 ns more hold uncertainty in the ECO
stage (seven buffers) and passes at +0.379 ns setup and +0.054 ns hold with 40,809 cells. Y3 is the release
layout.

S1 and S2: spares for the ECO trial
-----------------------------------

The ECO trial misses setup on Y3 because lane 2's maximum search and lane 0's radius terms lie 170 to 200 um
from the nearest clusters (run record ``eco_trial_2_0``). S1 and S2 put clusters at those registers, from Y3's
global placement on; both were run from a clean clone with ``make signoff SIGNOFF_FLAGS=--release`` at eight
threads, and the full trial passed the ECO stage on each. Neither is a release:

- S1 moved all eight lane clusters. Sign-off passed but for the cell goal (41,161), and the project's checks
  failed the skew (0.699 ns against 0.6 ns; the registers' arrivals spread over 0.418 ns, against 0.271 ns in
  Y3) and the sustained clock power (10.490 mW against 10.4 mW; total 54.747 mW, virus ratio 2.140).
- S2 kept the channel clusters of lanes 0, 1 and 3, whose peak registers lie within 86 um of them. Skew 0.581
  ns, clock power after the tree 6.31 mW (Y3 6.51 mW). Sign-off failed the cell goal (41,044) and hold, -0.011
  ns at lane 2's ``u_bank_pos`` ``A_BIST_ADDR[0]`` and five more SRAM BIST pins, where the flow read +0.058 ns.

Both add 235 to 352 cells to Y3's 40,809. The difference arises in the setup repair on the global routes
(``flow/global_route.tcl``): Y3's started from +0.094 ns and inserted 339 buffers, S2's from +0.025 ns and
inserted 812, with 218 hold buffers inside that repair, and the fanout repeaters rose from 908 to 1,340 in
every part of the die, not around the moved clusters alone. The spine clusters on the valid registers (L7 to
L8) showed the same rise. Y3 stays the release layout, and ``flow/spares.tcl`` is again
Y3's (commit 5fb01fd).
