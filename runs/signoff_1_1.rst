Release 1.1 layout: full sign-off
=================================

.. image:: signoff_1_1.png
   :width: 600

The release 1.1 flow at commit ``e4ddee8`` was run in this checkout with an empty ``build/jujuy_sf`` at 8
threads: ``make signoff CPUS=0-7 SIGNOFF_FLAGS=--record``. Synthesis, every layout stage, the GDS, the sign-off
command and the project's own checks ran from scratch. The sign-off printed SIGNOFF PASS (29 checks; record
N/A, since the run wrote ``runs/signoff.csv``). This is not the release run: that one starts from a clean
clone and applies ``--release``, and it has not been made for release 1.1 (README, open points).

::

   PASS  slack        63 of 63 items passed, 175 s
   PASS  electrical   28 of 28 items passed, 159 s
   PASS  equiv        6 of 6 items passed, 353 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS jujuy_sf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   pass  skew 0.522 ns over 5945 sinks, ... limit 0.60 ns                    (slow; 0.240 ns fast)
   pass  insertion delay 1.829 ns (late), limit 3.0 ns                       (slow; 0.793 ns fast)
   CLOCKS gating worst: setup +0.428 ns at u_core.u_seed.u_clock_gate.u_cell/GATE    (slow, flow SPEF)
   SCAN_SHIFT PASS on final: 8 chains, 6011 flops, 4 captures, none differ
   MBIST_NETLIST PASS on final: done in 5648 core cycles, fail 0, flags 000 as expected
   Verdict: EQUIVALENT (exit 0) ... mode replace            (placed netlist against the RTL)
   Verdict: EQUIVALENT (exit 0) ... mode strict, register by register   (routed against placed; refit products)

Before and after
----------------

Release 1.0 figures are those of its release run (run record ``release_1_0``) and of its cell breakdown (run
record ``cell_count``), unless marked. Release 1.1 figures are from this run; cells by class come from
``scripts/cell_breakdown.py`` on the synthesized and final netlists, as for release 1.0.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - placed standard cells
     - 42,036
     - 38,151 (goal at most 38,500)
   * - clock-gate copies
     - 1,766 (23 gates)
     - 49 (24 gates, copies only for regions over 600 um apart)
   * - clock tree buffers
     - 473
     - 1,132
   * - SRAM clock drivers and pads
     - 117
     - 15
   * - hold buffers (SRAM inputs alone)
     - 2,005 (1,373)
     - 1,706 (1,235)
   * - port buffers
     - 146
     - 301
   * - scan enable tree (with repair buffers on it)
     - 729 (about 1,580)
     - 880 (none: the tree is kept from repair)
   * - tie cells
     - 1,691
     - 265
   * - setup repeaters; fanout; slew, capacitance and length
     - 4,188; 723; 1,120
     - 3,696; 483; 484
   * - cell area
     - 759,185 um2
     - 693,157 um2
   * - utilization, routed
     - 53.2%
     - 51.2%
   * - setup WNS, slow corner, every mode (sign-off)
     - +0.822 ns
     - +0.472 ns (goal at least +0.376)
   * - hold WNS, fast corner, every mode (sign-off)
     - +0.069 ns
     - +0.058 ns (goal at least +0.050)
   * - TNS, setup and hold
     - 0, 0
     - 0, 0
   * - worst clock-gating setup and hold, slow corner (flow SPEF)
     - +0.981 and +0.714 ns (run record ``clock_check_1_1``)
     - +0.428 and +1.127 ns
   * - skew over flop and SRAM clock pins, slow and fast
     - 0.404 and 0.165 ns (run record ``clock_check_1_1``)
     - 0.522 and 0.240 ns
   * - insertion delay, slow and fast
     - 1.596 and 0.695 ns
     - 1.829 and 0.793 ns
   * - SRAM clock lead over the driving registers' mean, slow corner
     - 0.091 to 0.292 ns (run record ``clock_check_1_1``)
     - 0.278 to 0.393 ns
   * - port registers from the mean, worst
     - 0.18 ns (sign-off ``clocks``)
     - 0.11 ns (sign-off ``clocks``)
   * - static IR drop at the virus power (sign-off ``ir``)
     - 14.9 mV
     - 13.8 mV
   * - power at the virus workload (sign-off ``power``, clock network in it)
     - 109.5 mW (17.6 mW)
     - 101.5 mW (9.7 mW)
   * - wire length
     - 2.97 m
     - 2.85 m

