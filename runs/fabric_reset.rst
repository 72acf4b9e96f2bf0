STATUS after a fabric reset
===========================

A ``STATUS`` read in the first ``hclk`` cycle after ``hresetn`` alone showed ``BIST_ACTIVE``, ``BIST_DONE`` and
``BIST_FAIL`` as 0 whatever the core held. The RTL of the AHB slave was mended, so both levels were laid out
again.

The fault
---------

The synchronizer of the three BIST status bits (``u_status_sync``) and its two sample registers
(``status_previous``, ``status_stable``) were reset by ``hresetn``. A fabric reset alone therefore cleared
copies of core state that it does not change, and they took four ``hclk`` edges to come back. The slave's
refusal of table accesses during BIST reads ``status_stable[0]`` too, so in those cycles a table access went to
the core and ended with ERROR only after the handshake. The bench's ``mbist`` run now reads ``STATUS`` in the
first cycle after ``hresetn`` during a BIST run, at its end with ``mbist_en`` high and after a passing run. On
the RTL before the change it failed::

   BENCH ERROR at 385827.716 ns: STATUS 00000000 in the first cycle after hresetn, during a run of memory BIST; expected bits 3:1 001
   BENCH ERROR at 423487.716 ns: STATUS 00000000 in the first cycle after hresetn, at the end of memory BIST; expected bits 3:1 011
   BENCH ERROR at 872787.716 ns: STATUS 00000000 in the first cycle after hresetn, after a passing run of memory BIST; expected bits 3:1 010
   BENCH FAIL with 5 errors

The mend
--------

Three mends ran, each with a new netlist:

1. The three registers reset directly by ``rst_n``, as the core-in-reset flag's synchronizer is. The bench
   passed, but sign-off's ``crossings`` check failed: a raw reset may reach only synchronizer chains, and
   ``status_stable`` feeds logic::

      FAIL  crossings    12 of 13 items passed, 199 s
              fail reset/rst_n: rst_n to u_ahb.status_stable[0]: stage 1 of 2 (u_ahb.status_stable[0]) must feed one flip-flop of its own clock and nothing else, ...

2. The three registers reset by the flag's synchronizer output, with ``scan_en`` holding that reset released
   while the chains shift. Crossings passed, but the scan-shift simulation of the final netlist failed in
   capture, where a scan load of 0 into the synchronizer reset twelve flops of chain 7::

      SCAN_SHIFT chain 7: 108 flops, ... 0 mismatches; in capture 216 flops clocked, 51 changed, 0 unknown, 48 in reset
      SCAN_SHIFT FAIL on final: 48 mismatches and errors

3. The status synchronizer reset by ``rst_n`` (a raw reset on a synchronizer chain) and the two sample
   registers without a reset pin, cleared on each ``hclk`` edge while the flag's synchronizer holds the core
   reset. This is the RTL of the release. Sign-off's ``lock``, ``design``, ``bench`` (12 runs), ``coverage``
   (100% of lines and branches) and ``mutants`` (28 of 30, 14 of 20 control) pass on it; the seed period
   stays 453 cycles and the latency 525.

Layouts
-------

.. image:: fabric_reset.png
   :width: 700

.. image:: fabric_reset_short.png
   :width: 700

Every candidate ran the flow from synthesis to the final database at eight threads in a copy of the working
tree. Setup and hold come from ``signoff run --only slack,clocks,electrical`` with its own output folder,
clock figures from the clock check at sign-off's corners (mode ``func``), power from ``make power-ratio`` and
placed cells from ``scripts/cell_breakdown.py``. A0, A1 and B0 to B3 ran on the first mend's netlist, A2 to A8
and B4 to B7 on the second's, A9 and B8 on the final one.

- A0, B0: both levels with their settings of the hit-port change.
- A1: A0 with the ECO stage trimming the SRAM leads on the final routes. The sizing step had padded hit-buffer
  half 1 and measured it at 0.346 ns without the pad's wires, and the final routes took it to 0.294 ns; radius
  table 0 rose from 0.387 to 0.402 ns behind a buf_1 pad. The trim sizes the last pad and the driver.
