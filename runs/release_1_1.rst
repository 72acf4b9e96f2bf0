Release 1.1
===========

.. image:: release_1_1.png
   :width: 600

The release run rebuilt every result of commit ``8c3a4fb`` from a clean clone with no ``build/`` folder, with
the installed tools alone, pinned to eight threads on CPUs 0 to 7. From the repository's root::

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
     - 31 min 52 s
   * - ``make handoff``: parasitics, models and constraints of each mode and corner, test and IR records, manifest
     - 50 files, 385 MB
     - 5 min 50 s
   * - total, 15:25:04 to 16:02:46 UTC
     -
     - 37 min 42 s

The final DEF of the run (sha256 223fe79a...) equals that of the trial that chose the ECO stage's pad rule
(run 13 of run record ``clock_recovery_1_1``), which was built from release 1.1's earlier full run by
rerunning its stages from the ECO stage on, so the layout repeats exactly at eight threads. The extra DRC
rules were run on that trial's layout (below).

Sign-off
--------

::

   PASS  slack        63 of 63 items passed, 160 s
   PASS  electrical   28 of 28 items passed, 158 s
   PASS  clocks       24 of 24 items passed, 317 s
   PASS  equiv        6 of 6 items passed, 382 s
   PASS  power        4 of 4 items passed, 409 s
   PASS  drc          3 of 3 items passed, 528 s
   PASS  ir           2 of 2 items passed, 556 s
   PASS  lvs          12 of 12 items passed, 615 s
   PASS  mutants      2 of 2 items passed, 632 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_seed_cycles=453 bench_latency_cycles=525 synth_cells=30380 die_area_um2=3.4371e+06
      core_area_um2=3.2453e+06 cell_area_um2=6.9304e+05 wire_length_um=2.846e+06 power_mw=101.52 period_ns=7.518
      setup_slack_ns=0.4719 hold_slack_ns=0.057644 timed_endpoints=63613 exceptions=24 excepted_endpoints=492
   SIGNOFF PASS jujuy_sf: 30 passed; not applicable: frozen, rebuilt, levels, faults

The goals of release 1.1, from the same report::

   placed_cells      38134 (at most 38500)
   setup_slack_ns    0.4719 (at least 0.376)
   hold_slack_ns     0.057644 (at least 0.05)
   die_area_um2      3.4371e+06 (at most 3.44e+06)

Own checks
----------

::

   CHECK FLOORPLAN PASS: 0 failed
   pass  insertion delay 1.829 ns (late), limit 3.0 ns                   (slow; 0.793 ns fast)
   pass  skew 0.506 ns over 5945 sinks, ... limit 0.60 ns                  (slow; 0.225 ns fast)
   pass  port registers: 631, worst -0.079 ns from the mean, limit 0.30 ns  (slow; +0.046 ns fast)
   CLOCKS SRAM lead over 40 clock pins: from 0.310 to 0.358 ns (aim 0.3 to 0.4 ns at the slow corner)
   CLOCKS gating worst: setup +0.428 ns at u_core.u_seed.u_clock_gate.u_cell/GATE   (func, slow, flow SPEF)
   CLOCKS PASS                                                             (each of 3 modes x 2 corners)
   RESET_X PASS on final: no unknown control output in 461 samples over 2531 ns
   SCAN_SHIFT PASS on final: 8 chains, 6011 flops, 4 captures, none differ
   MBIST_NETLIST PASS on final: done in 5648 core cycles, fail 0, flags 000 as expected
   SCAN_FAULT PASS on final_fault: chain 3 found broken by the tracer and the simulation, all others pass
   MBIST_FAULT PASS on final_fault: memory 9 reported failing alone, done in 5648 core cycles, fail 1, flags 200 as expected
   Verdict: EQUIVALENT (exit 0) ... mode replace             (placed netlist against the RTL)
   Verdict: EQUIVALENT (exit 0) ... mode strict, register by register    (routed against placed; refit products)
   group (mW)                      sustained        virus    ratio
   total                              47.267      102.671    2.172
   clock                               8.483       10.239    1.207
   POWER RATIO PASS: virus 102.671 mW / sustained 47.267 mW = 2.172, minimum 1.30
   CLOCK POWER PASS: sustained clock network 8.483 mW, limit 12.30 mW
   SUSTAINED POWER PASS: sustained total 47.267 mW, below 56.13 mW
   IR DROP PASS: at 1.25 x virus power VDD 16.30 mV, VSS 17.22 mV, limit 24.00 mV; at 1.00 x VDD 13.04 mV, VSS 13.77 mV, limit 19.20 mV
   EM PASS: worst ratio 0.728 (VDD Metal1 grid), limit scale 1.00
   MAKE SIGNOFF PASS

