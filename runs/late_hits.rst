Late dropped hits and the clock check at sign-off's corners
===========================================================

Two faults were mended together: the hit port could stay shut for good after a seed's hits 33 to 63, and
the clock check read skew, insertion delay and the SRAM leads at nominal capacitance on the router's own
extraction. The first is an RTL change, so both levels were laid out again; the second changed what every
layout is judged by.

The hang
--------

A seed's hits after the 32nd are only counted, but ``hit_ready`` still required the seed's slope table, the
bank grant and an open write slot. The refit of the seed releases its slot in the seed unit, which clears
``slot_table_ready``, while the seed stays active until its last hit. The bench's new ``stalls`` case (a
40-hit seed whose last eight hits come 1,000 cycles after the 32nd, then a 20-hit seed) failed on the RTL
before the change::

   BENCH ERROR at 152053.738 ns: hits 33 to 40 of a seed, offered 1,000 cycles after its 32nd hit, not
   accepted in 3,000 cycles
   BENCH ERROR at 285420.406 ns: no progress: 0 seeds and 28 hits not accepted, 1 segments missing after
   20000 cycles

The ready terms now exempt hits after the 32nd (``accepted[5]``, and ``accepted_plus[5]`` for the cycle
after a transfer). Sign-off's ``lock``, ``design``, ``bench`` (12 runs), ``coverage`` (100% of lines and
branches) and ``mutants`` (28 of 30, 14 of 20 control) pass on the change; the seed period stays 453 cycles
and the latency 525.

The clock check
---------------

Sign-off scales the extracted capacitance by 1.12 at the slow corner and 0.88 at the fast one, and extracts
with OpenROAD's extractor. On the first ``jujuy_sf`` layout of the change (J0) the same check gave:

.. list-table::
   :header-rows: 1

   * - reading of J0 at the slow corner
     - skew
     - insertion delay
     - SRAM leads
   * - the router's extraction scaled by 1.12
     - 0.683 ns
     - 2.336 ns
     - 0.331 to 0.390 ns
   * - sign-off's own slow SPEF of the same DEF
     - 0.628 ns
     - 2.226 ns
     - 0.305 to 0.388 ns

The router's extractor, with the same rules and via resistance, writes 9% more capacitance on the 1,335 clock
nets of jC (24.33 against 22.38 pF) and 4% more on all nets, and 1.7 times the coupling capacitors.
``flow/signoff_parasitics.tcl`` extracts the DEF as sign-off does; its file for J0 equals sign-off's typical
SPEF byte for byte apart from the date and the capacitance unit. The check reads it with sign-off's scale for
each corner. ``make check-clocks-damaged`` plants three faults, and each fails the check::

   FAIL  SRAM lead from -0.024 to 0.388 ns over 40 clock pins, band 0.30 to 0.40 ns
   FAIL  no extraction build/jujuy_sf/clock_damaged/missing/parasitics/final.spef of stage final
   FAIL  1 clock nets without parasitics in build/jujuy_sf/clock_damaged/unannotated/parasitics/final_slow.spef, first clknet_0_clk

Layouts
-------

.. image:: late_hits.png
   :width: 700

.. image:: late_hits_short.png
   :width: 700

Every candidate ran the flow from synthesis to the final database at eight threads in a copy of the working
tree. Setup and hold come from ``signoff run --only slack,clocks,electrical`` with its own output folder (the
worst of the three modes), clock figures from the clock check at sign-off's corners (mode ``func``), placed
cells from ``scripts/cell_breakdown.py``.

- J0 and S0: both levels with their release settings (``jujuy_sf`` release 2.3's, the derivative release
  2.2's).
- jA: J0 with the registers behind hit-buffer half 0's data pins held under them, as on the derivative. J0's
  worst path ran from half 0 to a capture register that the placer had taken 1,500 um toward the refit.
- jB: jA with the ECO stage timing its routes on sign-off's extraction. On jA the stage read lane 3's leads at
  0.325 and 0.348 ns after sizing; the router's extraction of the final routes read lane 3's positive bank at
  0.284 ns and sign-off's at 0.212 ns.
- jC: jB with hold repaired once more after the ECO stage's final routes, which had taken lane 3's negative
  bank address pin from the margin to -0.030 ns. The layout of ``jujuy_sf``.
- sA: S0 with the ECO stage on sign-off's parasitics of release 2.3 (the router's extraction, the LEF's vias,
  corner copies). sB: the same on sign-off's extraction.
- sC: sB with the SRAM ports held back to 0.57 ns from the latest register (skew guard); sD the same at 0.58
  ns gave the same DEF.
- sE: sC with a held port trimmed first by its last pad's size. The layout of ``jujuy_sf_short``.

