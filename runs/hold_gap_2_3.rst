Hold gap at the SRAM BIST pins of layout S2
===========================================

Layout S2 of release 2.0 (spare clusters at lane 2's maximum search and at each lane's radius registers)
missed hold at sign-off where the flow had read it as met. We rebuilt S2 from a clean clone of commit
``c5aba48`` at eight threads (``make finish gds``, one minute; final DEF sha256 ``ca6915af4f970235...``) and
ran ``signoff run signoff/jujuy_sf.toml --only slack,clocks,electrical -j 8 --out build/so_s2``. Sign-off
read the same miss as before, in every mode::

   fail hold/func/fast_1p32V_m40C: -0.011032 ns (at least 0),
        u_core.u_votes.g_lane[2].u_lane.u_bank_pos.u_collar.command[6]$_DFF_PP0_/Q
        to u_core.u_votes.g_lane[2].u_lane.u_bank_pos.u_macro/A_BIST_ADDR[0]; 6 of 14254 endpoints miss

The flow's own timing of the final database (both corners in one session, the final stage's SPEF) read
+0.058 ns on the same path.

The path, flow against sign-off
-------------------------------

Fast corner, the flow's figures from the router's timer on ``final.odb`` and ``final.spef``, sign-off's from
its ``hold.rpt``:

.. list-table::
   :header-rows: 1

   * - point on the path
     - flow
     - sign-off
   * - launch clock at ``command[6]/CLK``
     - 0.650 ns
     - 0.660 ns
   * - data arrival at ``A_BIST_ADDR[0]`` (slew)
     - 0.997 ns (0.086 ns)
     - 1.000 ns (0.080 ns)
   * - trunk leaf ``clkbuf_leaf_1_clock_trunk30349``, output slew
     - 0.087 ns
     - 0.032 ns
   * - first pad of the gate copy ``u_cell_leaf_9``, wire and cell
     - 0.099 ns
     - 0.180 ns
   * - capture clock at ``A_BIST_CLK`` (slew)
     - 0.577 ns (0.098 ns)
     - 0.641 ns (0.094 ns)
   * - clock reconvergence pessimism
     - -0.036 ns
     - -0.029 ns
   * - library hold time
     - 0.347 ns
     - 0.349 ns
   * - slack
     - +0.058 ns
     - -0.011 ns

The data arrive at the same time. The capture clock comes 0.064 ns later in sign-off, all of it on the wire
from the trunk leaf to the gate copy's first pad.

Parasitics
----------

The net ``clknet_leaf_1_clock_trunk30349`` runs from the trunk leaf buffer to five SRAM drivers and lane 2's
gate (500 by 770 um, Metal5 and TopMetal1 with via stacks at each pin):

.. list-table::
   :header-rows: 1

   * - extraction
     - capacitance
     - resistance, sum over the net
     - driver's pi model
   * - flow, ``final.spef``
     - 0.228 pF
     - 497 ohm in 19 resistors
     - Rpi 145 ohm
   * - sign-off, ``fast_1p32V_m40C.spef``
     - 0.179 pF (0.204 at a unit of 0.88 pF)
     - 1,629 ohm in 47 resistors
     - Rpi 582 ohm

The cut layers of the flow's database hold 2 ohm on Via1 to Via4, 0.4 on TopVia1 and 0.22 on TopVia2: the
values of the platform's RC script (``set_layer_rc -via``), which every layout stage sources for its estimates
and which the database keeps. The technology LEF gives 20, 20, 20, 20, 4 and 2.2 ohm, and sign-off extracts
with those. Extracting S2's final database again in the router with the LEF's values gave 1,617 ohm on the
net, within 1% of sign-off's.

The rest of the gap is the Liberty view and the capacitance scale. The same path timed in OpenSTA with one
corner loaded:

