Release 1.0
===========

The release run rebuilt every result of commit 01b2976 from a clean clone with no ``build/`` folder, with the
installed tools alone, pinned to eight threads on CPUs 0 to 7. From the repository's root::

   git clone . ../release && cd ../release
   make signoff SIGNOFF_FLAGS=--release THREADS=8 CPUS=0-7 > release_signoff.log 2>&1
   make handoff THREADS=8 CPUS=0-7 > release_handoff.log 2>&1

.. list-table::
   :header-rows: 1

   * - step
     - result
     - wall time
   * - ``make signoff``: synthesis, layout to GDS, the sign-off command with the release bars, the own checks
     - MAKE SIGNOFF PASS
     - 33 min 11 s
   * - ``make handoff``: parasitics, models and constraints of each mode and corner, test and IR records, manifest
     - 50 files, 412 MB
     - 5 min 45 s
   * - total, 06:31:23 to 07:10:19 UTC
     -
     - 38 min 56 s

The final DEF of the run has the same sha256 (961691d0...) as the layout of the release check, the margins,
the full DRC deck and the power-integrity records, so the layout is rebuilt exactly and those records hold
for it. The GDS differs from the release check's in 2,460 bytes, all of them dates in the library and structure
headers (BGNLIB and BGNSTR records).

Sign-off
--------

::

   PASS  slack        63 of 63 items passed, 141 s
   PASS  clocks       24 of 24 items passed, 269 s
   PASS  rtl          7 of 7 items passed, 364 s
   PASS  lvs          12 of 12 items passed, 404 s
   PASS  ir           2 of 2 items passed, 456 s
   PASS  drc          3 of 3 items passed, 472 s
   PASS  gatesim      24 of 24 items passed, 501 s
   PASS  mutants      2 of 2 items passed, 580 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_workload_start_ns=93008 bench_workload_end_ns=3.5341e+05 bench_seed_cycles=453
      bench_latency_cycles=525 synth_cells=30380 die_area_um2=3.4371e+06 core_area_um2=3.2453e+06
      cell_area_um2=7.5918e+05 wire_length_um=2.9746e+06 power_mw=109.47 period_ns=7.518 setup_slack_ns=0.82203
      hold_slack_ns=0.06921 timed_endpoints=62707 exceptions=25 excepted_endpoints=492 max_delays_ns=7.518
   SIGNOFF PASS jujuy_sf: 30 passed; not applicable: frozen, rebuilt, levels, faults

Own checks
----------

::

   CHECK FLOORPLAN PASS: 0 failed
   pass  skew 0.507 ns over 7743 sinks, ... limit 0.60 ns                  (slow; 0.225 ns fast)
   pass  insertion delay 1.596 ns (late), limit 3.0 ns                   (slow; 0.695 ns fast)
   CLOCKS PASS                                                             (each of 3 modes x 2 corners)
   RESET_X PASS on final: no unknown control output in 461 samples over 2531 ns
   SCAN_SHIFT PASS on final: 8 chains, 6011 flops, 4 captures, none differ
   MBIST_NETLIST PASS on final: done in 5648 core cycles, fail 0, flags 000 as expected
   SCAN_FAULT PASS on final_fault: chain 3 found broken by the tracer and the simulation, all others pass
   MBIST_FAULT PASS on final_fault: memory 9 reported failing alone, done in 5648 core cycles, fail 1, flags 200 as expected
   POWER RATIO PASS: virus 111.051 mW / sustained 56.132 mW = 1.978, minimum 1.30
   IR DROP PASS: at 1.25 x virus power VDD 17.77 mV, VSS 18.62 mV, limit 24.00 mV; at 1.00 x VDD 14.21 mV, VSS 14.90 mV, limit 19.20 mV
   EM PASS: worst ratio 0.773 (VDD Metal1 grid), limit scale 1.00
   MAKE SIGNOFF PASS

The three proofs of ``make equivalence-final`` (placed netlist against the RTL, routed against placed, and the
refit's products of the routed netlist) passed within the same target.

Hand-off
--------

``build/jujuy_sf/handoff/MANIFEST`` lists 50 files with their size, sha256 and command, among them::

   jujuy_sf.gds               57437518   1adc9625...
   jujuy_sf.lef                1034196   c1c420a4...
   jujuy_sf.v                  9936744   90f3f381...
   jujuy_sf_slow.spef         64627968   b6f30276...
   jujuy_sf_func_slow.lib      2002328   c26f8f86...
   sdc/shift_slow.sdc           220666   038e5701...
   power/virus_window.vcd.zst  211301391 29fa103d...

The pin table that the hand-off wrote differs from the committed one only in ``mbist_en``, which the shift mode
now holds at 0; the committed copy was refreshed from it. The read-back of these views was run on the clean
build of commit 2145f95, which has the same final DEF and constraints (run record ``handoff_readback``).

Not run in this run
-------------------

- The kit's extra DRC rules and density (run record ``drc_full_deck``, on the same DEF).
- Mutant draws other than the first (run record ``mutants``).
- The hand-off read-back (run record ``handoff_readback``).
