Read-back of the hand-off views
===============================

The hand-off folder of the signed-off layout (frozen RTL, 6 um straps) was built with ``make handoff``, and
every view was read back against the final database, without rebuilding any layout stage. The LEF matches the
DEF exactly. The hand-off constraints read alike in the router and in ``sta`` and match the project's own on
inputs, and are up to 117 ps more pessimistic on outputs. The Liberty models match flat timing within 17 ps
on every port that a clock times.

How it was run
--------------

With ``include flow/handoff.mk`` added after ``include tools/power.mk`` in a copy of the Makefile::

   make handoff CPUS=0-1 THREADS=2 POWER_THREADS=2
   python3 scripts/handoff_readback.py --cpus 0-1 --work build/jujuy_sf/handoff/readback/final

The first ``make handoff`` took 18 minutes on two CPUs, and a second one after changes of comments 8 minutes.
Most of it goes to ``dft-checks`` and ``power-checks``, which the target runs again. Both passed: scan shift
and capture, memory BIST and both fault runs, power ratio 1.978, IR drop 17.76 and 18.62 mV at 1.25 times
the virus power, current density at 0.773 of its limit. The read-back took 15 minutes. Every timing session
loads one corner. The router reads the final database, and OpenSTA (``sta``) reads the hand-off netlist, with
the hand-off SPEF of the corner in both.

Folder
------

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``jujuy_sf.gds``, ``jujuy_sf.lef``, ``jujuy_sf.v``
     - copies of ``final.gds`` (the GDS that the sign-off read), ``final.lef`` and ``final.v``
   * - ``jujuy_sf_slow.spef``, ``jujuy_sf_fast.spef``
     - one extraction a corner, with the flow's rules scaled by 1.11 and 0.89
   * - ``jujuy_sf_func_{slow,fast}.lib``, ``jujuy_sf_shift_{slow,fast}.lib``
     - timing models, each from a session of one mode and corner
   * - ``sdc/{func,shift,mbist}_{slow,fast}.sdc``
     - constraints of each mode and corner, budgets written as numbers
   * - ``pin_table.rst``, ``pin_table.csv``
     - the pin table (grouped) and every pin with its layer and position
   * - ``power/virus_window.vcd.zst``, ``power/ir_{VDD,VSS}.{png,csv}``, ``power/ir_drop.log``
     - the power-virus window that the IR analysis reads (212 MB, 3.9 GB unpacked, the same sha256), the
       drop maps at 1.25 times its power and the solver's log
   * - ``test/scan_shift_final*.log``, ``test/mbist_final*.log``
     - the records of the final-netlist scan and BIST simulations and of their fault runs
   * - ``MANIFEST``, ``logs/``
     - each of the 50 files with its bytes, sha256 and command, and the log of each step

Parasitics
----------

``flow/finish.tcl`` writes one SPEF from the nominal rules for both corners. The hand-off extracts each
corner from the same rules with every resistance and capacitance scaled, the spread that the sign-off
gives this kit:

