Power integrity of the final layout
===================================

This record checks the supply grid of the final layout in ``build/jujuy_sf`` (6 um TopMetal1 straps, the layout of the
last row of ``power_ir`` and of the passing sign-off) for static drop, current density and local hot spots. The
grid is fed only at its five TopMetal1 taps a rail, as the specification's Power section places them, and the
power is the power-virus workload's on the routed netlist with extracted parasitics at the typical corner.

Both rails pass the 24 mV limit at 1.25 times the virus power, with 5.4 mV to spare on VSS. No wire or via is
over the technology LEF's current limit, the worst being a Metal1 rail at 0.77 of its limit. No local hot spot
remains: the local drop does not follow the clock buffers and clock-gate copies, and the banks' supply pins sit
below the drop of the cells around them. No flow change is proposed.

How it was run
--------------

::

   make power-ratio  POWER_IR=build/jujuy_sf/power_integrity ROUTED=build/jujuy_sf CPUS=4-7 POWER_THREADS=4
   make power-checks POWER_IR=build/jujuy_sf/power_integrity ROUTED=build/jujuy_sf CPUS=4-7 POWER_THREADS=4
   make em-check     POWER_IR=build/jujuy_sf/power_integrity ROUTED=build/jujuy_sf CPUS=4-7 POWER_THREADS=4 \
                     EM_LIMIT_SCALE=0.7

- ``power-ratio`` ran the simulator on ``final.v`` for the sustained and virus runs and cut each VCD to its
  workload window. All 150,288 pins were annotated. The powers (56.125 and 111.028 mW) equal those of
  ``power_ir`` to the microwatt, so the activity is the same.
- ``power-checks`` (commit ``43cc7bd``) made every figure below. ``scripts/ir_drop.tcl`` solves each rail at the
  virus power, writes each segment's and via's current there, then solves at 1.25 times the power and writes
  the pin voltages. ``scripts/ir_map.py`` draws the maps and names the worst instance,
  ``scripts/ir_hotspot.py`` compares the local drop with the clock cells, and ``scripts/em_check.py`` judges
  the currents.
- The third command tightened every current limit to 70% to see the check fail (below).

The routed views had the hashes ``961691d0`` (``final.def``), ``90f3f381`` (``final.v``) and ``a426ab69``
(``final.spef``), those of the sign-off run recorded in ``power_ir``.

Static drop
-----------

::

   IR VDD 1.00 x virus power: worst drop 14.21 mV, solver power 111.000 mW
   IR VSS 1.00 x virus power: worst drop 14.89 mV, solver power 111.000 mW
   IR VDD 1.25 x virus power: worst drop 17.76 mV, growth 1.2500
   IR VSS 1.25 x virus power: worst drop 18.62 mV, growth 1.2500
   IR DROP PASS: at 1.25 x virus power VDD 17.76 mV, VSS 18.62 mV, limit 24.00 mV; at 1.00 x VDD 14.21 mV,
                 VSS 14.89 mV, limit 19.20 mV

.. list-table::
   :header-rows: 1

   * - rail
     - drop at 1.25 x (mV)
     - limit (mV)
     - worst instance (master)
     - place (um)
     - region
   * - VDD
     - 17.76
     - 24.0
     - ``max_length9952`` (``sg13g2_buf_1``)
     - (1145.2, 242.1)
     - south band, 132 um below the lane 3 negative bank, among lane 2's ``product_radius`` registers
   * - VSS
     - 18.62
     - 24.0
     - ``max_length9877`` (``sg13g2_buf_1``)
     - (1182.7, 328.6)
     - south band, 46 um below the lane 3 negative bank, among lane 2's ``term_radius`` registers and a refit
       register

Both worst instances are repeaters that repair put on wires over 1 mm. They lie in the south band under the
east lane column, 1,140 and 1,180 um from the nearest tap. Fillers draw no current and are passed over. The unit
is that of the named registers within 30 um, since the combinational cells lost their hierarchy in synthesis.

.. image:: power_integrity_VDD.png
   :width: 600

.. image:: power_integrity_VSS.png
   :width: 600

The maps show the drop at 1.25 times the virus power at every supply pin, north at the top. Blue is no drop,
green half the 24 mV limit, yellow three quarters and red the limit. The bar on the right runs from 0 to 1.25
times the limit, with a black line at the limit. White squares are the taps, white outlines the SRAMs, small
squares their supply pins, and the black ring the worst instance. ``scripts/ir_map.py`` drew them; they are
committed as it wrote them.

Current density
---------------

The limits are the ``DCCURRENTDENSITY AVERAGE`` values of the technology LEF: 1 mA per um of width on Metal1,
2 on Metal2 to Metal5, 15 on TopMetal1, and per cut 0.4 mA on Via1 to Via4 and 1.4 mA on TopVia1. The LEF names
no temperature. The kit's process specification lists the same values in its Maximum Current Densities table,
per via for the cuts, with the heading 105 C. By the LEF's own units a cut layer's value would be per square
micron, which would allow a Via1 cut 0.014 mA. The specification's reading, per cut, applies.

``scripts/em_check.py`` places every current of the solver on a shape. A segment on a routing layer takes the
narrower side of the grid wire, via enclosure or SRAM pin that holds both its ends. A via connection is matched
to its via, and a via's busiest connection is taken as an equal share of the via's cuts. A connection that
matches no shape or via fails the check, as does a layer without a limit or a line it cannot read. None were
left unmatched (281,004 connections on VDD, 282,855 on VSS).

