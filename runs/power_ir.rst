Power ratio and IR drop on the routed layout
============================================

This record measures the two power targets of the specification (section Power) on the routed layout of the frozen
RTL, the same layout as the whole sign-off run (``signoff_full``): the power-virus power against the
sustained workload's, and the static drop of each rail at 1.25 times the power-virus power.

The power ratio passes with a wide margin. The IR drop misses on both rails, by 1.6 mV on VDD and 3.4 mV on
VSS. The cause is the resistance of the TopMetal1 straps between the taps and the south half of the core,
and straps of twice the width bring both rails under the limit.

How it was run
--------------

``tools/power.mk`` holds the targets. With it included after the rest of the Makefile, the commands were::

   make power-ratio ir-drop ROUTED=<folder of final.def, final.v and final.spef> CPUS=11-14

- The bench runs ``+test=sustained`` and ``+test=virus`` on the routed netlist with the kit's cell models, and
  each VCD is cut to the window between the run's ``workload_start_ns`` and ``workload_end_ns`` figures (206
  and 260 us). A run that does not end in ``BENCH PASS`` gives no activity.
- OpenROAD reads the final DEF, the extracted SPEF and the typical-corner Liberty (the sign-off's power
  corner), then each window's VCD. Every one of the 150,217 pins is annotated, against a minimum of 95%.
- The IR check takes the five taps of each rail from the ``[power]`` sources of the sign-off configuration
  and the limit from its locked ``ir_drop_pct``. Each tap must lie on a TopMetal1 wire and a block pin of its
  net. The solver feeds only those taps, first at the virus power, then with every instance's power
  raised to 1.25 times its own; the drop must grow by exactly 1.25, since the grid is linear.

Power
-----

::

   group (mW)                      sustained        virus    ratio
   total                              55.218      109.808    1.989
   macro                              19.896       64.325    3.233
   clock                              16.396       17.672    1.078
   logic                              18.926       27.810    1.469

   POWER RATIO PASS: virus 109.808 mW / sustained 55.218 mW = 1.989, minimum 1.30

The eight accumulator banks draw 7.9 mW each under the virus workload and 2.3 mW under the sustained one.
The hit buffers and the radius-time tables draw the same in both (0.58 and 0.1 mW each). The clock tree
draws about the same in both, since the lane clocks run in both workloads.

The bank accesses were counted in the windows for lane 0's positive bank. The sustained run reads and writes
it at 10,742 clock edges (0.39 a cycle, 179 a seed), and the virus run at 34,048 (0.98 a cycle, 448 a seed).
Over 16 bank ports, this agrees with the 2,808 and 7,161 accesses a seed of the model.

Note that OpenSTA takes a bank's enable as independent of its gated clock. The lane clock runs in 71% of the
sustained cycles and the enable is high 39% of the time, so STA counts 7,680 accesses where there were
10,742, and the sustained bank power reads 28% low. In the virus run the clock runs in 99.4% of the cycles
and the error is 0.6%. With the bank power corrected by the counted accesses, the sustained run draws about
62.6 mW and the ratio is about 1.76, still over 1.3.

IR drop
-------

::

   IR VDD 1.00 x virus power: worst drop 20.51 mV, solver power 110.000 mW
   IR VSS 1.00 x virus power: worst drop 21.89 mV, solver power 110.000 mW
   IR VDD 1.25 x virus power: worst drop 25.64 mV, growth 1.2500
   IR VSS 1.25 x virus power: worst drop 27.36 mV, growth 1.2500
   IR DROP FAIL: at 1.25 x virus power VDD 25.64 mV, VSS 27.36 mV, limit 24.00 mV;
                 at 1.00 x VDD 20.51 mV, VSS 21.89 mV, limit 19.20 mV

.. image:: power_ir_VDD.png
   :width: 600

.. image:: power_ir_VSS.png
   :width: 600

The maps show the drop at 1.25 times the virus power at every supply pin, north at the top. Blue is no drop,
green half the 24 mV limit, yellow three quarters, red the limit, and magenta is over it. The bar on the
right runs from 0 to 1.25 times the limit, with a black line at the limit. White squares are the taps and
white outlines the SRAMs.

