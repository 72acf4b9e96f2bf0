Release 2.3
===========

.. image:: release_2_3.png
   :width: 700

Release 2.3 holds two levels: ``jujuy_sf`` with a new layout in release 2.0's slot, whose spares stand at the
registers that release 2.0's ECO trial changes (specification, section Release 2.3: ECO readiness of level
jujuy_sf; run records ``hold_gap_2_3``, ``eco_ready_2_3`` and ``eco_trial_2_3``), and ``jujuy_sf_short``,
release 2.2's derivative layout, unchanged. The picture is ``jujuy_sf``'s final layout with its spare clusters
marked and named.

The run
-------

A clean clone of commit ``64a1fed`` with an empty ``build/`` (a new folder under ``/var/cache``), at eight
threads, the two levels side by side on cores 0 to 7 and 8 to 14::

   make signoff SIGNOFF_FLAGS=--release THREADS=8
   make handoff THREADS=8

``make signoff`` took 29 minutes (22:22 to 22:51) for both levels and ended with MAKE SIGNOFF PASS; ``make
handoff`` took 20 minutes (22:51 to 23:11), built both folders (50 files each) and read both back with 0
faults::

   manifest: 50 files in build/jujuy_sf/handoff/MANIFEST
   LEF PINS 691, DEF PINS 691
   READBACK PASS: 0 faults
   manifest: 50 files in build/jujuy_sf_short/handoff/MANIFEST
   READBACK PASS: 0 faults
   HANDOFF PASS: jujuy_sf jujuy_sf_short