.. list-table::
   :header-rows: 1

   * - class
     - VDD worst (mA)
     - VDD ratio
     - VSS worst (mA)
     - VSS ratio
     - worst place (um)
   * - Metal1 rails, 0.44 um
     - 0.340
     - 0.773
     - 0.304
     - 0.690
     - (22.9, 355.3), (19.4, 351.5)
   * - Via1 to Via3, stacks of 7 cuts
     - 0.340
     - 0.121
     - 0.304
     - 0.108
     - same stacks
   * - Via4
     - 0.340
     - 0.121
     - 1.473 (24 cuts)
     - 0.153
     - (18.4, 355.3), (1809.4, 1544.5)
   * - Metal4, stack enclosures
     - 0.740
     - 0.205
     - 1.092
     - 0.303
     - over the north SRAMs
   * - Metal4, SRAM supply pins
     - 1.500
     - 0.267
     - 0.906
     - 0.103
     - (1778.4, 1553.2), (1092.2, 1305.1)
   * - Metal5, macro straps 1.8 um
     - 1.981
     - 0.550
     - 1.986
     - 0.552
     - (1782.2, 1595.5), (372.7, 1578.5)
   * - TopVia1, 6 cuts
     - 3.666
     - 0.641
     - 4.269
     - 0.515
     - (340.4, 1595.5), (1810.4, 1578.5)
   * - TopMetal1 straps, 6 um
     - 16.99
     - 0.189
     - 16.07
     - 0.179
     - at the north taps

::

   EM PASS: worst ratio 0.773 (VDD Metal1 grid), limit scale 1.00

The worst wire is the VDD rail between the west ring and the first strap, 53 um south of the lower west tap,
where the ring feeds the first stage of the candidate bus (about ten times the core's mean power density). The
macro straps and TopVia1 over the north SRAMs come next, where the north taps feed the hit buffers and
radius-time tables directly. The check is at the virus power. At 1.25 times it, as for the drop, the worst ratio
would be 0.97.

With every limit at 70% the check failed, and make stopped::

   EM OVER VDD Metal1 grid: ratio 1.104, 0.3400 mA at (22.9, 355.3)
   ...
   EM FAIL: 16 wires or vias over their limit; worst ratio 1.104 (VDD Metal1 grid), limit scale 0.70
   make: *** [tools/power.mk:73: em-check] Error 1

Hot spots
---------

A clock cell here is a buffer or inverter that drives a clock net (558) or a clock-gate copy (1,799). Together
they draw 18.6 mW of the 111.0 mW. The worst drop in each 10 um tile was taken and, as its background, the mean of
tiles in opposite pairs one strap pitch (60 um) away along the rails, across them and on the diagonals. The
slope from the taps cancels in such pairs, and so does the strap pattern. The local drop is the tile's drop
above that background. Tiles within 150 um of a tap are left out, because there the drop rises steeply along the
rails and slowly along the straps, which the pairs do not cancel. Tiles within 50 um of the die edge, where the
ring feeds the rails directly, serve in no pair.

.. list-table::
   :header-rows: 1

   * - figure (1.25 x virus power)
     - VDD
     - VSS
   * - local drop, median of the tiles (mV)
     - 0.002
     - 0.007
   * - local drop, 99th percentile (mV)
     - 0.52
     - 0.58
   * - largest local drop (mV)
     - 1.03 at (135, 305)
     - 1.51 at (85, 1065)
   * - correlation with the cell power within 20 um
     - 0.14
     - 0.15
   * - correlation with the clock cells within 20 um
     - 0.00
     - 0.06
   * - mean local drop, tiles with the densest 1% of clock cells (mV)
     - 0.014
     - 0.054
   * - mean local drop, all tiles (mV)
     - 0.020
     - 0.030
   * - densest clock cluster, 31 cells and 0.23 mW within 20 um of (1295, 575) in the lane 3 channel: local
       drop (mV)
     - 0.19
     - 0.11

- The largest local drops are 4 to 6% of the limit. The VDD one is in the first stage of the candidate bus in
  the south band (10 times the mean power density, no clock cell within 20 um). The VSS one is on the rails of
  the lane 0 channel near the west ring, at 0.7 times the mean power density with one clock cell near.
- The six densest clock clusters, in the lane 0 to 3 channels, add 0.04 to 0.25 mV each.
- Each bank's supply pins are below the worst cell drop within 60 um of the bank. The lane 3 negative bank,
  the worst, reads 17.22 mV (VDD) and 17.98 mV (VSS) against 17.64 and 18.62 mV around it.

.. image:: power_integrity_local_VDD.png
   :width: 600

.. image:: power_integrity_local_VSS.png
   :width: 600

The pictures show the local drop from white (0) to dark red (1 mV and over), the clock cells as blue dots and
the SRAMs in outline, with the tiles left out in grey. ``scripts/ir_hotspot.py`` drew them; they are committed
as it wrote them. The red streaks lie along single rails, mostly beside the SRAM halos in the spine and at the
ends of the channels, and they do not gather where the dots are densest.

No local hot spot remains. The worst drop is set by the distance from the taps to the south band under the east
lane column, as the maps show, and the straps already carry it within the limit. Spreading clock buffers or
adding straps at the clusters would change the drop there by a fraction of a millivolt.

Not checked here
----------------

- Current density inside the standard cells' own pin metal (23,512 VDD and 24,741 VSS segments, up to 0.29 mA)
  is left to the library. Inside the SRAMs nothing is modelled: the solver joins all pins of an SRAM at one
  node.
- The current limits were not derated from 105 C to the slow corner's 125 C, and only the average current was
  judged. Peak and RMS limits are not in the LEF.
- A via's cuts are taken to share its current evenly; the solver does not resolve single cuts.
- Dynamic drop and glitch power: the workload runs without cell delays.
- The sign-off's own ir check was not run again for this record.