- B1, B2, B3: the derivative's ECO stage without its 0.60 ns buffered repair. B0's buffering pass added 374
  buffers for 168 ends; B1 (buffered at 0.46 ns) added 417, B2 (sized to 0.46 ns, then buffered at 0.40 ns)
  352 for 24 ends. B3 sized to 0.46 ns and then tried steps of a few cells, which changed nothing; its DEF
  equals a run that sizes alone. The stage read one lane register's path at +0.265 ns, sign-off at over
  +0.466 ns.
- A2: A1's settings on the second netlist. The tree builder built a tree of buffers alone (1,268 cells, 106 ps
  by its figure), and hold repair added 2,315 buffers. A3, with a 0.15 ns skew bound, gave the same DEF.
- A4: a 0.28 ns skew bound, the room that the builder reported. It paired inverters at 454 of 905 leaf
  drivers, but two gated leaves of lanes 0 and 1 came 0.06 to 0.10 ns after every other register.
- A5, A6: A4 with SRAM ports held to 0.57 ns from the latest register. The held ports ended near the band's
  lower edge, and the final routes took half 0 to 0.284 ns; A6's trim did not see it, since it read a held
  port's lead from its held target.
- A7: A6 with the trim reading the lead from the registers' mean. Half 0 came to 0.315 ns, which set the skew
  at 0.616 ns, and sign-off's clock slew check failed at lane 1's late leaf (151.85 ps at typical against 150).