``jujuy_sf``'s scan inputs, now behind buffers beside their pins, read within 0.0082 ns of flat timing in
every model (``scan_in[3]`` 0.0069 ns; 13.8 to 18.7 ps on release 2.0's layouts).

Two earlier starts of the same run did not finish and judged nothing. The first, on 38446e3, was stopped when
sign-off's parasitics check found no parasitics on the SRAM trunk buffer's net, which bore its driver's name
(fixed in d42913f, run record ``eco_ready_2_3``). The second, on 64a1fed, ran out of disk while the trial's
sign-off ran beside it: its timing session for ``jujuy_sf`` exited with no output, and its IR, LVS and mutant
groups could not write their results. Space was freed and the run above started from an empty folder.

The clone lay outside the folder that holds the locked limits, so sign-off's ``lock`` check had nothing to
compare and counted as not applicable in both levels' verdicts. It ran on main with the same ``signoff/`` and
``tb/`` files as 64a1fed and passed for both levels (3 of 3 items each).

Final DEFs::

   build/jujuy_sf/final.def        sha256 add811ff8c3917729365138b076fe9e5bd5b58f82a70d52ba47e53ec267b5c8b
   build/jujuy_sf_short/final.def  sha256 87b57a54a4bebe6eab67d3b59a00139effd447bf40a137e043f50dba5c5274b7  (release 2.2's)

Sign-off
--------

Both levels, with the release bars::

   SIGNOFF PASS jujuy_sf: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS jujuy_sf_short: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The project's checks of ``jujuy_sf``::

   PERIOD PASS
   CHECK FLOORPLAN PASS: 0 failed
   RESET_X PASS on final: no unknown control output in 461 samples over 2531 ns
   pass  skew 0.499 ns over 6395 sinks, limit 0.60 ns
   pass  SRAM lead from 0.319 to 0.371 ns over 40 clock pins, band 0.30 to 0.40 ns
   DAMAGE u_core.u_intake.u_rt0.u_macro clock pins moved to clknet_leaf_76_clock_trunk30349
   FAIL  SRAM lead from -0.312 to 0.559 ns over 40 clock pins, band 0.30 to 0.40 ns
   SCAN TRACE PASS: 8 chains, 6463 flops
   SCAN TRACE FAIL: 4 errors in build/jujuy_sf/dft/faults/final_broken_chain.v
   POWER RATIO PASS: virus 115.870 mW / sustained 53.685 mW = 2.158, minimum 1.30
   CLOCK POWER PASS: sustained clock network 9.423 mW, limit 10.40 mW
   SUSTAINED POWER PASS: sustained total 53.685 mW, limit 55.00 mW
   IR DROP PASS: at 1.25 x virus power VDD 18.57 mV, VSS 19.38 mV, limit 24.00 mV; at 1.00 x VDD 14.86 mV, VSS 15.51 mV, limit 19.20 mV
   EM PASS: worst ratio 0.770 (VDD Metal1 grid), limit scale 1.00
   MAKE SIGNOFF PASS (jujuy_sf)

The ``DAMAGE`` and ``FAIL`` lines are the clock check's run on a copy with one SRAM clocked from a register's
leaf net, which must fail. The derivative gave the same items with its release 2.2 figures (power 9.522 and
53.821 mW, IR 18.65 and 19.60 mV, EM 0.866), except the SRAM leads, now read on the final extraction with the
technology LEF's via resistance, which stand open::

   open  SRAM lead from 0.335 to 0.427 ns over 40 clock pins, band 0.30 to 0.40 ns (signoff/pending: jujuy_sf_short_sram_lead)
   MAKE SIGNOFF PASS (jujuy_sf_short)

The pending rule of the clock check was tried once each way on the release's final databases, outside the
run: ``jujuy_sf`` with a planted row ``jujuy_sf_sram_lead`` fails, since its band is met and the row must go,
and the derivative without the pending list fails on its band::

   FAIL  SRAM lead from 0.319 to 0.371 ns over 40 clock pins, band 0.30 to 0.40 ns; met, so the pending row jujuy_sf_sram_lead must go
   FAIL  SRAM lead from 0.335 to 0.427 ns over 40 clock pins, band 0.30 to 0.40 ns

Then the abstracts, each comparison followed by its run on a copy with one pin moved a track::

   LEF COMPARE PASS: SIZE 2104.8 BY 1632.96, 691 pins with 699 shapes, 0 differences
   LEF COMPARE FAIL: SIZE 2104.8 BY 1632.96, 691 pins with 699 shapes, 1 differences
   LEF COMPARE derivative PASS: SIZE 2104.8 BY 1443.96, 691 pins with 699 shapes, 0 differences
   LEF COMPARE derivative FAIL: SIZE 2104.8 BY 1443.96, 691 pins with 699 shapes, 1 differences
   MAKE SIGNOFF PASS: jujuy_sf jujuy_sf_short

The first pair compares ``jujuy_sf``'s abstract with release 2.0's, which the run built from commit 4827a42 in
``build/release_2_0`` (its final DEF equal to release 2.0's, eb16dd6a...).

jujuy_sf, release 2.0 against release 2.3
-----------------------------------------

Release 2.0's column is its layout as released (release 2.2's run of 2f6f15e, the same final DEF), release
2.3's this run. Power at the typical corner in the sustained and virus runs of the power-ratio check; after the
tree from ``make clock-power`` (release 2.3's from candidate C8, the same database); timing from sign-off
(``scripts/timing_summary.py`` on its timing folder); clocks from ``make check-clocks``, slow corner; cells from
``scripts/cell_breakdown.py``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - release 2.3
   * - spare clusters at the trial's registers (Manhattan distance, lanes 0 to 3): channel clusters to
       ``peak_count`` and ``peak_bin``
     - 121, 9, 212, 64 um
     - 121, 9, 7, 64 um
   * - spine clusters to ``in_r``
     - 806, 123, 529, 90 um (nearest clusters 239, 123, 152, 90 um)
     - 5, 9, 5, 4 um
   * - placed cells (spares included); hold buffers
     - 40,809; 1,732
     - 40,300; 1,464
   * - setup repair repeaters; fanout repeaters; slew, capacitance and length repeaters
     - 837; 908; 2,587
     - 511; 911; 2,631
   * - clock network after the tree / routed
     - 6.51 / 10.14 mW
     - 6.45 / 9.42 mW
   * - sustained total; virus; ratio
     - 54.40; 116.80 mW; 2.147
     - 53.69; 115.87 mW; 2.158
   * - skew, slow and fast; register arrivals' spread, slow
     - 0.574 and 0.278 ns; 0.271 ns (0.656 ns and 0.342 ns with the LEF's vias)
     - 0.499 and 0.270 ns; 0.186 ns
   * - insertion delay, slow and fast
     - 1.964 and 0.878 ns
     - 1.783 and 0.865 ns
   * - SRAM leads, slow
     - 0.322 to 0.362 ns (0.330 to 0.398 ns with the LEF's vias)
     - 0.319 to 0.371 ns
   * - setup WNS and TNS, slow, ``func`` / ``mbist`` / ``shift``
     - +0.379 / +0.379 / +5.388 ns, TNS 0
     - +0.412 / +0.412 / +5.406 ns, TNS 0
   * - hold WNS and TNS, fast, every mode
     - +0.054 ns, TNS 0
     - +0.068 ns, TNS 0
   * - endpoints under +0.666 ns of setup, slow, ``func``
     - 189 in 17 groups
     - 205 in 15 groups
   * - hit-buffer reads into the refit's products, summed slack, half 0 and half 1
     - +0.973 and +1.395 ns
     - +1.188 and +1.480 ns
   * - static IR drop at 1.25 times the virus power, VDD and VSS
     - 18.81 and 19.69 mV
     - 18.57 and 19.38 mV
   * - current density, worst against the limit
     - 0.782
     - 0.770
   * - abstract
     - release 1.2's
     - release 2.0's, 0 differences
   * - hand-off read-back
     - 0 faults
     - 0 faults
   * - release 2.0's ECO trial, full and channel patch
     - misses: -0.248 ns in the stage (full), -0.014 ns at sign-off (channel)
     - passes: +0.409 ns in the stage and +0.411 / +0.069 ns at sign-off (full); +0.409 ns in the stage
       (channel); run record ``eco_trial_2_3``

Release 2.3 is better than release 2.0 on each of release 2.0's thin figures: hold (+0.068 against +0.054 ns),
skew (0.499 against 0.574 ns), the clock network (9.42 against 10.14 mW), the sustained total (53.69 against
54.40 mW) and the placed cells (40,300 against 40,809). Its endpoints under +0.666 ns rose from 189 to 205, at
the lanes' SRAM reads, which the 0.38 ns lead aim leaves at +0.440 ns or more.

The derivative
--------------

Its layout is release 2.2's (final DEF 87b57a54...). Its sign-off, power, IR and EM figures are release 2.2's.
Its clock figures are read now on the final extraction with the LEF's via resistance: skew 0.573 ns (0.561 ns
in release 2.2), insertion delay 1.914 ns (1.869 ns), port registers -0.140 ns from the mean, SRAM leads
0.335 to 0.427 ns (0.340 to 0.386 ns), the last open in ``signoff/pending``. Its hand-off SPEF and models now
carry the LEF's via resistance.

Beside the hand-off, the kit's whole DRC deck with its extra rules ran on ``jujuy_sf``'s new layout in the same
clone, on one core: 862 rules, 0 markers (run record ``drc_full_deck``).
