Release 2.1
===========

Release 2.1 holds two levels of the block: ``jujuy_sf``, release 2.0's layout, unchanged, and
``jujuy_sf_short``, its short-outline derivative for a slot as wide as release 2.0's die and 189.00 um lower
(specification, section Release 2.1: the short-outline derivative).

The run
-------

A clean clone of commit ``f8a6068`` with an empty ``build/`` (a new folder under ``/var/cache``), at eight
threads, the two levels side by side on cores 0 to 7 and 8 to 14::

   make signoff SIGNOFF_FLAGS=--release THREADS=8
   make handoff THREADS=8

``make signoff`` took 35 minutes (2,129 s) for both levels and ended with MAKE SIGNOFF PASS; ``make handoff``
took 30 minutes (1,782 s) and built both folders, and its read-back passed for ``jujuy_sf`` and failed for
``jujuy_sf_short`` on one port's timing model (section Hand-off). Beside the run, the derivative's ECO trial
and its hand-off ran on cores 0 to 6.

Final DEFs::

   build/jujuy_sf/final.def        sha256 eb16dd6a80e051e681c364aa20720a0f25f40fc0b45e4a7725d54f55476c048d  (release 2.0's)
   build/jujuy_sf_short/final.def  sha256 dde46d5b212d17339464de0f9942e4c18881969e051126f2e354acbd112d6bb7

Sign-off
--------

Both levels, with the release bars, 30 checks each::

   SIGNOFF PASS jujuy_sf: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS jujuy_sf_short: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check compared each level's figures with its rows of ``runs/signoff.csv``: ``jujuy_sf``'s from
release 2.0's release layout, ``jujuy_sf_short``'s recorded on the same derivative layout before the run.
The goals of ``jujuy_sf_short``, from its report::

   bench_seed_cycles         453 (at most 470)
   bench_max_latency_cycles  525 (at most 560)
   die_area_um2              3.0392e+06 (at most 3.04e+06)
   period_clk_ns             6.667 (at most 6.667)
   placed_cells              40553 (at most 41000)
   setup_slack_ns            0.46384 (at least 0.333)
   hold_slack_ns             0.074851 (at least 0.05)

Own checks
----------

``make signoff`` runs the project's checks on each level's layout after the sign-off command. For
``jujuy_sf`` they repeat release 2.0's figures (run record ``release_2_0``). For ``jujuy_sf_short``::

   pass func: core_clk period 6.667 ns, at most 6.667 ns
   pass mbist: core_clk period 6.667 ns, at most 6.667 ns
   CHECK FLOORPLAN PASS: 0 failed                 (the derivative's outline, 53.2% at the start, taps at the locked places)
   CLOCKS PASS                                    (each of 3 modes x 2 corners; skew 0.534 ns slow, 0.253 ns fast)
   RESET_X PASS on final: no unknown control output in 461 samples over 2531 ns
   SCAN_SHIFT PASS on final: 8 chains, 6463 flops, 4 captures, none differ
   SCAN_FAULT PASS on final_fault: chain 3 found broken by the tracer and the simulation, all others pass
   MBIST_NETLIST PASS on final: done in 5651 core cycles, fail 0, flags 000 as expected
   MBIST_FAULT PASS on final_fault: memory 9 reported failing alone, done in 5651 core cycles, fail 1, flags 200 as expected
   Verdict: EQUIVALENT (exit 0) ... mode replace                      (placed netlist against the RTL)
   Verdict: EQUIVALENT (exit 0) ... mode reset                        (routed against placed)
   Verdict: EQUIVALENT (exit 0) ... mode strict, register by register (the refit products)
   POWER RATIO PASS: virus 118.807 mW / sustained 55.674 mW = 2.134, minimum 1.30
   CLOCK POWER OPEN: sustained clock network 11.411 mW, limit 10.40 mW (signoff/pending: jujuy_sf_short_clock_power)
   SUSTAINED POWER OPEN: sustained total 55.674 mW, limit 55.00 mW (signoff/pending: jujuy_sf_short_sustained_power)
   IR DROP PASS: at 1.25 x virus power VDD 18.99 mV, VSS 19.95 mV, limit 24.00 mV; at 1.00 x VDD 15.20 mV, VSS 15.96 mV, limit 19.20 mV
   EM PASS: worst ratio 0.892 (VDD Metal1 grid), limit scale 1.00
   MAKE SIGNOFF PASS (jujuy_sf_short)

The worst current density sits on the VDD Metal1 rails at the west ring, x 22 to 39 um at y 362.9 um, beside
the lower west tap (y 360.99 um) and bus stage 1. ``make signoff``'s summary lists the fault runs' own
``SCAN TRACE FAIL`` lines, which are the planted faults being found.

Abstracts
---------

After both levels, ``make signoff`` compares the derivative's abstract with release 2.0's and sees the
comparison fail on a copy with one north pin moved a track::

   LEF COMPARE derivative PASS: SIZE 2104.8 BY 1443.96, 691 pins with 699 shapes, 0 differences
   LEF DAMAGE clk moved 0.48 um east in build/jujuy_sf_short/final_damaged.lef
     pin clk differs in layer, width, side or north and south x
   LEF COMPARE derivative FAIL: SIZE 2104.8 BY 1443.96, 691 pins with 699 shapes, 1 differences
   MAKE SIGNOFF PASS: jujuy_sf jujuy_sf_short

Hand-off
--------

``make handoff`` built both folders, 50 files each with their manifests, and read each back::

   === hand-off of level jujuy_sf
   manifest: 50 files in build/jujuy_sf/handoff/MANIFEST
   LEF PINS 691, DEF PINS 691
   LEF PINS largest difference in centre or size: 0.0000 um (none)
   READBACK PASS: 0 faults
   === hand-off of level jujuy_sf_short
   manifest: 50 files in build/jujuy_sf_short/handoff/MANIFEST
   LEF PINS 691, DEF PINS 691
   LEF PINS largest difference in centre or size: 0.0000 um (none)
   LIB func_slow test inputs setup or late 0.0217 (scan_in[3]), hold or early 0.0202 (scan_in[3]) ...
   FAULT LIB func_slow test inputs differs from flat timing in the router by 0.022 ns
   FAULT LIB shift_slow test inputs differs from flat timing in the router by 0.022 ns
   FAULT LIB mbist_slow test inputs differs from flat timing in the router by 0.022 ns
   READBACK FAIL: 3 faults
   HANDOFF FAIL: jujuy_sf_short

Every other item of the derivative's read-back passed: the abstract's pins against the DEF, the constraints of
each mode and corner against the project's own in both timers, the candidate bus (192 of 192 bits through one
register of each stage), and the models' other port classes within 0.02 ns. The slow models read
``scan_in[3]``'s setup 0.022 ns and its hold 0.020 ns away from flat timing of the netlist, against the
read-back's tolerance of 0.02 ns (``jujuy_sf``: 0.014 ns). The port's net runs 880 um from its pin at the
south-east corner to the length repair's repeater at (1223.5, 26.5) um in front of chain 3's first flop, in the
seed table; the clock-tree stage's port-buffer step gave that port no buffer of its own, since its net already held one. A
layout that gave such ports a buffer at the pin as well (V13, run record ``short_outline_2_1``) took 554 port
buffers against 351 and came out at 41,060 placed cells, over the goal, so the release keeps V8 and the
read-back of the derivative stands open (README, open points).

Whole DRC deck on the derivative
--------------------------------

``make drc-full-deck LEVEL=jujuy_sf_short`` ran the kit's deck with its extra rules on the derivative's GDS, from
the same final DEF (sha256 dde46d5b...), on one core::

   PASS  drc          3 of 3 items passed, 3395 s
      gds/wires: 0 shapes of the database are missing from the GDS
      gds/cells: 0 cells differ between the GDS and the database
      deck: ran 862 KLayout rules; 0 markers

The SRAM macros are black boxes, not checked inside, and density was not checked, as for release 2.0.

The two levels
--------------

Figures of the release run, typical corner for power, sign-off's extraction for timing; cells by class from
``scripts/cell_breakdown.py``, timing by mode from ``scripts/timing_summary.py`` on each level's sign-off
folder, bands from ``scripts/band_utilization.py`` (placed standard-cell area over free area; signal wire on
Metal2 to Metal5 over track length).

.. list-table::
   :header-rows: 1

   * - figure
     - ``jujuy_sf`` (release 2.0's layout)
     - ``jujuy_sf_short``
   * - die, core, starting utilization
     - 2104.80 x 1632.96 um; 2053.92 x 1580.04 um; 46.8%
     - 2104.80 x 1443.96 um; 2053.92 x 1391.04 um; 53.2%
   * - placed standard cells (goal at most 41,000 with the 608 spares)
     - 40,809 (40,201 and 608 spares)
     - 40,553 (39,945 and 608 spares)
   * - synthesized, removed in layout
     - 31,628, -934
     - 31,628, -966
   * - clock tree buffers, clock-gate copies, SRAM drivers and pads
     - 1,198, 55, 22
     - 1,222, 53, 16
   * - hold buffers
     - 1,732
     - 1,493
   * - repeaters: setup repair, fanout, slew, capacitance and length
     - 837, 908, 2,587
     - 868, 940, 2,526
   * - port buffers, scan_en tree, tie cells, antenna diodes, other
     - 362, 946, 340, 9, 511
     - 351, 944, 336, 11, 523
   * - sustained clock network, total (at most 10.4 and 55.0 mW)
     - 10.14, 54.40 mW
     - 11.41, 55.67 mW (open, ``signoff/pending``)
   * - virus power, virus over sustained (at least 1.3)
     - 116.80 mW, 2.147
     - 118.81 mW, 2.134
   * - skew, slow and fast (at most 0.6 ns)
     - 0.574, 0.278 ns
     - 0.534, 0.253 ns
   * - insertion delay, slow and fast (at most 3.0 ns)
     - 1.964, 0.878 ns
     - 1.986, 0.877 ns
   * - SRAM clock lead over the driving registers, slow (0.3 to 0.4 ns)
     - 0.322 to 0.362 ns
     - 0.325 to 0.372 ns
   * - clock tree cells after the tree stage
     - inverter pairs and buffers (inv_4 272, inv_2 241, buf_2 243, buf_8 144)
     - buffers (buf_8 559, buf_2 380, buf_16 139, buf_4 104)
   * - setup WNS and TNS, slow corner: ``func``, ``mbist``, ``shift``
     - +0.379, +0.379, +5.388 ns; TNS 0
     - +0.464, +0.464, +5.000 ns; TNS 0
   * - hold WNS and TNS, fast corner: ``func``, ``mbist``, ``shift``
     - +0.054 in each; TNS 0
     - +0.075 in each; TNS 0
   * - clock-gating checks, worst, slow setup and fast hold (project's check, flow's extraction)
     - +0.528, +0.345 ns
     - +0.961, +0.440 ns
   * - setup endpoints under +0.666 ns, ``func`` and ``mbist``, slow
     - 189 each
     - 151 each
   * - static IR drop at 1.25 times the virus power, VDD and VSS (under 24 mV)
     - 18.81, 19.69 mV
     - 18.99, 19.95 mV
   * - current density, worst share of the limit
     - 0.782 (VDD Metal1 grid)
     - 0.892 (VDD Metal1 grid)
   * - band use, cells / routing: north band
     - 45% / 18% (123.85 um)
     - 55% / 21% (123.85 um)
   * - lane row 0 channel
     - 57% / 17% (218.35 um)
     - 56% / 16% (218.35 um)
   * - lane row 1 channel
     - 61% / 16% (218.35 um)
     - 48% / 13% (218.35 um)
   * - south band
     - 19% / 11% (347.76 um)
     - 49% / 27% (158.76 um)

Floorplans after detailed placement, ``jujuy_sf`` and ``jujuy_sf_short``:

.. image:: floorplan_2_1_jujuy_sf.png

.. image:: floorplan_2_1_jujuy_sf_short.png

The derivative's final layout with its 32 spare clusters:

.. image:: release_2_1.png

Open
----

The derivative's sustained clock network (11.41 mW against 10.4 mW) and sustained total (55.67 mW against
55.0 mW) stand in ``signoff/pending`` after three attempts (run record ``short_outline_2_1``); the project's
power check reports them OPEN, and ``make signoff`` passes with them open. The read-back of the derivative's
hand-off fails on ``scan_in[3]``'s timing model by 0.002 ns over its tolerance (section Hand-off). Not run on the
derivative: density; a direct proof of the routed netlist against the RTL.