.. list-table::
   :header-rows: 1

   * - SPEF
     - ground + coupling (pF)
     - resistance (ohm, summed)
   * - ``final.spef`` (nominal)
     - 452.4
     - 1,910,044
   * - hand-off slow (1.11)
     - 502.1 (+11.0%)
     - 2,048,758 (+7.3%, vias keep the LEF's resistance)
   * - hand-off fast (0.89)
     - 402.5 (-11.0%)
     - 1,771,329 (-7.3%)

On these SPEFs the worst setup slack at the slow corner is +0.497 ns and the worst hold slack at the fast
corner +0.046 ns, against +0.822 and +0.069 ns in the sign-off, which extracts on its own. Both views pass,
but the hand-off's is the more pessimistic one.

LEF against the DEF
-------------------

::

   LEF PINS 691, DEF PINS 691
   LEF PINS largest difference in centre or size: 0.0000 um (none)

Every pin has the same name, direction, layer and shape in both, supply taps included.

Constraints
-----------

The hand-off constraints are ``write_sdc`` output of the project's constraints, with each budget that names
a reference register rewritten as a delay from the clock edge at the port. They read in the router and in
``sta`` with no warning. The worst slack of each clock group, in ns (own constraints in the router and in
``sta``, then the hand-off's in the router and in ``sta``):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - group
     - setup
     - hold
   * - func, slow
     - core_clk
     - 0.497, 0.498, 0.497, 0.498
     - 0.091, 0.091, 0.091, 0.091
   * - func, slow
     - fabric_clk
     - 5.973, 5.973, 5.973, 5.973
     - 0.342, 0.345, 0.342, 0.345
   * - func, fast
     - core_clk
     - 2.653, 2.716, 2.635, 2.635
     - 0.046, 0.046, 0.046, 0.046
   * - func, fast
     - fabric_clk
     - 7.423, 7.423, 7.423, 7.423
     - 0.099, 0.099, 0.099, 0.099
   * - shift, slow
     - core_clk
     - 23.655, 23.647, 23.655, 23.648
     - 0.091, 0.091, 0.091, 0.091
   * - shift, slow
     - fabric_clk
     - 27.348, 27.348, 27.348, 27.348
     - 0.342, 0.345, 0.342, 0.345
   * - shift, fast
     - core_clk
     - 27.416, 27.416, 27.416, 27.416
     - 0.046, 0.046, 0.046, 0.046
   * - shift, fast
     - fabric_clk
     - 28.798, 28.798, 28.798, 28.798
     - 0.099, 0.099, 0.099, 0.099

The mbist rows equal the func rows. The asynchronous and max-delay groups agree within 8 ps as well.

- Inputs read the same with both constraints, within 0.1 ps.
- Outputs read 8 to 117 ps worse with the hand-off's (slow corner, 8 to 54 ps at the fast corner), never
  better. The project's form names the reference register, and the timer then credits the clock path that
  this register shares with the launching one; a number at the port gets no such credit. This is also why
  func's fast-corner setup, whose worst path ends at ``mbist_done``, reads 2.635 against 2.653 ns.
- In ``sta`` the project's own constraints pick another reference register than in the router, so outputs
  read 54 to 186 ps better with them than with the hand-off's, and they print warning 1010 (no common
  period of core_clk and fabric_clk) 1,386 times in func and mbist. The hand-off's read within 8.1 ps of
  each other in the two timers.
- With the project's own constraints the router lists the 76 unread inputs of the sign-off configuration as
  unconstrained endpoints; with the hand-off's it lists none.
- In shift, both timers listed ``u_mbist_sync.stage1$_DFF_PP0_/D`` as unconstrained with both constraints. Its
  only path was the max delay from ``mbist_en``, and with ``scan_en`` high the flop's data pin has no check.
  The shift mode now holds ``mbist_en`` at 0, as the tester does in scan test (see below).

Liberty models
--------------

Each model sits in a wrapper with the block's ports and is timed in ``sta`` with the hand-off constraints of
its mode and corner, less the exceptions that name inner cells, against flat timing of the netlist with the
same constraints. The largest slack difference on any port of a class, in ps, setup (or late) / hold (or
early):

.. list-table::
   :header-rows: 1

   * - class
     - func, slow
     - func, fast
     - shift, slow
     - shift, fast
   * - seed and hit inputs
     - 14.4 / 12.3
     - 8.3 / 7.8
     - 14.4 / 12.3
     - 8.3 / 7.8
   * - seed and hit ready
     - 4.0 / 3.5
     - 2.7 / 1.5
     - 4.0 / 3.5
     - 2.7 / 1.5
   * - segment ready, outputs
     - 3.7 / 4.4, 5.4 / 3.8
     - 1.9 / 2.2, 2.8 / 1.9
     - 3.7 / 4.4, 5.4 / 3.8
     - 1.9 / 2.2, 2.8 / 1.9
   * - candidate bus in, out
     - 3.5 / 4.1, 5.8 / 3.9
     - 2.0 / 2.4, 3.4 / 1.9
     - 3.5 / 4.1, 5.7 / 3.8
     - 2.0 / 2.4, 3.4 / 1.9
   * - AHB inputs, outputs
     - 4.8 / 13.5, 8.4 / 4.7
     - 2.3 / 4.8, 3.5 / 2.2
     - 4.8 / 13.5, 8.4 / 4.7
     - 2.3 / 4.8, 3.4 / 2.2
   * - fabric reset
     - 4.6 / 5.6
     - 2.1 / 2.8
     - 4.6 / 5.6
     - 2.1 / 2.8
   * - test inputs, outputs
     - 16.5 / 14.3, 5.6 / 4.3
     - 10.6 / 9.8, 3.0 / 2.0
     - 16.5 / 14.3, 5.6 / 4.3
     - 10.5 / 9.8, 3.0 / 2.0
   * - core reset (``rst_n``)
     - 757 / none
     - 311 / none
     - 9.9 / 2.4
     - 1.4 / 1.7
   * - BIST enable (``mbist_en``)
     - held
     - held
     - 1,392 / none
     - 535 / none

The largest difference on a clocked port is 16.5 ps, at ``scan_in[3]`` (func and shift, slow).

- ``rst_n`` in func and ``mbist_en`` in shift are asynchronous. The constraints bound them by a max delay
  that ignores clock latency, while the model's arcs from them include the latency, so they read 0.3 to
  1.4 ns apart, and their model pins have no launching clock (one unconstrained endpoint in every model run).
  The chip must bound their spread itself.
- The models hold no OCV derate on their delay arcs. They match flat timing with the constraints' 5% cell
  derates applied to the model instance too. Without them, in one trial session, ``cand_out[0]`` and
  ``seg_valid`` read 0.11 and 0.14 ns better than flat timing.
- The mbist model, written the same way, equals the func model line for line except for the library's name
  (45,420 lines slow, 45,942 fast), so the hand-off has none and mbist takes the func model.

Candidate bus
-------------

In flat timing every one of the 192 bits goes from ``cand_in`` to one register of ``u_cand_stage1`` and from
one register of ``u_cand_stage2`` to ``cand_out``, and the two are joined by a path (worst slack 1.879 ns
slow, 0.605 ns fast). The model has no arc from ``cand_in``, so the two-cycle path appears there as the input
checks of ``cand_in`` and the clock-to-output arcs of ``cand_out``, which match flat timing within 5.8 ps.

Checks seen to fail
-------------------

- A LEF with ``cand_in[5]`` moved up by 0.48 um and func's slow constraints without the output delays of
  ``seg_valid``: ``pin cand_in[5] lies 0.4800 um off the DEF``, and both timers and the model list
  ``seg_valid`` as unconstrained (4 faults, READBACK FAIL).
- The slow models given for the fast corner: all 11 clocked classes differ by 0.42 to 2.64 ns, and the
  mbist model no longer equals the one given (12 faults).
- The manifest stops on a file that has no recorded command, and the pin table on constraints that name a
  port the DEF lacks (``seg_valid_x``).

After the shift mode holds mbist_en
-----------------------------------

``constraints/shift.sdc`` now holds ``mbist_en`` at 0 by case analysis and drops its max delay. The
hand-off was built again from a clean checkout at commit 2145f95 (same final DEF, sha256 961691d0...) and the
read-back repeated (``python3 scripts/handoff_readback.py --cpus 8-11 --work build/jujuy_sf/handoff/readback/final``)::

   SDC shift_slow core_clk       setup    23.655    23.647    23.655    23.648
   SDC shift_slow core_clk       hold      0.091     0.091     0.091     0.091
   SDC shift_fast core_clk       hold      0.046     0.046     0.046     0.046
   READBACK PASS: 0 faults

No timer lists an unconstrained endpoint in shift with either set of constraints, and the shift models have no
unconstrained pin. The notes that remain are the 76 unread inputs under the project's own constraints in the
router, warning 1010 under the project's own constraints in ``sta``, and ``rst_n`` as the one unconstrained
model pin in func and mbist.

Release 1.1
-----------

The hand-off of the release 1.1 run (run record ``release_1_1``, final DEF 223fe79a...) was read back with the
script as it stands from the commit after that run::

   BUILD=<release>/build/jujuy_sf python3 scripts/handoff_readback.py --cpus 0-7 \
       --handoff <release>/build/jujuy_sf/handoff --work <release>/build/jujuy_sf/handoff/readback/final2
   READBACK PASS: 0 faults

The script of the release commit had read the same views with 13 faults (``READBACK FAIL``). None was a fault
of a view; each came from the two timers, and the script now separates them:

- Max-delay group, func and mbist: the router put the path from ``rst_n`` to the AHB side's core-ready
  synchronizer (a recovery check under the input's max delay) into the asynchronous group, OpenSTA into the
  path-delay group, so the path-delay group read 5.919 ns in one and 5.471 ns in the other. Both timers gave
  that path the same slack (5.4705 and 5.4707 ns). The sessions now put the paths from ``rst_n`` and
  ``hresetn`` into a group of their own, which reads alike in all five columns.
- Input hold at ``hit_valid`` and ``ahb_hready``, slow corner (0.033 to 0.035 ns): on their hold paths one net
  drives two inputs of an ``a22oi_1``, and the router's timer takes such inputs as switching together, which
  shortened that gate's early delay by 0.031 ns; OpenSTA times them one by one. The comparison with OpenSTA
  now uses a fifth session, the router with a gate's inputs timed apart (``tools/timing_semantics.tcl``), and
  the two then agree within 2 ps on every port.
- The Liberty models were written by the router's timer with its default delays, so they are now held to
  flat timing in the router (within 18.7 ps on every port, ``scan_in[3]`` at func, slow), and against OpenSTA
  on the hand-off netlist they may read worse but must not read better than the tolerance: they read at most
  16.7 ps better (``scan_in[3]``) and at most 35.0 ps worse (``ahb_hready`` hold, slow corner; 16.4 ps fast).
  ``rst_n`` stays a note, as before: its max delay ignores clock latency, which the model's arcs include.

The changed checks were seen to fail: with the fast corner's models read at the slow corner
(``--modes func --corners slow --model '{handoff}/jujuy_sf_{model}_fast.lib'``) the script gave
``READBACK FAIL: 23 faults``, each port class both off flat timing in the router and better than flat timing in
OpenSTA by 0.67 to 3.05 ns, and the mbist model off the func model.

The rest reads as for release 1.0: the LEF against the DEF 0.0000 um on 691 pins, the mbist models equal to
the func models, all 192 candidate bits through one stage-1 and one stage-2 register with no model arc from
``cand_in``, inputs within 0.1 ps of the project's own constraints, outputs 17 to 191 ps worse with the
hand-off's at the slow corner (8 to 46 ps at the fast corner), never better. The worst slack of each group, in ns (own constraints in the router
and in OpenSTA; the hand-off's in the router, in the router with inputs timed apart, and in OpenSTA)::

   SDC func_slow core_clk       setup     0.112     0.112     0.112     0.112     0.112
   SDC func_slow core_clk       hold      0.118     0.118     0.118     0.118     0.118
   SDC func_slow reset inputs   setup     5.471     5.471     5.471     5.471     5.471
   SDC func_slow path delay     setup     5.919     5.919     5.919     5.919     5.919
   SDC func_fast core_clk       setup     2.687     2.762     2.670     2.670     2.670
   SDC func_fast core_clk       hold      0.035     0.035     0.035     0.035     0.035
   SDC shift_slow core_clk      setup    25.706    25.707    25.706    25.706    25.707
   SDC shift_fast core_clk      hold      0.035     0.035     0.035     0.035     0.035

These are the hand-off SPEFs' figures (rules scaled by 1.11 and 0.89), more pessimistic than the sign-off's
+0.472 ns setup and +0.058 ns hold. The full output is the script's; the read-back took 17 minutes on eight
CPUs.

Not checked
-----------

- The candidate-bus check was not seen to fail.
- The GDS was not read back here. It is byte for byte the file that passed the sign-off's DRC and LVS.
- The hand-off SPEF is not compared with the sign-off's own extraction beyond the slack figures above.

Release 1.2
-----------

The hand-off views of the release 1.2 run (run record ``release_1_2``) were read back with the script of the
same commit, on eight CPUs in 22 minutes::

   BUILD=<release>/build/jujuy_sf python3 scripts/handoff_readback.py --cpus 0-7 \
       --handoff <release>/build/jujuy_sf/handoff --work <release>/build/jujuy_sf/handoff/readback/final
   LEF PINS largest difference in centre or size: 0.0000 um (none)
   MBIST MODEL slow: 0 lines differ from the func model besides the library name, 46114 and 46114 lines
   SDC func_slow core_clk       setup     0.283     0.283     0.283     0.283     0.283
   SDC func_slow core_clk       hold      0.101     0.101     0.101     0.101     0.101
   SDC func_fast core_clk       setup     2.593     2.660     2.574     2.574     2.574
   SDC func_fast core_clk       hold      0.037     0.038     0.037     0.037     0.038
   CAND func_fast: 192 of 192 bits pass one stage-1 and one stage-2 register, worst slack between them 0.593 ns
   READBACK PASS: 0 faults

The 24 notes are of the kinds that release 1.1's read-back explained, among them the core reset, whose model
reads up to 0.744 ns better than flat timing in OpenSTA because its max-delay arc includes the clock latency
that the flat check leaves out. On the hand-off SPEF the slacks are +0.283 ns setup and +0.037 ns hold
(release 1.1: +0.112 and +0.035 ns), more pessimistic than the sign-off's +0.480 and +0.059 ns.

Release 2.0
-----------

The hand-off views of the release 2.0 run at commit ``369efa2`` (run record ``release_2_0``; the same final DEF
as the release commit) were read back with the script of the same commit, on eight CPUs in 19 minutes::

   make handoff-readback THREADS=8 CPUS=0-7
   LEF PINS 691, DEF PINS 691
   LEF PINS largest difference in centre or size: 0.0000 um (none)
   SDC func_slow core_clk       setup     0.227     0.228     0.227     0.227     0.228
   SDC func_slow core_clk       hold      0.196     0.195     0.196     0.196     0.195
   SDC func_fast core_clk       setup     2.030     2.032     2.030     2.030     2.031
   SDC func_fast core_clk       hold      0.049     0.049     0.049     0.049     0.049
   CAND func_fast: 192 of 192 bits pass one stage-1 and one stage-2 register, worst slack between them 0.585 ns
   READBACK PASS: 0 faults

The timing views are written at 6.667 ns, one session for each mode and corner. On the hand-off SPEF the slacks
are +0.227 ns setup and +0.049 ns hold (release 1.2: +0.283 and +0.037 ns), more pessimistic than the sign-off's
+0.379 and +0.054 ns, since the hand-off scales every resistance and capacitance by 1.11 and 0.89. The LEF
matches release 1.2's final LEF in SIZE, 691 pins and 699 shapes (``scripts/compare_lef.py``, 0 differences).