Power, IR drop and current density
----------------------------------

The project's power checks of the same run (``make power-checks``, typical corner, gate-level activity of the
routed netlist)::

   group (mW)                      sustained        virus    ratio
   total                              47.250      102.654    2.173
   clock                               8.465       10.221    1.207
   POWER RATIO PASS: virus 102.654 mW / sustained 47.250 mW = 2.173, minimum 1.30
   CLOCK POWER PASS: sustained clock network 8.465 mW, limit 12.30 mW
   SUSTAINED POWER PASS: sustained total 47.250 mW, below 56.13 mW
   IR DROP PASS: at 1.25 x virus power VDD 16.29 mV, VSS 17.21 mV, limit 24.00 mV; at 1.00 x VDD 13.04 mV, VSS 13.77 mV, limit 19.20 mV
   EM PASS: worst ratio 0.728 (VDD Metal1 grid), limit scale 1.00

Release 1.0's release run gave 56.132 mW sustained (17.29 mW of it clock), 111.051 mW virus, a ratio of
1.978, 17.77 and 18.62 mV at 1.25 times the virus power and an EM ratio of 0.773. The clock network of the
sustained run falls by 51%, since the gated subtrees stop with their gates and 1,717 fewer gate copies
toggle. The clock power check, run on release 1.0's power results, printed CLOCK POWER FAIL (17.291 mW
against 12.30 mW), which is its seen failure. The largest local drop is 1.41 mV in the south band at the candidate
stage 1, and the local drop correlates with clock cells at 0.03 to 0.05, so no hot spot calls for a change.

Findings
--------

- One SRAM, lane 1's negative bank, leads its registers by 0.278 ns at the slow corner, under the 0.3 to 0.4
  ns aim; the other eleven lie between 0.310 and 0.393 ns. The ECO stage had put all twelve between 0.309 and
  0.393 ns on its own extraction, and the final extraction moved that bank's lead by 0.03 ns. The aim is not a
  sign-off bar, and the skew of 0.522 ns passes, so it stands as a listed miss.
- The tightest SRAM input hold is +0.149 ns at the slow corner (lane 1's positive bank, B_BIST_DIN[14]) and
  +0.052 ns at the fast corner (the hit buffer's A_DIN[31]), read with ``scripts/worst_paths.tcl`` on the same
  flow at run 11 of run record ``clock_recovery_1_1`` with sign-off's SPEF. Every driven data and mask pin
  keeps a delay cell. The design review expected the slow corner to bind at these pins; with both corners
  repaired to their margins, the fast corner reads the lower slack.
- ``scan_en`` in mode ``shift`` (``scripts/scan_enable_tree.tcl`` at run 12): 6,084 scan enable pins, arrival
  12.98 to 14.31 ns at the slow corner from an input delay of 10 ns, slew at most 0.30 ns, setup slack at least
  26.0 ns and hold slack at least 1.0 ns; 880 buffers, largest fanout 8. Sign-off's ``electrical`` passes in
  every mode.
- The abstract of this layout equals release 1.0's in SIZE, pins and pin shapes::

     python3 scripts/compare_lef.py <release 1.0 final.lef> build/jujuy_sf/final.lef
     LEF COMPARE PASS: SIZE 2104.8 BY 1632.96, 691 pins with 699 shapes, 0 differences

  The release 1.0 abstract was the one that its release flow (commit ``01b2976``) wrote, kept outside the
  repository; a changed pin shape was seen to fail the comparison.

Not run
-------

- ``make handoff`` was run on this layout afterwards and built the 50-file folder with its MANIFEST; its LEF
  passes the same comparison with release 1.0's (``LEF COMPARE PASS``, 0 differences), and the generated pin
  table changed in one cell only (``scan_en`` is no longer held in ``shift``). The read-back of the other views
  (``scripts/handoff_readback.py``) was not run on release 1.1.
- The clean-checkout release run with ``--release`` was not made for release 1.1.

Both were made later on the layout of commit ``8c3a4fb``, whose ECO stage also set lane 1's negative bank back
into the aim: run records ``release_1_1`` and ``handoff_readback`` (section Release 1.1).
