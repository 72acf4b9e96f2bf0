Clock check under the release 1.1 sink set
==========================================

Release 1.1 measures skew and insertion delay over the flop and SRAM clock pins only (specification, Clocks,
resets and modes). ``flow/check_clocks.tcl`` follows that rule from commit ``b30d3d4`` and was run on the
release 1.0 layout, whose final DEF has the sha256 of the release run (961691d0...), with the flow's own SPEF
and the constraints of commit ``01b2976``. The script now also prints, without failing, the lead of each clock
gate over the registers and SRAM pins behind it, the lead of each macro's clock pins over the registers that
drive its inputs, and the setup and hold slack at every gate's enable pins. Gate copies are grouped by the
instance that holds them, one line per group with the range over its copies.

From the repository's root, on CPUs 12 to 14::

   repo=$(pwd)
   mkdir -p build/clock_check_1_1/run
   git archive 01b2976 constraints | tar -x -C build/clock_check_1_1/run
   git show b30d3d4:flow/check_clocks.tcl > build/clock_check_1_1/run/check_clocks.tcl
   cd build/clock_check_1_1/run
   BUILD=$repo/build/release_1_0 CHECK_STAGE=final CORNER=slow MODE=func MACROS="..." \
       taskset -c 12-14 openroad -exit -no_init check_clocks.tcl
   # likewise CORNER=fast, and MODE=shift and MODE=mbist at both corners

``MACROS`` is the list of ``design.json``. Each run takes about 20 s.

Results
-------

Every run printed CLOCKS PASS and exited with status 0. Mode func:

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - fast
   * - skew under the release 1.0 rule, 7,743 sinks (run record ``release_1_0``)
     - 0.507 ns
     - 0.225 ns
   * - skew over flop and SRAM clock pins, 5,945 sinks (limit 0.6 ns)
     - 0.404 ns
     - 0.165 ns
   * - insertion delay, late (limit 3.0 ns)
     - 1.596 ns
     - 0.695 ns
   * - port registers, worst of 631 from the mean register arrival (limit 0.3 ns)
     - -0.100 ns
     - -0.040 ns
   * - gate lead over the sinks behind each gate, 1,798 gate copies
     - 0.136 to 0.369 ns
     - 0.059 to 0.154 ns
   * - SRAM lead over the driving registers, 40 clock pins of 12 macros (aim 0.3 to 0.4 ns, slow)
     - 0.091 to 0.292 ns
     - 0.040 to 0.128 ns
   * - worst gating setup slack
     - +0.981 ns
     - +2.881 ns
   * - worst gating hold slack
     - +0.714 ns
     - +0.258 ns
   * - clock-path slew, least slack of 2,359 clock nets
     - 0.460 ns
     - 0.320 ns

Modes shift and mbist give the same skew, insertion delay, port register, lead and slew figures as func. The
worst gating hold slack is the same in every mode, and the worst gating setup slack is +0.981 ns (slow) in
mbist and +23.874 ns (slow) and +27.353 ns (fast) in shift, on its 40 ns clock. Slow corner, mode func::

   CLOCKS sinks: 5905 registers, 40 SRAM clock pins; 1798 clock gates, not sinks
   CLOCKS register arrival: mean 1.407, from 1.243 to 1.501 ns
   pass  insertion delay 1.596 ns (late), limit 3.0 ns
   pass  skew 0.404 ns over 5945 sinks, from u_core.u_intake.u_rt1.u_macro/A_CLK
         to u_core.u_votes.g_lane[3].u_lane.last_word[1][11]$_DFF_PP0_/CLK, limit 0.60 ns
   pass  port registers: 631, worst -0.100 ns from the mean
         at u_core.u_seed.slot_sequence[1][0]$_DFFE_PP0P_/CLK, limit 0.30 ns
   CLOCKS gate lead over 1798 gates: from 0.136 to 0.369 ns
   CLOCKS SRAM lead over 40 clock pins: from 0.091 to 0.292 ns (aim 0.3 to 0.4 ns at the slow corner)
   CLOCKS gating worst: setup +0.981 ns at u_core.u_seed.u_clock_gate.u_cell_leaf_22/GATE,
          hold +0.714 ns at u_core.u_votes.g_lane[3].u_lane.u_bank_neg.u_collar.u_clock_gate.u_cell_leaf_20/GATE
   note  1799 enable pins of clock gates have no timing check in mode func
   CLOCKS PASS

Under the release 1.0 rule the earliest sink was a gate copy of lane 1. Without the gates it is the clock pin
of radius-time table 1, and the skew falls by 0.10 ns at the slow corner. The 1,799 pins without a check are
the gates' test-enable pins, which the constraints of release 1.0 hold through ``scan_en`` in every mode.
The worst gating setup slack is at a seed-unit gate copy, whose enable comes from ``seed_valid``. In release
1.0 the copies sit one cell ahead of their registers, so these slacks do not yet carry the subtree delay that
release 1.1 adds.

SRAM leads
----------