.. list-table::
   :header-rows: 1

   * - parasitics
     - cell Liberty
     - slack
   * - flow's ``final.spef``
     - kit's ``sg13g2_stdcell_fast_1p32V_m40C`` (revision 0.1.4), as the flow reads
     - +0.0583 ns
   * - flow's ``final.spef``
     - platform's copy (revision 0.1.3), as sign-off reads
     - +0.0790 ns
   * - sign-off's fast SPEF
     - kit's
     - -0.0332 ns
   * - sign-off's fast SPEF
     - platform's
     - -0.0110 ns (sign-off's figure)

The parasitics take 0.090 ns off the path and the older Liberty revision gives back 0.021 ns.

Across the design
-----------------

Over the 1,330 SRAM input pins with a hold check, the flow's fast-corner slack exceeds sign-off's by 0.004 ns
at the median and by 0.104 ns at most. The SRAM clock pins arrive 0.015 to 0.083 ns later in sign-off. The
large gaps sit at the five ports whose drivers hang on the one long leaf net (hit buffer half 1, 0.083 ns;
lane 3's positive bank, 0.074; radius table 1, 0.072; lane 2's banks, 0.068 and 0.069); the others lie at
0.015 to 0.029 ns. The 64 spare flops' clock pins arrive 0.002 to 0.055 ns later in sign-off (median 0.036
ns); their inputs are tied, so no path ends there. Of the SRAM pins, 154 read under +0.050 ns at sign-off
and 18 under +0.070 ns in the flow.

With the LEF's via resistance, the flow's nominal extraction reads those hold-critical SRAM pins about 0.03
ns below sign-off (at the failing pin -0.043 against -0.011 ns), since sign-off's fast corner scales the
capacitance by 0.88.

Margin and fix
--------------

A uniform hold margin at the SRAM pins that covers the measured gap would need 0.05 + 0.099 ns at the flow's
nominal reading (0.099 ns is the largest gap among pins within 0.12 ns of the bar), 0.08 ns over the ECO
stage's margin; on S2 that puts 381 SRAM pins under the margin. A margin per SRAM clock pin of its own
arrival gap would still leave 342. Both repair pins whose gap is small, so the flow's hold repair in the ECO
stage is given sign-off's parasitics instead: the level option ``eco_signoff_parasitics_level`` (set for
``jujuy_sf``, left unset for ``jujuy_sf_short``) extracts with the LEF's via resistance and reads a copy for
each corner with the capacitance scaled by 1.12 (slow) and 0.88 (fast), as sign-off's SPEF files are. The
margin of the hold repair stays 0.07 ns; the gap that it must cover is then the Liberty revision alone, which
on S2's worst pins gives back 0.021 ns. Measured on the first layout of release 2.3 (run record
``eco_ready_2_3``) with the margin tried both ways:

.. list-table::
   :header-rows: 1

   * - layout
     - ECO stage's parasitics
     - sign-off hold
     - hold buffers
     - placed cells
   * - C1
     - LEF vias, nominal capacitance
     - -0.002 ns (lane 2's BIST pins)
     - 1,830
     - 40,730
   * - C1b
     - platform vias, 0.08 ns more margin on the SRAM clock pins
     - +0.049 ns
     - 1,970
     - 40,867
   * - C2
     - LEF vias, capacitance scaled per corner
     - +0.053 ns
     - 1,836
     - 40,742

C1's ECO stage repaired hold before it mended the SRAM pads, and its own reading after the routes was -0.032
ns at lane 2's BIST pins; C2 repairs once more after the pads. The release layout, C8, reads +0.068 ns of
hold at sign-off with 1,464 hold buffers.

The flow's final extraction, the hand-off SPEF and the metal-only ECO stage's result now take the LEF's via
resistance too (commit ``7a5ec70``), for both levels; the final DEF is written before that extraction, so no
layout changes. The clock check reads that nominal extraction. Not changed: the estimates of the placement,
tree and global-route stages, which keep the platform's figures, and the derivative's ECO stage.

The Liberty revision matters on its own. The layout stages read the kit's cell views (revision 0.1.4) and
sign-off the platform's copies (0.1.3). On release 2.3's layout the metal-only ECO stage's timing check, with
the kit's views and the LEF's vias, read +0.315 ns of setup where sign-off read +0.354 ns; with the platform's
copies it reads +0.360 ns, so that check now reads the views that sign-off reads (commit ``53afafa``). The
layout stages keep the kit's views, which read setup lower than sign-off does.
