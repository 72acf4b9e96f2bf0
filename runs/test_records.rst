Test records of the final netlist
=================================

The block has full scan in eight chains (seven on ``clk``, one on ``hclk``) and a memory BIST that tests all
twelve SRAM macros at once. Both were simulated on the routed netlist of the signed-off layout (flow scripts of
commit ``7deec1e``, ``build/jujuy_sf/final.v``) with the kit's cell and SRAM models, in four states and
without delays. Every chain shifts, captures and unloads without a mismatch, and every macro passes BIST in
5,648 core cycles. Each check was also run once on a broken input and found the fault where it was put.

How it was run
--------------

``tools/dft.mk`` holds the targets::

   make dft-checks DFT_STAGE=final THREADS=2 CPUS=2-3

``dft-checks`` runs the four-state reset check on the RTL and on the netlist, the scan simulation, the memory
BIST simulation and the two fault runs, which ``make dft-faults`` also runs alone. The whole set took
67 seconds on two CPUs. Each run writes a record, which the hand-off takes, and keeps the simulator's log in
a folder of its own:

.. list-table::
   :header-rows: 1

   * - run
     - record
     - simulator log
   * - scan shift and capture
     - ``build/jujuy_sf/dft/scan_shift_final.log``
     - ``build/jujuy_sf/dft/scan_shift/final/sim.log``
   * - memory BIST
     - ``build/jujuy_sf/dft/mbist_final.log``
     - ``build/jujuy_sf/dft/mbist/final/sim.log``
   * - chain 3 with one flop taken out
     - ``build/jujuy_sf/dft/scan_shift_final_fault.log``
     - ``build/jujuy_sf/dft/scan_shift/final_fault/sim.log``
   * - memory 9 with a stuck bit
     - ``build/jujuy_sf/dft/mbist_final_fault.log``
     - ``build/jujuy_sf/dft/mbist/final_fault/sim.log``
   * - four-state reset, RTL and netlist
     - ``build/jujuy_sf/dft/reset_x_rtl.log``, ``reset_x_final.log``
     - ``build/jujuy_sf/dft/reset_x/<run>/sim.log``

Scan chains
-----------

The chain tracer follows each ``scan_out`` back to its ``scan_in`` through buffers and inverters and holds
the result to the chains of the stitched netlist (``scan_stitch.v``): same flops, same order, same
inversions. The stitched order also sets what the bench expects, so a chain that a later stage changed fails
in the simulation as well as in the trace.

The bench runs both clock ports in phase at 40 ns with ``test_mode`` and ``scan_en`` high, both resets
released and every functional input unknown while shifting. It starts from unknown flops and needs no
reset. The sequence is:

- a flush of 0011 through every chain, for the longest chain and 32 edges more,
- four random loads of 844 edges, each followed by one capture edge with ``scan_en`` low and random values
  on every functional input, the next load shifting the capture out,
- a last unload of 876 edges.

Every bit at ``scan_out`` is compared after each edge. After each load and each capture, every flop is also
compared with the bit expected at its place in the stitched chain, which names the chain and position of a
fault. At a capture edge, a flop whose clock pin rose must take the value its D pin had just before the edge,
and a flop behind a closed clock gate must keep its bit. Captures happen at edges 1721, 2566, 3411 and 4256
of 5,132.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops (traced, stitched)
     - pattern
     - capture edges
     - bits at ``scan_out``
     - flop states
     - captures unknown
     - mismatches
   * - 0
     - ``clk``
     - 843, 843
     - flush, 4 random loads
     - 1721, 2566, 3411, 4256
     - 4,121
     - 7,418
     - 169
     - 0
   * - 1
     - ``clk``
     - 844, 844
     - flush, 4 random loads
     - 1721, 2566, 3411, 4256
     - 4,246
     - 7,553
     - 43
     - 0
   * - 2
     - ``clk``
     - 843, 843
     - flush, 4 random loads
     - 1721, 2566, 3411, 4256
     - 4,290
     - 7,587
     - 0
     - 0
   * - 3
     - ``clk``
     - 844, 844
     - flush, 4 random loads
     - 1721, 2566, 3411, 4256
     - 4,254
     - 7,561
     - 35
     - 0
   * - 4
     - ``clk``
     - 843, 843
     - flush, 4 random loads
     - 1721, 2566, 3411, 4256
     - 4,218
     - 7,515
     - 72
     - 0
   * - 5
     - ``clk``
     - 844, 844
     - flush, 4 random loads
     - 1721, 2566, 3411, 4256
     - 4,241
     - 7,548
     - 48
     - 0
   * - 6
     - ``clk``
     - 844, 844
     - flush, 4 random loads
     - 1721, 2566, 3411, 4256
     - 4,263
     - 7,570
     - 26
     - 0
   * - 7
     - ``hclk``
     - 106, 106
     - flush, 4 random loads
     - 1721, 2566, 3411, 4256
     - 5,027
     - 954
     - 0
     - 0