Release 1.0 against release 1.1
-------------------------------

Release 1.0 figures come from its release run (run record ``release_1_0``) and its cell breakdown (run record
``cell_count``). Cells by class come from ``scripts/cell_breakdown.py`` on the synthesized and final netlists
of each release run.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - placed standard cells
     - 42,036
     - 38,134 (goal at most 38,500)
   * - clock-gate copies; clock tree buffers; SRAM clock drivers and pads
     - 1,766; 473; 117
     - 49; 1,132; 15
   * - hold buffers (SRAM inputs, flop data inputs, output ports, flop scan inputs)
     - 2,005 (1,373 on SRAM inputs)
     - 1,690 (1,220; 212; 106; 98)
   * - scan enable tree; tie cells
     - 729 (about 1,580 with repair buffers); 1,691
     - 880; 265
   * - setup repeaters; fanout; slew, capacitance and length
     - 4,188; 723; 1,120
     - 3,696; 483; 484
   * - cell area
     - 759,185 um2
     - 693,041 um2
   * - setup WNS, slow corner, every mode (sign-off)
     - +0.822 ns
     - +0.472 ns
   * - hold WNS, fast corner, every mode (sign-off)
     - +0.069 ns
     - +0.058 ns
   * - skew over flop and SRAM clock pins, slow and fast
     - 0.404 and 0.165 ns (run record ``clock_check_1_1``)
     - 0.506 and 0.225 ns
   * - insertion delay, slow and fast
     - 1.596 and 0.695 ns
     - 1.829 and 0.793 ns
   * - SRAM clock lead over the driving registers' mean, slow corner
     - 0.091 to 0.292 ns (run record ``clock_check_1_1``)
     - 0.310 to 0.358 ns
   * - sustained power, typical: clock network and total
     - 17.29 and 56.13 mW
     - 8.48 and 47.27 mW
   * - power virus over sustained power
     - 1.978
     - 2.172
   * - static IR drop at 1.25 times the virus power, VDD and VSS
     - 17.77 and 18.62 mV
     - 16.30 and 17.22 mV
   * - current density, worst share of the limit
     - 0.773
     - 0.728
   * - wire length
     - 2.97 m
     - 2.85 m

Review items
------------

The design review of release 1.1 names three records. Each was taken on this run's routed DEF with the
parasitics that the sign-off extracted in it (``build/signoff/jujuy_sf/parasitics``) and the libraries that
the sign-off reads (``LIBRARIES=platform``)::

   BUILD=<release>/build/jujuy_sf CORNER=slow MODE=func LIBRARIES=platform MACROS="..." \
       SPEF=<release>/build/signoff/jujuy_sf/parasitics/slow_1p08V_125C.spef openroad -exit -no_init scripts/worst_paths.tcl
   # likewise CORNER=fast with fast_1p32V_m40C.spef, MODE=shift and MODE=mbist,
   # and scripts/scan_enable_tree.tcl at both corners

