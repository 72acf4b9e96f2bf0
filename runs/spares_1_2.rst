Spare cells in the layout flow
==============================

Release 1.2 lays out the frozen RTL with 532 spare cells in 28 clusters of 19. The stage ``spares``
(``flow/spares.tcl``) runs between global placement and scan stitching. It finds each cluster's point by
query, places the cluster there, and leaves legalisation to detailed placement. The flow ran to the
final database, GDS included, in ``build/s1`` with 8 threads, from the flow of commit e7ca2b4.

Clusters
--------

Each cluster holds two inv_2, two nand2_1, two nor2_1, one each of nand3_1, a21oi_1, o21ai_1, mux2_1,
xor2_1, buf_4 and dlygate4sd3_1, two sdfrbp_1, a tielo, a tiehi and two antennanp. Instances are named
``spare_<cluster>_<kind>_<n>`` and the tie nets ``spare_<cluster>_low`` and ``spare_<cluster>_high``.

.. list-table::
   :header-rows: 1

   * - clusters
     - query
     - clock
   * - ``lane0_channel`` to ``lane3_channel``
     - centre of the channel between the lane's two banks
     - ``clk``
   * - ``lane0_pos`` to ``lane3_neg``
     - beside each bank's pin row, 25 um outside its 40 um halo
     - ``clk``
   * - ``refit_0`` to ``refit_3``
     - median of the refit's input stages, its sums, its solve units and its control registers
     - ``clk``
   * - ``intake_rt0``, ``intake_rt1``
     - beside the pin row of each radius-time table
     - ``clk``
   * - ``buffer``
     - median of the ping-pong control registers of the hit buffer
     - ``clk``
   * - ``seed_0``, ``seed_1``
     - median of the seed tables and of the root units
     - ``clk``
   * - ``peak``, ``seg_out``
     - median of the peak search and of the segment output registers
     - ``clk``
   * - ``ahb``
     - median of the AHB slave's registers
     - ``hclk``
   * - ``regs``, ``bist``
     - median of the core registers and of the BIST sequencer
     - ``clk``
   * - ``cand_stage1``, ``cand_stage2``
     - median of the stage's registers, moved out of its exclusive fence (82 and 84 um)
     - ``clk``

After detailed placement every spare cell lies within 32 um of its cluster's point. The 56 spare flops
are on the seven core chains (851 or 852 flops each) and the fabric chain (108 flops).

Layout runs
-----------

Small changes of the cluster places moved the placed-cell count by several hundred cells, mostly in hold
buffers at the SRAM inputs and in port buffers, as the twelve runs of release 1.1 did (38,148 to 39,855).
Setup and hold are the flow's final report on extracted wires, slow and fast corner.

.. list-table::
   :header-rows: 1

   * - candidate-stage clusters
     - gap outside a pin halo
     - placed cells (spares apart)
     - hold buffers
     - setup WNS (ns)
     - hold WNS (ns)
   * - at the stage median, left to legalisation (spread to 112 um; the release layout)
     - 12 um
     - 38,555 (38,023)
     - 1,674
     - +0.460
     - +0.051
   * - members of the stage's fence
     - 12 um
     - 39,043 (38,511)
     - 2,125
     - +0.481
     - +0.055
   * - beside the fence
     - 12 um
     - 39,087 (38,555)
     - 1,962
     - +0.463
     - +0.055
   * - beside the fence (first kept, then replaced)
     - 25 um
     - 38,775 (38,243)
     - 1,877
     - +0.498
     - +0.051
   * - beside the fence
     - 30 um
     - 38,952 (38,420)
     - 2,119
     - +0.474
     - +0.052

The run marked kept was chosen first: clusters beside the fences, since a cluster inside a fence or spread
by legalisation is a poorer place for a later change, and the 25 um gap, which gave the lowest count of the
three gaps. Its clean-clone release run (commit ``579aaed``) passed sign-off but missed both power targets:

::

   CLOCK POWER FAIL: sustained clock network 9.466 mW, limit 9.20 mW
   SUSTAINED POWER FAIL: sustained total 48.569 mW, limit 48.50 mW

The whole excess was in the clock tree. The tree builder had sized its leaves up (374 buf_8 and 136 buf_16,
against 221 and 116 in release 1.1) and balanced the core tree to 83 ps where release 1.1's had 107 ps, for
the same wire length (154 mm). Commit ``24fb9fe`` went back to the first row of the table: a 12 um gap, and
the candidate clusters placed at their stage's median and legalized out of the fence, beside the stage.
There the tree builder took inverter pairs (inv_4, inv_8, inv_16) for many of its stages, and the release
run of that layout gave 8.282 mW of clock power and 47.374 mW in all (run record ``release_1_2``). An earlier
power run read 7.97 mW on a build of that placement, but its build folder was rebuilt during the cluster runs
above, so that figure is not tied to a kept layout and is not used. The cell count of the release layout is
38,555, 477 under the goal.

Results of the first kept run
-----------------------------

The figures below are those of the 25 um run that was replaced. The release layout's own figures, and the
checks on it, are in run record ``release_1_2``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - with spares
   * - placed standard cells
     - 38,134
     - 38,775 (38,243 without spares)
   * - clock tree buffers
     - 1,132
     - 1,171
   * - hold buffers
     - 1,690
     - 1,877
   * - setup WNS, flow's final report (ns)
     - +0.473
     - +0.498
   * - hold WNS, flow's final report (ns)
     - +0.052
     - +0.051
   * - core insertion delay, slow and fast (ns)
     - 1.829, 0.793
     - 1.979, 0.844
   * - core skew, slow and fast (ns)
     - 0.506, 0.225
     - 0.560, 0.229
   * - core clock sinks
     - 5,945
     - 5,999 (54 spare flops)
   * - cells and macros as placed (um2)
     - 1,661,128
     - 1,675,043

The checks below ran on this database and passed:

- ``scripts/check_floorplan.py`` on the placed and on the final DEF, with the spare checks: 532 cells by
  type as planned, 364 unused gates with every input on their cluster's tie net, 56 diodes open, 56 flops
  on chains of their ungated domain with scan enable from the tree, chains balanced within 10%
- the CI fault run's damaged DEF, which now also fails on ``spare_lane0_channel_nand2_0/B floating`` and
  ``spare_ahb_flop_0 on no chain``
- ``make check-clocks``: every mode and corner passes (skew 0.560 ns against 0.6 ns)
- ``make dft-checks DFT_STAGE=final``: reset check, scan shift of 6,067 flops on 8 chains, memory BIST of
  the 12 macros and both fault runs; a further fault run with ``spare_lane0_channel_flop_0`` taken out of
  chain 0 was found broken on chain 0 alone by the trace and the simulation
- ``make equivalence`` on the placed netlist: equivalent, with the 56 spare flops left out as cells that
  only load a net
- sign-off ``electrical`` and ``placement``: 28 of 28 and 3 of 3 items; the 28 tie nets of 28 loads each
  are constant and pass the fanout check

Not run here: the full sign-off (timing with its own extraction, routing, antennas, DRC, LVS, power and
IR drop), the routed-netlist equivalence and the power checks. The skew of 0.560 ns leaves 40 ps to the
limit, against 94 ps in release 1.1.