- A8: A7 with the leaf driver of the latest register sized up while that narrows the spread (lane 1's leaf
  inv_4 to inv_16, lane 0's to inv_8; the latest register from 1.900 to 1.795 ns).
- A9: A8's settings on the final netlist. The tree came out of buffers alone again, five late leaves were
  sized, and the registers still spread 0.715 ns from the earliest SRAM pins; the skew guard then held lane
  0's negative bank to the band's edge, and it ended at 0.295 ns. The layout of ``jujuy_sf``.
- B4: B3's settings on the second netlist; the final routes took half 1 from 0.330 to 0.301 ns. B5: B4 with the
  lead trim (half 1 at 0.322 ns), but sign-off read ``hit_valid``'s path to ``u_intake.lookup_tube[2]`` at
  +0.272 ns, through a port buffer on 118 fF and a hold buffer pair of 0.43 ns. B6: B5 sizing to 0.45 ns on
  the global routes; the trim then resized lane 2's positive bank pad inside the band and its new routes took
  it from 0.31 to 0.271 ns. B7: B6 with the trim acting only outside the band.
- B8: B7's settings on the final netlist. The final routes took hit-buffer half 0 from 0.385 to 0.413 ns,
  and the trim, which gave its driver the smallest size, reached 0.407 ns.
- B9: B8 with the trim adding a pad in front of a driver that stays ahead of the band after its sizes; half 0
  ends at 0.329 ns. Sign-off reads setup at +0.230 ns, every path under the bar from ``hit_valid`` into
  ``u_intake.table_word_address``: 3.0 ns of input delay, the port buffer on 107 fF and ten levels of
  single-strength gates (2.68 ns). The same settings read +0.396 ns on B7. The layout of ``jujuy_sf_short``.

.. list-table::
   :header-rows: 1

   * - candidate
     - setup (slow)
     - hold (fast)
     - skew (slow)
     - SRAM leads (slow)
     - placed cells
     - clock network, total (mW)
   * - A0
     - +0.420 ns
     - +0.091 ns
     - 0.567 ns
     - 0.294 to 0.402 ns
     - 40,383
     - 9.691, 53.894
   * - A1
     - +0.453 ns
     - +0.078 ns
     - 0.567 ns
     - 0.313 to 0.382 ns
     - 40,383
     - 9.702, 53.904
   * - B0
     - +0.500 ns
     - +0.078 ns
     - 0.515 ns
     - 0.324 to 0.374 ns
     - 41,209
     - 9.801, 54.198
   * - B1, B2
     - not read
     - not read
     - not read
     - not read
     - 41,251; 41,188
     - not read
   * - B3
     - +0.466 ns
     - +0.084 ns
     - 0.506 ns
     - 0.321 to 0.373 ns
     - 40,834
     - 9.789, 54.148
   * - A2, A3
     - not read
     - not read
     - not read
     - 0.326 to 0.381 ns (stage)
     - 41,209
     - not read
   * - A4
     - not read
     - not read
     - 0.687 ns
     - 0.329 to 0.396 ns
     - 40,745
     - not read
   * - A5
     - not read
     - not read
     - 0.597 ns
     - 0.284 to 0.377 ns
     - 40,786
     - not read
   * - A7
     - +0.446 ns
     - +0.090 ns
     - 0.616 ns
     - 0.309 to 0.377 ns
     - 40,786
     - 8.830, 53.211
   * - A8
     - +0.518 ns
     - +0.085 ns
     - 0.585 ns
     - 0.324 to 0.399 ns
     - 40,743
     - 8.776, 53.151
   * - B5
     - +0.272 ns
     - +0.093 ns
     - 0.518 ns
     - 0.322 to 0.366 ns
     - 40,379
     - not read
   * - B7
     - +0.396 ns
     - +0.088 ns
     - 0.499 ns
     - 0.315 to 0.367 ns
     - 40,245
     - 9.536, 53.863
   * - A9
     - +0.498 ns
     - +0.086 ns
     - 0.593 ns
     - 0.295 to 0.382 ns
     - 40,150
     - 8.885, 53.044
   * - B8
     - not read
     - not read
     - 0.491 ns
     - 0.317 to 0.407 ns
     - 40,465
     - not read
   * - B9
     - +0.230 ns
     - +0.086 ns
     - 0.474 ns
     - 0.317 to 0.370 ns
     - 40,476
     - 9.315, 53.540

Cells and power were not read where a candidate had already missed another bar; the A2 and A3 leads are the
ECO stage's own reading. The figures of A9, B5 and B9 come from the sign-off command's recording runs, the
others from its slack, clocks and electrical groups.

No further candidate ran for the two misses of the final netlist. ``jujuy_sf``'s lane 0 negative bank hangs
on a clock-gate copy without a pad, behind a skew guard that the late registers set; the derivative's input
paths need sizing on the port paths that the ECO stage reads on its corner copies. Both stand in
``signoff/pending`` with these causes.

Release runs
------------

A recording run of each level (``signoff run --record``) wrote ``runs/signoff.csv`` first. From a clean clone
of ``05bfe44`` at eight threads, ``make signoff SIGNOFF_FLAGS=--release`` rebuilt both final DEFs equal to the
candidates' (A9 f18dbfa3..., B9 ef3afbbf...) and gave::

   SIGNOFF PASS jujuy_sf: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   open  SRAM lead from 0.295 to 0.382 ns over 40 clock pins, band 0.30 to 0.40 ns (signoff/pending: jujuy_sf_sram_lead)
   IR DROP PASS: at 1.25 x virus power VDD 18.58 mV, VSS 19.24 mV, limit 24.00 mV; ...
   EM PASS: worst ratio 0.798 (VDD Metal1 grid), limit scale 1.00
   MAKE SIGNOFF PASS (jujuy_sf)
   FAIL  goals        6 of 7 items passed, 0 s
           fail setup_slack_ns: 0.2298 (at least 0.333) [open: ...]
   SIGNOFF FAIL jujuy_sf_short (not signed off): 28 passed; failed: goals; not applicable: lock, frozen, rebuilt, levels, faults
   IR DROP PASS: at 1.25 x virus power VDD 18.24 mV, VSS 19.01 mV, limit 24.00 mV; ...
   EM PASS: worst ratio 0.893 (VDD Metal1 grid), limit scale 1.00
   MAKE SIGNOFF FAIL (jujuy_sf_short): sign-off
   LEF COMPARE PASS: SIZE 2104.8 BY 1632.96, 691 pins with 699 shapes, 0 differences
   LEF COMPARE derivative PASS: SIZE 2104.8 BY 1443.96, 691 pins with 699 shapes, 0 differences

The scan-shift simulation, memory BIST on the final netlist and the equivalence proofs passed on both levels
there. ``make handoff`` from a clean clone of ``140a7b4`` (the same final DEFs) built both folders (50 files
each) and read them back with 0 faults. ``.ci/run`` passed at ``05bfe44``.

Not run on these layouts: release 2.0's ECO trial and channel patch, the kit's whole DRC deck, and the summed
slack of the hit-buffer reads into the refit's products.