- SRAM input hold (review finding 11). Slow corner: +0.144 ns, hit buffer half 0, ``A_BIST_DIN[37]`` from its
  collar's state register. Fast corner: +0.058 ns, lane 3's negative bank, ``A_BIST_MEN`` from its collar's
  command register, which is also the block's hold WNS. Every driven data and mask pin keeps its delay cell
  (1,220 hold buffers on SRAM inputs). The review named the slow corner as binding at these pins; with both
  corners repaired to their margins, the fast corner reads the lower slack. The same classes in modes shift
  and mbist give the same two paths.
- ``scan_en`` in mode ``shift`` (review finding 12): 6,084 scan enable pins, all with an arrival. Slow
  corner: arrival 13.14 to 14.45 ns from the input delay of 10 ns, slew 0.03 to 0.51 ns, setup slack at least
  25.66 ns, hold slack at least 1.08 ns. Fast corner: slew at most 0.30 ns, hold slack at least 0.43 ns. The
  tree has 880 buffers on 881 nets, largest fanout 8, and sign-off's ``electrical`` passes in every mode.
- Cell breakdown (review finding 13): the table above, 38,134 placed cells against the 38,500 goal and the
  review's recount of about 38,400.

The worst clock-gate enable setup on the sign-off parasitics is +0.506 ns (``seed_valid`` to the seed unit's
gate, func, slow), against +0.428 ns on the flow's own SPEF in the clock check.

Hand-off
--------

``build/jujuy_sf/handoff/MANIFEST`` lists 50 files with their size, sha256 and command, among them::

   jujuy_sf.gds                 56024570   0628c219...
   jujuy_sf.lef                  1063978   545645f4...
   jujuy_sf.v                    9474532   98b13ce4...
   jujuy_sf_func_slow.lib        2029825   460f4aca...
   jujuy_sf_slow.spef           60303147   58c634c9...
   sdc/shift_slow.sdc             220760   6f5542cd...
   power/virus_window.vcd.zst  193234940   7edafb96...

Each timing model comes from a session that loads one corner's libraries alone, with constraints that leave
out the ports' driving cells. The pin table that the hand-off wrote equals the committed one
(``doc/pin_table.rst``). The abstract replaces release 1.0's at the chip::

   python3 scripts/compare_lef.py <release 1.0 final.lef> build/jujuy_sf/handoff/jujuy_sf.lef
   LEF COMPARE PASS: SIZE 2104.8 BY 1632.96, 691 pins with 699 shapes, 0 differences

The release 1.0 abstract is the one that its release flow (commit ``01b2976``) wrote, kept outside the
repository; a changed pin shape was seen to fail the comparison (run record ``signoff_1_1``).

After the run
-------------

- The hand-off views of this run were read back (run record ``handoff_readback``, section Release 1.1):
  ``READBACK PASS: 0 faults`` with the read-back script of the following commits. The script of the release
  commit reported 13 faults on the same views, each a difference between the two timers and none a fault of a
  view; the record gives each with its cause.
- The kit's extra DRC rules ran on the same final DEF (run record ``drc_full_deck``, section Release 1.1):
  no marker in 862 rules.
- ``runs/signoff.csv`` was recorded from this layout afterwards, in the same clone
  (``signoff run signoff/jujuy_sf.toml -j 8 --record --out build/signoff/record``: SIGNOFF PASS, 29 checks).
  The release run had compared its figures with the earlier record of the full run at ``e4ddee8`` (record: 19 of
  19 within 2%).
- The commits after ``8c3a4fb`` change documents, run records, the read-back script and its timer setting in
  ``tools/``, and one comment in ``flow/sram_clocks.tcl``. That comment reruns the clock tree and global-route
  stages, and ``make`` at the head of main gave the same final DEF (223fe79a...).

Not run in this run
-------------------

- Mutant draws other than the first (run record ``mutants``).
- Density rules: the block carries no fill.
- The direct proof of the routed netlist against the RTL (run record ``equivalence``); the routed netlist is
  proved against the placed one and the placed one against the RTL, within this run.
