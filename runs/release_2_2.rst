Release 2.2
===========

Release 2.2 holds the same two levels as release 2.1: ``jujuy_sf``, release 2.0's layout, unchanged, and
``jujuy_sf_short``, the short-outline derivative, now with its own clock-tree settings, sizing-only setup repair
on the global routes, a 0.37 ns SRAM lead aim and buffers beside its far scan inputs (specification, section
Release 2.2: the derivative's clock tree and scan inputs; run record ``short_outline_2_2``).

The run
-------

A clean clone of commit ``2f6f15e`` with an empty ``build/`` (a new folder under ``/var/cache``), at eight
threads, the two levels side by side on cores 0 to 7 and 8 to 14::

   make signoff SIGNOFF_FLAGS=--release THREADS=8
   make handoff THREADS=8

``make signoff`` took 36 minutes (2,158 s) for both levels and ended with MAKE SIGNOFF PASS; ``make handoff``
took 23 minutes (1,360 s), built both folders (50 files each) and read both back with 0 faults. Beside the run, the derivative's ECO trial ran (run record ``eco_trial_2_2``).

Final DEFs::

   build/jujuy_sf/final.def        sha256 eb16dd6a80e051e681c364aa20720a0f25f40fc0b45e4a7725d54f55476c048d  (release 2.0's)
   build/jujuy_sf_short/final.def  sha256 87b57a54a4bebe6eab67d3b59a00139effd447bf40a137e043f50dba5c5274b7

Sign-off
--------

Both levels, with the release bars, 30 checks each::

   SIGNOFF PASS jujuy_sf: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS jujuy_sf_short: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check compared each level's figures with its rows of ``runs/signoff.csv``: ``jujuy_sf``'s from
release 2.0's release layout, ``jujuy_sf_short``'s recorded on the same derivative layout (W6) before the run.
The project's checks of the derivative::

   PERIOD PASS
   CHECK FLOORPLAN PASS: 0 failed
   RESET_X PASS on final: no unknown control output in 461 samples over 2531 ns
   SCAN TRACE PASS: 8 chains, 6463 flops
   SCAN_SHIFT PASS on final: 8 chains, 6463 flops, 4 captures, none differ
   SCAN_FAULT PASS on final_fault: chain 3 found broken by the tracer and the simulation, all others pass
   MBIST_NETLIST PASS on final: done in 5651 core cycles, fail 0, flags 000 as expected
   MBIST_FAULT PASS on final_fault: memory 9 reported failing alone, done in 5651 core cycles, fail 1, flags 200 as expected
   POWER RATIO PASS: virus 116.283 mW / sustained 53.821 mW = 2.161, minimum 1.30
   CLOCK POWER PASS: sustained clock network 9.522 mW, limit 10.40 mW
   SUSTAINED POWER PASS: sustained total 53.821 mW, limit 55.00 mW
   IR DROP PASS: at 1.25 x virus power VDD 18.65 mV, VSS 19.60 mV, limit 24.00 mV; at 1.00 x VDD 14.92 mV, VSS 15.68 mV, limit 19.20 mV
   EM PASS: worst ratio 0.866 (VDD Metal1 grid), limit scale 1.00
   MAKE SIGNOFF PASS (jujuy_sf_short)

and of ``jujuy_sf`` the same items with release 2.0's figures (sustained clock network 10.14 mW, total 54.40
mW, EM 0.782), then the abstracts::

   LEF COMPARE derivative PASS: SIZE 2104.8 BY 1443.96, 691 pins with 699 shapes, 0 differences
   LEF DAMAGE clk moved 0.48 um east in build/jujuy_sf_short/final_damaged.lef
   LEF COMPARE derivative FAIL: SIZE 2104.8 BY 1443.96, 691 pins with 699 shapes, 1 differences
   MAKE SIGNOFF PASS: jujuy_sf jujuy_sf_short

The scan inputs' buffers: shift mode at the slow corner has +5.116 ns of setup, and hold at the fast corner is
+0.064 ns in every mode (the worst endpoint is hit-buffer half 1's write data, not a scan path); the scan shift
through the eight chains in their stitched order passed on the final netlist.

The derivative, release 2.1 against release 2.2
-----------------------------------------------

Release 2.1's column is its release run of ``f8a6068`` (layout V8), release 2.2's this run (layout W6). Power
at the typical corner in the sustained and virus runs of the power-ratio check; after the tree from ``make
clock-power``; timing from sign-off (``scripts/timing_summary.py`` on its timing folder); clocks from ``make
check-clocks``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1
     - release 2.2
   * - clock network after the tree / routed
     - 8.20 / 11.41 mW
     - 6.42 / 9.52 mW (limit 10.4)
   * - sustained total; virus; ratio
     - 55.67; 118.81 mW; 2.134
     - 53.82 (limit 55.0); 116.28 mW; 2.161
   * - tree cells after the tree stage
     - buf_8 548, buf_2 379, buf_16 127, buf_4 104, buf_1 51
     - buf_2 793, buf_4 183, buf_8 120, buf_16 79, buf_1 79, inv_2 10, inv_8 2
   * - placed cells (spares apart)
     - 40,553 (39,945 and 608)
     - 40,877 (40,269 and 608)
   * - cells by class: removed, gate copies, tree, SRAM drivers, hold, port, scan_en, tie, diodes
     - -966, 53, 1,222, 16, 1,493, 351, 944, 336, 11
     - -870, 53, 1,275, 20, 1,607, 333, 944, 336, 13
   * - cells by class: setup repair, fanout, slew and length, other
     - 868, 940, 2,526, 523
     - 896, 1,011, 2,542, 481 (the 8 scan-input buffers among them)
   * - skew, slow and fast
     - 0.534 and 0.253 ns
     - 0.561 and 0.235 ns
   * - insertion delay, slow and fast
     - 1.986 and 0.877 ns
     - 1.869 and 0.804 ns
   * - SRAM leads, slow
     - 0.325 to 0.372 ns
     - 0.340 to 0.386 ns
   * - setup WNS / TNS, slow: func, mbist, shift
     - +0.464 / 0, +0.464 / 0, +5.000 / 0
     - +0.497 / 0, +0.497 / 0, +5.116 / 0
   * - hold WNS / TNS, fast: func, mbist, shift
     - +0.075 / 0 in each
     - +0.064 / 0 in each
   * - setup endpoints under +0.666 ns, slow, func and mbist
     - 151
     - 124
   * - IR drop at 1.25 x virus, VDD and VSS; current density
     - 18.99 and 19.95 mV; 0.892
     - 18.65 and 19.60 mV; 0.866
   * - read-back of the hand-off
     - 3 faults (``scan_in[3]``'s model 0.022 ns)
     - 0 faults (the scan inputs' models within 0.0011 ns)

Hand-off
--------

``make handoff`` built each level's folder and read it back::

   === hand-off of level jujuy_sf (build/logs/handoff_jujuy_sf.log)
   manifest: 50 files in build/jujuy_sf/handoff/MANIFEST
   LEF PINS 691, DEF PINS 691
   READBACK PASS: 0 faults
   === hand-off of level jujuy_sf_short (build/logs/handoff_jujuy_sf_short.log)
   manifest: 50 files in build/jujuy_sf_short/handoff/MANIFEST
   LEF PINS 691, DEF PINS 691
   READBACK PASS: 0 faults
   HANDOFF PASS: jujuy_sf jujuy_sf_short

The derivative's scan inputs, which release 2.1's read-back failed at ``scan_in[3]`` (0.0217 ns of setup and
0.0202 ns of hold against the 0.02 ns tolerance), now read within 0.0011 ns of flat timing, the tolerance
unchanged::

   LIB func_slow test inputs          setup or late 0.0011 (scan_in[7]), hold or early 0.0011 (scan_in[1]), worst flat setup 0.955; better than sta 0.0003 (scan_in[1])
   LIB func_fast test inputs          setup or late 0.0005 (scan_in[7]), hold or early 0.0006 (scan_in[2]), worst flat setup 2.045; better than sta 0.0003 (scan_in[2])

``jujuy_sf``'s scan inputs read as in release 2.0 (0.0137 ns at ``scan_in[3]``), under the tolerance. The
largest difference left on a clocked port of the derivative is 0.0051 ns (``mbist_done``); ``rst_n`` is the
asynchronous input under a maximum delay that the read-back notes, as in every release.

.. image:: short_outline_2_2.png
   :width: 600

The kit's whole DRC deck, extra rules included, ran on the derivative's release layout (main's build of the same
final DEF, sha256 87b57a54...) with ``make drc-full-deck LEVEL=jujuy_sf_short`` on one core, beside the
records, in 48 minutes (2,897 s)::

   PASS  drc          3 of 3 items passed, 2897 s
   deck: ran 862 KLayout rules; drc_violations 0
   note: black boxes, not checked inside: the kit's three SRAM views
   note: density was not checked

Sign-off itself leaves the extra rules out, as in every release.