.. list-table::
   :header-rows: 1

   * - candidate
     - setup (slow)
     - hold (fast)
     - skew (slow)
     - insertion (slow)
     - SRAM leads (slow)
     - placed cells
   * - J0
     - +0.141 ns
     - +0.066 ns
     - 0.628 ns
     - 2.226 ns
     - 0.305 to 0.388 ns
     - 40,864
   * - jA
     - +0.441 ns
     - -0.033 ns
     - 0.537 ns
     - 2.367 ns
     - 0.212 to 0.387 ns
     - 40,723
   * - jB
     - +0.477 ns
     - +0.001 ns
     - 0.533 ns
     - 2.359 ns
     - 0.338 to 0.391 ns
     - 40,682
   * - jC
     - +0.477 ns
     - +0.088 ns
     - 0.533 ns
     - 2.359 ns
     - 0.338 to 0.391 ns
     - 40,685
   * - S0
     - +0.254 ns
     - +0.068 ns
     - 0.639 ns
     - 1.995 ns
     - 0.314 to 0.415 ns
     - 40,532
   * - sA
     - +0.494 ns
     - +0.078 ns
     - 0.634 ns
     - 1.984 ns
     - 0.292 to 0.369 ns
     - 40,589
   * - sB
     - +0.492 ns
     - +0.074 ns
     - 0.630 ns
     - 1.988 ns
     - 0.312 to 0.377 ns
     - 40,579
   * - sC
     - +0.492 ns
     - +0.080 ns
     - 0.577 ns
     - 1.973 ns
     - 0.2996 to 0.378 ns
     - 40,588
   * - sE
     - +0.492 ns
     - +0.086 ns
     - 0.587 ns
     - 1.977 ns
     - 0.307 to 0.379 ns
     - 40,588

J0's skew is read here on sign-off's own SPEF; on the router's extraction it read 0.683 ns. S0's worst setup
path was the seed unit's gate enable from ``u_bist.bist_active``, with a ``nor2_1`` driving 158 fF at a 2.0 ns
slew, which the flow had read at +0.479 ns. The skew of S0 to sC ran from lane 0's banks to five spare flops
on one leaf buffer (1.876 ns at slow).

Release runs
------------

Both levels were signed off from clean clones at eight threads. A recording run of each level on its final
DEF (``signoff run --record``, SIGNOFF PASS with 29 checks) wrote ``runs/signoff.csv`` first, since a release
run compares its figures with that record and cannot write it. From a clean clone of ``a5b594d``, ``make
signoff SIGNOFF_FLAGS=--release`` gave SIGNOFF PASS for both levels (``lock`` not applicable in a clone outside
the folder of the locked limits) and rebuilt both final DEFs equal to the candidates' (jC be444d0e..., sE
8994470b...)::

   SIGNOFF PASS jujuy_sf: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS jujuy_sf_short: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   MAKE SIGNOFF PASS (jujuy_sf_short)
   MAKE SIGNOFF FAIL (jujuy_sf): equivalence power
   LEF COMPARE PASS: SIZE 2104.8 BY 1632.96, 691 pins with 699 shapes, 0 differences
   LEF COMPARE derivative PASS: SIZE 2104.8 BY 1443.96, 691 pins with 699 shapes, 0 differences

``jujuy_sf`` failed two project checks there:

- The proof of the refit's products stopped with ``array u_core.u_intake.table_word_address does not fit 2
  elements``. The chains, stitched by location, had put that intake register on the scan input of a product
  register, and the RTL reading keeps the array as one-bit registers of their own names, which the wrapper did
  not expect. The wrapper now takes such a register as it is, and the products prove equivalent.
- ``CLOCK POWER FAIL: sustained clock network 10.505 mW, limit 10.40 mW`` (total 54.914 mW against 55.0).

Clock power of ``jujuy_sf``
---------------------------

J0, with release 2.3's settings, already built a tree of buffers alone on the new netlist (467 buf_2, 398 buf_8,
131 buf_16, 122 buf_4), and so did jC (533 buf_2, 297 buf_8, 189 buf_4, 110 buf_16); release 2.3's layout paired
inverters and drew 9.42 mW. Three further candidates from jC, each to the final database:

.. list-table::
   :header-rows: 1

   * - candidate
     - change
     - result
   * - jD
     - the derivative's tree settings (data paths left out, 0.14 ns slew aim, taps after inverter pairs)
     - skew 0.746 ns and a lead of 0.400 ns at slow, 2,245 hold buffers, 40,857 placed cells
   * - jE
     - no buffer beside the trunk for the SRAM drivers (0.39 mW after the tree in release 2.3's C6)
     - clock network 10.493 mW, total 54.908 mW; setup +0.444, hold +0.089 ns, skew 0.518 ns, 40,797 cells
   * - jF
     - a 0.28 ns slew aim for the tree instead of 0.2 ns
     - 41,428 placed cells (2,331 hold buffers) and +0.299 ns of setup in the flow; stopped before sign-off

None meets every bar, and jE's 0.012 mW less does not close the gap, so jC stays the layout of ``jujuy_sf``
and the figure stands in ``signoff/pending`` (``jujuy_sf_clock_power``), where the power check reports it as
open. A clean clone of ``e55fd55``, with the wrapper's change and the pending row, repeated ``jujuy_sf``'s
release run (``make signoff LEVEL=jujuy_sf SIGNOFF_FLAGS=--release``) on the same final DEF::

   SIGNOFF PASS jujuy_sf: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   CLOCK POWER OPEN: sustained clock network 10.505 mW, limit 10.40 mW (signoff/pending: jujuy_sf_clock_power)
   IR DROP PASS: at 1.25 x virus power VDD 19.25 mV, VSS 20.26 mV, limit 24.00 mV
   EM PASS: worst ratio 0.788 (VDD Metal1 grid), limit scale 1.00
   MAKE SIGNOFF PASS (jujuy_sf)

The derivative's run of ``a5b594d`` read IR drops of 19.63 and 20.56 mV at 1.25 times its virus power and a
current density of 0.886 of the limit. Its hand-off (50 files) read back with 0 faults. ``jujuy_sf``'s hand-off from the clean clone of ``e55fd55``
(50 files) read back with 0 faults (``HANDOFF PASS: jujuy_sf``).

Not run on these layouts: release 2.0's ECO trial and channel patch, the kit's whole DRC deck, and the summed
slack of the hit-buffer reads into the refit's products.