All 6,011 registers are scan flops on exactly one chain, with their scan enable from ``scan_en``. Over the
four captures, 19,801 flop clock pins rose and 7,128 flops changed their bit; no flop was held in reset.
The unknown captures are the read registers at the SRAM pins (hit buffer, accumulator read data, some BIST
collar states), which take the macros' outputs; the macros hold no data in this test, so these bits are
left out of the compare.

In shift mode the 192 bits of ``cand_out`` were compared with the second candidate stage, which is part of
chain 6: 838,188 comparisons, none differ (see the candidate bus below).

Memory BIST
-----------

The bench resets both domains for 160 ns, waits for the clearing sweep, raises ``mbist_en`` and waits for
``mbist_done``. It then reads ``BIST`` and ``STATUS`` over AHB, lowers ``mbist_en`` and waits until the
ports are ready again. At each macro's BIST pins it counts the reads and writes of every word, on the macro's
own BIST clock. The program is two March C- passes (solid and checkerboard) and one pseudorandom pass, so
every word must be read 11 times and written 11 times, and the dual-port banks only written on port B and
read on port A.

Each collar has the generator, compactor and comparator of "A Circuit Fast Fault Diagnosis System Developed
with PODEM Algorithm", section II. The sequencer runs all twelve memories as one group, so the cycles are the
same for each. Cycles count from
the ``clk`` edge after ``mbist_en`` rose.

.. list-table::
   :header-rows: 1

   * - memory
     - instance
     - macro
     - result (flag)
     - BIST_EN cycles
     - operation cycles
     - reads, writes
   * - 0
     - ``u_core.u_intake.u_rt0``
     - 1P 256x16
     - pass (0)
     - 7 to 5678
     - 9 to 5644
     - 2,816, 2,816
   * - 1
     - ``u_core.u_intake.u_rt1``
     - 1P 256x16
     - pass (0)
     - 7 to 5678
     - 9 to 5644
     - 2,816, 2,816
   * - 2
     - ``u_core.u_buffer.u_half0``
     - 1P 256x48
     - pass (0)
     - 7 to 5678
     - 9 to 5644
     - 2,816, 2,816
   * - 3
     - ``u_core.u_buffer.u_half1``
     - 1P 256x48
     - pass (0)
     - 7 to 5678
     - 9 to 5644
     - 2,816, 2,816
   * - 4 to 11
     - ``u_core.u_votes.g_lane[l].u_lane.u_bank_pos`` (4 + 2l) and ``u_bank_neg`` (5 + 2l)
     - 2P 256x32
     - pass (0), each
     - 7 to 5678
     - 9 to 5644
     - 2,816, 2,816 each

The BIST register read ``0x0001_0000`` (done, no fail, no flag), and ``mbist_done`` rose 5,648 core cycles
after ``mbist_en`` (42.5 us at 133 MHz), under the 6,000 that the interface states. ``BIST_EN`` stays high
until ``mbist_en`` falls, which the bench did after its two register reads. ``seed_ready`` returned after
the clearing sweep, with no reset. ``cand_out`` followed ``cand_in`` by two edges in all 5,672 cycles with
``mbist_en`` high and 544 cycles outside, without a mismatch.