Clock pins of each macro against the mean clock arrival of the registers that start the timing paths to its
input pins, mode func:

.. list-table::
   :header-rows: 1

   * - macro
     - clock pins
     - driving registers
     - lead, slow (ns)
     - lead, fast (ns)
   * - hit buffer 0
     - 2
     - 132
     - 0.235
     - 0.113
   * - hit buffer 1
     - 2
     - 132
     - 0.242
     - 0.107
   * - radius-time table 0
     - 2
     - 54
     - 0.202
     - 0.103
   * - radius-time table 1
     - 2
     - 54
     - 0.292
     - 0.128
   * - lane 0, negative bank
     - 4
     - 143
     - 0.131 to 0.211
     - 0.062 to 0.097
   * - lane 0, positive bank
     - 4
     - 143
     - 0.101 to 0.174
     - 0.053 to 0.080
   * - lane 1, negative bank
     - 4
     - 143
     - 0.113 to 0.124
     - 0.051 to 0.055
   * - lane 1, positive bank
     - 4
     - 143
     - 0.091 to 0.183
     - 0.040 to 0.080
   * - lane 2, negative bank
     - 4
     - 143
     - 0.193 to 0.224
     - 0.089 to 0.106
   * - lane 2, positive bank
     - 4
     - 143
     - 0.170 to 0.208
     - 0.076 to 0.091
   * - lane 3, negative bank
     - 4
     - 143
     - 0.185 to 0.203
     - 0.086 to 0.097
   * - lane 3, positive bank
     - 4
     - 143
     - 0.188 to 0.212
     - 0.086 to 0.101

Every macro leads by less than the 0.3 to 0.4 ns aim, and the lane 1 banks least. Against the mean of all
registers the same pins lead by 0.112 to 0.310 ns (slow), the range that release 1.0 reported. At the fast
corner the leads are 0.44 to 0.52 times those at the slow corner.

Seen to fail
------------

The clock pin of one lane 3 register was delayed by two delay cells in a copy of the final DEF, outside the
repository, and the check was run on it with the release SPEF. The script that made the copy, run from the
repository's root with the same ``MACROS``::

   set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
   set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
   read_lef $platform/lef/sg13g2_tech.lef
   read_lef $platform/lef/sg13g2_stdcell.lef
   foreach macro $::env(MACROS) {
       if {[file exists $platform/lef/$macro.lef]} {
           read_lef $platform/lef/$macro.lef
       } else {
           read_lef $kit/sg13g2_sram/lef/$macro.lef
       }
   }
   read_def build/release_1_0/final.def
   set block [ord::get_db_block]
   set flop [$block findInst {u_core.u_votes.g_lane\[3\].u_lane.last_word\[1\]\[11\]$_DFF_PP0_}]
   set clock_pin [$flop findITerm CLK]
   set previous [$clock_pin getNet]
   $clock_pin disconnect
   set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
   lassign [$flop getLocation] x y
   foreach index {1 2} {
       set delay [odb::dbInst_create $block $master clock_fault_delay_$index]
       $delay setLocation $x $y
       $delay setPlacementStatus PLACED
       [$delay findITerm A] connect $previous
       set previous [odb::dbNet_create $block clock_fault_net_$index]
       [$delay findITerm X] connect $previous
   }
   $clock_pin connect $previous
   write_def build/clock_fault/final.def

Then::

   ln -s ../release_1_0/final.spef build/clock_fault/final.spef
   cd build/clock_check_1_1/run
   BUILD=$repo/build/clock_fault CHECK_STAGE=final CORNER=slow MODE=func MACROS="..." \
       taskset -c 12-14 openroad -exit -no_init check_clocks.tcl

The register's clock arrives 1.18 ns later, and the check failed on skew alone, with exit status 1::

   CLOCKS register arrival: mean 1.407, from 1.243 to 2.680 ns
   pass  insertion delay 2.837 ns (late), limit 3.0 ns
   FAIL  skew 1.583 ns over 5945 sinks, from u_core.u_intake.u_rt1.u_macro/A_CLK
         to u_core.u_votes.g_lane[3].u_lane.last_word[1][11]$_DFF_PP0_/CLK, limit 0.60 ns
   CLOCKS gate lead over 1798 gates: from 0.136 to 0.477 ns
   CLOCKS FAIL: 1 of the checks

The SPEF still joins the register's clock pin to its old net, so the reader warned twice that the pin is not
on that net, and the two new nets have no parasitics.

Not checked here
----------------

- ``make check-clocks`` itself was not run on the kept layout. Its stage rules compare the layout with the
  flow scripts of the checkout and would rebuild it from scripts changed since release 1.0, so the script was
  run directly, as the target runs it.
- The figures use the flow's extraction and the kit's library (revision 0.1.4), not sign-off's. No sign-off
  check was run.
- The constraints are those of release 1.0, so ``scan_en`` is held in every mode and no test-enable pin is
  timed. The release 1.1 layout and constraints were not checked here.