The worst pins lie in the south band at (1,160, 335) um, just below lane 3's negative bank and 1,140 um
from the nearest tap. The area over the limit covers the south half of the east lane column and the
channel between the columns. It is not a local hot spot. The 437 cells within 200 by 120 um of the worst
pin draw 1.24 mW (hold and repair buffers, the lane's logic and 0.12 mW of clock gates), and the hottest
200 um tile of standard cells (3.05 mW) lies beside a west tap. Spreading clock buffers would not help here.

Cause
-----

Each north tap feeds the end of one 3 um TopMetal1 strap. The strap carries the tap's current 1.6 mm south
(11 ohm end to end), and the only ways across to the other straps are the Metal1 followpins, the Metal5
straps over the SRAMs and the 5 um Metal5 ring. The west taps reach the east only through the same Metal1
rails. The south-east corner has no tap, so the lower east banks, which draw 7.9 mW each, are fed from the
far end of the straps.

Every TopMetal1 strap was widened about its centre in a copy of the database and the grid solved again:

.. list-table::
   :header-rows: 1

   * - grid
     - VDD, 1.0 x (mV)
     - VSS, 1.0 x (mV)
     - VDD, 1.25 x (mV)
     - VSS, 1.25 x (mV)
   * - straps 3 um (as built)
     - 20.51
     - 21.89
     - 25.64
     - 27.36
   * - straps 4.5 um (layout of the first run)
     - 17.27
     - 18.20
     - 21.59
     - 22.75
   * - straps 6 um
     - 15.19
     - 16.08
     - 18.98
     - 20.10
   * - limit
     - 19.2
     - 19.2
     - 24.0
     - 24.0

Fixes
-----

- Straps of 6 um at the same 60 um pitch (``strap_width`` of the power grid) pass with 16% to spare on the
  worse rail. They take 10% of TopMetal1 for each rail instead of 5%, and the 1,406 TopMetal1 signal
  segments must be routed again around them. Halving the pitch would add the same metal with more via stacks.
- A horizontal TopMetal1 bar along the north edge for each rail, with the other rail's straps stopped short
  of it, would share each tap's current over all straps. This was not measured.
- The SRAM pins that are tied active while a bank is idle (``A_REN`` and ``B_WEN``, and both BIST ports on the
  lane clock) cost 0.3 to 0.5 pJ per clock edge from the Liberty, under 1 mW over the eight banks. An RTL
  change there would not close the IR target.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - layout
     - sustained (mW)
     - virus (mW)
     - ratio
     - VDD, VSS at 1.25 x (mV)
   * - layout of the sign-off's first run, before the port-net change
     - 54.884
     - 109.950
     - 2.003
     - 25.79, 27.35
   * - routed layout of the frozen RTL
     - 55.218
     - 109.808
     - 1.989
     - 25.64, 27.36

Sign-off figures
----------------

The sign-off's own ir check read 14.2 and 15.4 mV at 74.6 mW on this layout and passed. Its ``[power]`` table
gives no window, so it averages the whole bench run, whose first 93 us (reset, table loading) leave the banks
idle. Scaled to this check's 109.8 mW, its drop would be 20.9 mV, near the project's 20.5 mV, and over its 19.2 mV
limit. Setting ``from_ns = "workload_start_ns"`` and ``to_ns = "workload_end_ns"`` there would make it judge
the power-virus workload itself.

Each check was also seen to fail on a bad input:

::

   RATIO_MIN=2.5:      POWER RATIO FAIL: virus 109.808 mW / sustained 55.218 mW = 1.989, minimum 2.50
   VDD tap moved to (1075.44, 1611.00), between two straps:
                       SOURCE VDD TopMetal1 (1075.44, 1611.00) wire no pin no
                       Error: tap of VDD at (1075.440, 1611.000) on TopMetal1 is not on a TopMetal1 wire and pin of VDD
   a VCD without the design's scope:
                       ANNOTATION other 0 of 150217 pins (0.00%), minimum 95%
   powers set to 1.25 times the instance power, in a trial with default activity (the solver adds them to its own):
                       Error: drop of VDD grew by 2.2521, not 1.25: the scaled powers were not taken

Not checked here
----------------

- Glitch power: the workload runs without cell delays.
- Current density: the solver's current files were not compared with the technology LEF's limits.
- The widened straps were measured in a copy of the database only, without routing or DRC.

After the straps were widened
-----------------------------

.. image:: power_ir_VDD_straps.png
   :width: 300

.. image:: power_ir_VSS_straps.png
   :width: 300

The TopMetal1 straps went from 3 to 6 um (``flow/settings.tcl``). Full-width via stacks down to the Metal1
rails then blocked twice the vertical tracks of Metal2 and Metal4 under every strap, and global routing stopped
with 80 overflows on 53 edges. The stacks now keep seven columns of cuts, the width of a 3 um strap
(``add_pdn_connect -max_columns 7``), and global routing ended with no overflow; detailed routing left 0
violations. The whole layout was rebuilt from the frozen RTL with ``make gds views``, and both checks ran
again on it (``make power-checks ROUTED=build/jujuy_sf``)::

   POWER RATIO PASS: virus 111.028 mW / sustained 56.125 mW = 1.978, minimum 1.30
   IR DROP PASS: at 1.25 x virus power VDD 17.76 mV, VSS 18.62 mV, limit 24.00 mV; at 1.00 x VDD 14.21 mV,
   VSS 14.89 mV, limit 19.20 mV

.. list-table::
   :header-rows: 1

   * - layout
     - VDD, VSS at 1.25 x (mV)
     - setup WNS, slow (ns)
     - hold WNS, fast (ns)
   * - 3 um straps
     - 25.64, 27.36
     - +0.744
     - +0.082
   * - 6 um straps, stacks of seven columns
     - 17.76, 18.62
     - +0.822
     - +0.069

The sign-off configuration now sets the power window to the virus workload (``from_ns``, ``to_ns``), and the
sign-off's own ir check reads 14.9 mV (1.24%) at 109.5 mW against 1.6%. Timing did not suffer: the whole
sign-off of this layout passed (``runs/signoff.csv``).