Fault runs
----------

Both fault targets pass only if the check fails on exactly the chain or memory that was broken, and fail
otherwise. Each was run once more without the fault to see that: the scan fault target reported "chain 3 not
found alone" and the BIST fault target "memories none reported failing" (a stuck bit placed outside the
32-bit word).

**A flop out of chain 3.** ``scripts/scan_chains.py --break-chain 3 400`` writes a copy of the netlist in
which the flop at position 400 of chain 3 (``u_core.u_votes.g_lane[3].u_lane.product_slope[1][12]``) is
bypassed: the next flop's scan input is wired to the removed flop's scan input. The tracer and the bench
both name chain 3::

   error: 1 scan flops on no chain, the first u_core.u_votes.g_lane[3].u_lane.product_slope[1][12]$_DFF_PP0_
   error: chain 3: 843 flops, 844 stitched
   error: chain 3: position 400 holds u_core.u_votes.g_lane[3].u_lane.product_slope[1][14]$_DFF_PP0_, stitched ...
   SCAN_SHIFT ERROR at edge 844 (flush): chain 3 scan_out 0, expected 1
   SCAN_SHIFT ERROR at edge 876 (flush): chain 3 position 401 u_core.u_votes.g_lane[3].u_lane.product_slope[1][14]$_DFF_PP0_ holds 1, expected 0
   SCAN_SHIFT chain 3: 844 flops, ... 4263 bits compared at scan_out, 7570 flop states compared, 2834 mismatches; ...
   SCAN_FAULT PASS on final_fault: chain 3 found broken by the tracer and the simulation, all others pass

The other seven chains reported no mismatch.

**A stuck bit in memory 9.** A copy of the kit's dual-port and single-port models, kept under
``build/jujuy_sf/dft/mbist/final_fault/models``, forces bit 3 of word 0x5a to 1 on every write, in the one
macro whose path is selected by a plusarg (memory 9, lane 2's negative bank). BIST reports memory 9 alone::

   MBIST_NETLIST stuck: bit 3 of word 90 at 1 in mbist_netlist_tb.dut.u_core.u_votes.g_lane[2].u_lane.u_bank_neg.u_macro...
   MBIST_NETLIST mbist_done after 5648 core cycles, mbist_fail 1
   MBIST_NETLIST BIST register 00030200: done 1, fail 1, flags 200
   MBIST_NETLIST memory 9 u_core.u_votes.g_lane[2].u_lane.u_bank_neg.u_macro failed
   MBIST_FAULT PASS on final_fault: memory 9 reported failing alone, done in 5648 core cycles, fail 1, flags 200 as expected

What is not covered
-------------------

- No ATPG was run, so there is no stuck-at coverage figure for the logic. The capture patterns are random
  loads, and the expected capture is read from each flop's D pin in the same simulation, so the scan run shows
  that every flop shifts, captures its functional input and unloads in the stitched order, not that the
  logic between the flops is free of faults. Production vectors are normally deterministic ATPG vectors
  topped up by pseudorandom ones, and graded by fault simulation ("ECE 512 Digital System Testing and Design
  for Testability, Midterm Examination", questions 1 and 3), none of which this project produces.
- Flops that take SRAM read data capture unknown values and are not compared after capture (393 captures over
  the four patterns). The macros are not tested through scan; memory BIST covers them.
- The simulations have no delays. Shift timing at 40 ns is covered by the sign-off's ``shift`` mode; a
  capture edge with ``test_mode`` high and ``scan_en`` low is not a timed mode of its own.
- Both clock ports were driven in phase. A shift with ``hclk`` and ``clk`` out of phase was not simulated.
- BIST ran with the kit's functional SRAM models, which model no timing and no faults of their own; the stuck
  bit is the one fault model that was tried. The BIST fault was placed in one dual-port bank only.
- The radius-time tables hold BIST data after the run; reloading them is a software step, checked by the
  testbench's ``mbist`` run, not here.
