Integration notes
=================

Jujuy-SF is delivered as a hard block for the sector processor, which places four of them, one per chamber
station. These notes cover what the chip needs to know to place, supply, clock and test the block. They
describe the 150 MHz grade, release 2.0, and the layouts of both levels after the fabric-reset change; release
1.2 (133 MHz) is rebuilt from its commit.

Release 2.0 for the chip
------------------------

Release 2.0 runs the core clock at 150 MHz (6.667 ns) and goes into the slot of release 1.2 unchanged: the
outline, the pins and their shapes, the supply taps and the TopMetal2 keep-out are the same, and the 2.0 LEF
replaces the 1.2 LEF. What the chip sees at the ports, cycle by cycle, is that of release 1.2.

- Clock: ``clk`` may run at 133 to 150 MHz. A part closed at 150 MHz also serves a 133 MHz sector processor.
  ``hclk`` stays at 50 MHz and the shift clocks at 25 MHz.
- Port budgets are unchanged in nanoseconds (hits and seeds 3.0 ns, segments 3.4 ns, candidate bus 3.8 ns,
  AHB 11 ns on ``hclk``), so the chip's share of each port path keeps its length while the period shrinks:
  the wire between two blocks on the candidate bus has 6.667 - 3.8 - 0.225 = 2.64 ns, against 3.49 ns at
  133 MHz.
- Power and supply current grow with the clock: 54.4 mW sustained and 116.8 mW under the power virus
  (typical corner), against 47.4 and 102.5 mW in release 1.2, so the block draws about 97 mA from VDD at the
  virus power.
- The hand-off timing models are written at 6.667 ns, one session for each mode and corner, and must replace
  those of release 1.2 in the chip's timing. ``rst_n`` and the crossings are bounded by one core period,
  6.667 ns.
- Memory BIST takes 5,650 core cycles, three more than in release 1.2.

Release 2.3: a new layout in release 2.0's slot
-----------------------------------------------

Release 2.3 replaces release 2.0's layout of ``jujuy_sf`` with one whose spare cells stand where metal-only
changes of the lanes need them. The function, the clocks and the port budgets are release 2.0's.

- The LEF is release 2.0's: the same SIZE, pins, shapes and supply taps (``make compare-lef`` compares them),
  so the chip's floorplan, routes to the pins and power grid stay as they are.
- The GDS, netlist, SPEF and timing models are new and replace release 2.0's in the chip's database and
  timing. The hand-off SPEF now carries the technology LEF's via resistance (20 ohm a cut on Via1 to Via4);
  release 2.0's, like every earlier one, carried a tenth of it, so release 2.0's models read clock and long
  nets a little early. Time the block again with the new views. The derivative's hand-off SPEF and models
  change in the same way, while its layout stays release 2.2's.
- Spare clusters: lane 2's channel cluster moved to the lane's maximum search, at the east end of its banks,
  and the four spine clusters to their lanes' radius registers (``in_r``) in the central spine. The
  release picture in the run records names every cluster.
- The eight scan inputs now drive a 2x buffer beside their pins, as in the derivative since release 2.2.
- Power, typical corner: 53.7 mW sustained (release 2.0: 54.4 mW), of which 9.4 mW is the clock network.
- Release 2.0's layout is rebuilt from its commit 4827a42. Releases 2.1 and 2.2 keep it as level
  ``jujuy_sf``.

STATUS after a fabric reset: new layouts of both levels
-------------------------------------------------------

``STATUS`` now shows the core's BIST bits (``BIST_ACTIVE``, ``BIST_DONE``, ``BIST_FAIL``) from the first
transfer after ``hresetn`` alone; before, they read 0 for four ``hclk`` cycles after such a reset, and a table
access in those cycles during BIST reached the core before it ended with ERROR. A core reset now clears the
three bits at the first ``hclk`` edge after its assertion. Nothing else changes at the ports.

- Both levels are laid out again from the new netlist. Their LEFs are unchanged (``make compare-lef``), so
  the chip's floorplan, routes to the pins and power grid stay as they are.
- The GDS, netlist, SPEF and timing models of both levels are new and replace the earlier ones in the chip's
  database and timing.
- ``jujuy_sf``'s sustained clock network draws 8.9 mW (10.5 mW on the layout of the hit-port change).

Hits after the 32nd
-------------------

The hit port now accepts hits 33 to 63 of a seed whenever they come, and counts them in ``DROPPED``; before,
such hits that came after the seed's refit had started could leave ``hit_ready`` low until a later seed was
accepted. Nothing else changes at the ports, and a source that follows the interface needs no change.

- The derivative's SRAM clock leads came into the 0.3 to 0.4 ns band at the slow corner with that change.

Release 2.1: the short-outline derivative
-----------------------------------------

Release 2.1 adds ``jujuy_sf_short`` for the second sector processor's slot, which is as wide as release 2.0's
die and 189.00 um lower. Release 2.0's block (level ``jujuy_sf``) is unchanged and stays the part for the
first slot. The derivative is the same block in another outline.

What it shares with release 2.0:

- The RTL, the netlist function and the cycle behaviour at every port; the top module and cell name
  ``jujuy_sf``; the clocks (``clk`` at 133 to 150 MHz, ``hclk`` at 50 MHz, shift clocks at 25 MHz), modes,
  constraints, port budgets and crossings; the memory BIST (5,650 core cycles) and the scan chains (7 on
  ``clk``, 1 on ``hclk``).
- Pin names, directions, layers, widths, sides and order; the TopMetal2 keep-out; supply pins on TopMetal1;
  the power targets (clock network at most 10.4 mW, 55.0 mW sustained, typical corner).

How it differs at the chip:

- Outline: die 2104.80 x 1443.96 um (release 2.0: 2104.80 x 1632.96 um), 3.039 mm2.
- Pins: north and south pins keep their x places; north pins sit on the new top edge, 189.00 um lower in the
  chip's frame if the two slots share a bottom edge. On the west and east edges ``cand_in`` and ``cand_out``
  span 32.16 to 168.96 um (188.16 um lower than in release 2.0, still at one height on both edges, so the
  bus between neighbouring blocks crosses straight), and ``seg_*`` span 878.88 to 996.00 um (189.12 um lower).
  ``doc/pin_table.rst`` is release 2.0's; the derivative's hand-off folder holds its own pin table.
- Supply taps: VDD at (340.44, 1422.00), (1060.44, 1422.00), (1780.44, 1422.00) on the north edge and
  (18.44, 1082.97), (18.44, 360.99) on the west edge; VSS at (370.44, 1429.00), (1090.44, 1429.00),
  (1810.44, 1429.00), (11.44, 1112.97), (11.44, 390.99), all on TopMetal1. The chip's grid must reach these.
- Views: ``make handoff`` builds the derivative's folder in ``build/jujuy_sf_short/handoff/`` with the same
  file names as release 2.0's (the cell is ``jujuy_sf`` in both), so a chip that uses both parts keeps the
  two folders apart and renames one cell on import.
- Scan inputs (release 2.2): ``scan_in[0]`` to ``scan_in[7]`` each drive a 2x buffer, which the ECO stage
  adds because their nets ran 546 to 925 um to a lone repeater; the buffers stand just above candidate stage
  2's fence, 245 to 249 um from the pins. Every input's first cell now stands within 250 um of its pin.


Views
-----

``make handoff`` builds every view of each level from a clean checkout into ``build/jujuy_sf/handoff/`` and
``build/jujuy_sf_short/handoff/``, and reads each folder back; each folder has a ``MANIFEST``
that gives each file's size, sha256 and the command that made it.

.. list-table::
   :header-rows: 1

   * - file
     - use
   * - ``jujuy_sf.gds``
     - the routed layout with the SRAM layouts merged, as DRC and LVS read it
   * - ``jujuy_sf.lef``
     - the abstract: pins, supply pins on TopMetal1, obstructions on Metal1 to TopMetal1
   * - ``jujuy_sf.v``
     - the final netlist with scan
   * - ``jujuy_sf_slow.spef``, ``jujuy_sf_fast.spef``
     - parasitics for flat timing of the chip, extracted with the flow's rules scaled to 1.11 and 0.89
   * - ``jujuy_sf_func_slow.lib``, ``jujuy_sf_func_fast.lib``
     - the timing model for functional and memory-BIST timing (the two modes differ only in ``mbist_en``,
       which changes no port arc), slow corner for setup, fast for hold
   * - ``jujuy_sf_shift_slow.lib``, ``jujuy_sf_shift_fast.lib``
     - the timing model for scan shift
   * - ``sdc/MODE_CORNER.sdc``
     - the block's constraints of each mode and corner, with the port budgets written as numbers, so they read
       in any STA without the project's scripts
   * - ``pin_table.rst``, ``pin_table.csv``
     - every pin with its layer, position, clock and budget
   * - ``power/virus_window.vcd.zst``
     - the power-virus activity of the window that the IR analysis read (zstd)
   * - ``power/ir_VDD.png``, ``power/ir_VSS.png``, with the CSV data
     - static drop maps of each rail at 1.25 times the virus power
   * - ``test/``
     - the final-netlist scan and memory BIST simulation logs, with their runs on a broken input

Use the models with the 5% OCV derate on the block's instance, as the block was closed with it; without it,
output arcs read up to 0.14 ns better than flat timing. ``rst_n`` and ``mbist_en`` are asynchronous, and the
models cannot express their bound of one core period without clock latency, so the chip must keep their
spread within that itself. The models and SPEF are more pessimistic than the block's sign-off: on the
hand-off SPEF the block's worst slacks are +0.227 ns setup (slow) and +0.049 ns hold (fast) in release 2.0,
against +0.379 and +0.054 ns at sign-off. Release 1.1 read +0.112 and +0.035 ns against +0.472 and +0.058 ns,
and release 1.0 +0.497 and +0.046 ns against +0.822 and +0.069 ns.
The models come from the layout tool's timer, which takes two inputs of a gate that one net drives as
switching together; against flat timing in plain OpenSTA they read up to 0.035 ns worse at input hold
(``ahb_hready``, slow corner) and never more than 0.017 ns better. The run record of the hand-off read-back
compares each view with flat timing of the final database.

Placement and routing over the block
------------------------------------

The block uses Metal1 to TopMetal1. TopMetal2 belongs to the chip, which may route over the whole block on it and
must bring the supply down at the five taps of each rail. No chip signal may use TopMetal1 or a lower layer over
the block.

Pins
----

- North: ``clk``, ``rst_n``, ``seed_*`` and ``hit_*``, on Metal2 and Metal4 between x 701.8 and 1402.4 um.
- West: ``cand_in``, between y 220.32 um (bit 0) and 357.12 um (bit 191), Metal3 for even bits and Metal5 for
  odd ones.
- East: ``cand_out`` at the same heights and layers as ``cand_in``, and ``seg_*`` on Metal3 between y 1113 and
  1184 um.
- South: ``ahb_*``, ``hclk``, ``hresetn``, ``test_mode``, ``scan_*`` and ``mbist_*``. The AHB address bits that
  the block ignores are spread along the whole edge.

The table below is generated from the final DEF and the hand-off constraints. Budgets count from the mean clock
arrival at the registers.

.. include:: pin_table.rst

Supply
------

Each rail (VDD and VSS) has five TopMetal1 pins: three on the north edge near 1/6, 1/2 and 5/6 of the width and
two on the west edge near 3/4 and 1/4 of the height. The chip
must drop each pin from TopMetal2 with a TopVia2 array that fills the pin, for example 3 x 5 cuts on a 6 x 10 um
north pin and 2 x 5 cuts on a 5 x 10 um west pin.

.. list-table::
   :header-rows: 1

   * - pin
     - position (um, pin centre)
     - VDD current at the virus power (mA)
   * - north, west third
     - 340.44, 1611.00
     - 22.5
   * - north, centre
     - 1060.44, 1611.00
     - 21.1
   * - north, east third
     - 1780.44, 1611.00
     - 24.5
   * - west, upper
     - 18.44, 1224.72
     - 10.5
   * - west, lower
     - 18.44, 408.24
     - 14.0

Each VSS pin lies 30 um along the edge from its VDD pin (east on the north edge, north on the west edge) and 7 um
nearer the edge. The tap currents above come from the drop analysis of release 1.0, at 92.5 mA from VDD and 111 mW
of virus power. Release 2.0 draws 116.8 mW under the power virus at 150 MHz (typical corner), about 97 mA, so each
tap carries about 5% more than listed (an estimate scaled from release 1.0's analysis): at most about 33 mA at 1.25
times that power, against 10 mA a cut for TopVia2 in the technology LEF.

At 1.25 times the 150 MHz virus power the block's own static drop is 18.8 mV on VDD and 19.7 mV on VSS, with ideal
supplies at the pins (release 2.0 run record). The specification's 24 mV (2%) is the block's share. The chip's grid
adds its own drop from the bumps to these pins, so the chip's budget must leave room for the block's 19.7 mV.

Clocks and resets
-----------------

- ``clk`` is the 150 MHz core clock (6.667 ns). The block's tree has at most 3.0 ns of insertion delay and
  0.6 ns of skew. Port budgets are counted from the mean clock arrival at the registers.
- ``hclk`` is the 50 MHz AHB clock, asynchronous to ``clk``.
- ``rst_n`` is asynchronous and is synchronized inside. ``hresetn`` must be released in step with ``hclk``,
  as AHB-Lite requires, and is used directly.
- Each reset must last at least 160 ns with both clocks running. Either may be asserted alone, and together
  they may assert and release in any order. After ``rst_n`` rises the core clears its banks and opens the seed
  and hit ports within 300 core cycles; the fabric answers from the first ``hclk`` cycle after ``hresetn``
  rises. The interface's Resets section gives what each reset clears.

Candidate bus
-------------

In function and in memory BIST, ``cand_out`` after a ``clk`` edge equals ``cand_in`` two edges earlier, as long
as ``scan_en`` was low at both edges. This also holds while either reset is asserted, since the two stages have
no reset and no clock gate. The sorter counts on that delay. Input and output budgets are 3.8 ns each, so the
chip has 2.64 ns of the 6.667 ns period for the wire between two blocks.

While ``scan_en`` is high, both stages are scan flops: stage 1 is the first 192 positions of chain 0, and stage 2
is spread along chain 6. ``cand_in`` is then ignored, and ``cand_out[i]`` shows the scan data in stage-2 flop i,
which changes at every shift edge. Bus data returns on the second ``clk`` edge after ``scan_en`` last falls, so
the sorter must ignore ``cand_out`` for the whole scan test.

Software
--------

After every core reset and after every memory BIST run, software writes both radius-time tables (256 entries
each) and clears ``TABLES.RT0_INVALID`` and ``TABLES.RT1_INVALID``. Until then the radii are not trusted.

Test
----

Scan
~~~~

Every register is a scan flop (6,463 of them, the 64 spare flops included), in eight chains with no inversion.
Chains 0 to 6 are clocked by ``clk`` (907 or 908 flops each) and chain 7 by ``hclk`` (108 flops). No chain crosses a clock domain, so there
is no lock-up latch.

.. list-table::
   :header-rows: 1

   * - port
     - shift
     - capture
   * - ``test_mode``
     - 1
     - 1
   * - ``scan_en``
     - 1
     - 0 for one edge
   * - ``rst_n``, ``hresetn``
     - 1
     - 1
   * - ``mbist_en``
     - 0
     - 0
   * - ``clk``, ``hclk``
     - 25 MHz (40 ns), in phase
     - one edge at the shift period

- ``test_mode`` stays at 1 for the whole scan test. It bypasses the core reset synchronizer, so ``rst_n``
  drives the reset pin of every core flop and of the fabric's synchronizers of core state, and ``hresetn``
  that of the other flops of chain 7. Both resets must stay released while shifting and capturing, because a
  low reset clears its flops and breaks their chains.
- No reset is needed before the first load, since a flush sets every flop.
- A load takes 908 edges (36.3 us at 40 ns), and the next load shifts out the previous capture.
- The shift constraints give the tester 10 ns of the 40 ns period outside the block, counted from the mean
  clock arrival, on ``scan_in``, ``scan_en``, ``test_mode`` and ``rst_n``, and on ``scan_out``.
- To return to function, set ``test_mode`` and ``scan_en`` to 0, hold both resets low for at least 160 ns with
  both clocks running, and reload both radius-time tables.

Memory BIST
~~~~~~~~~~~

- Hold ``test_mode`` and ``scan_en`` at 0, run ``clk`` at 133 to 150 MHz and ``hclk`` at 50 MHz, and release both
  resets.
- Raise ``mbist_en``. It is asynchronous and is synchronized by two ``clk`` stages. BIST cannot be started over
  AHB.
- Within 8 core cycles ``seed_ready`` and ``hit_ready`` go low, and radius-time table accesses get an ERROR
  response.
- All twelve memories run at once: two March C- passes and one pseudorandom pass. ``mbist_done`` rises 5,650
  core cycles (37.7 us at 150 MHz) after ``mbist_en``, and ``mbist_fail`` is valid on the same edge. Both stay until
  ``mbist_en`` falls.
- ``STATUS`` (0x004) shows ``BIST_ACTIVE`` [1], ``BIST_DONE`` [2] and ``BIST_FAIL`` [3]. ``BIST`` (0x01C) holds a
  fail flag per memory in [11:0], done in [16] and fail in [17]; it is cleared when a run starts or by a core
  reset, and loaded when a run finishes. Memories 0 and 1 are the radius-time tables, 2 and 3 the hit-buffer
  halves, and 4 + 2l and 5 + 2l the positive and negative banks of lane l.
- Lower ``mbist_en`` to return to function; no reset is needed. ``mbist_done`` and ``mbist_fail`` fall within 8
  core cycles, the banks are cleared in 256 cycles, the ports become ready again within 300 core cycles after
  ``mbist_en`` falls, and both ``RTm_INVALID`` bits are set, so software reloads the tables.

The final netlist's scan and memory BIST simulations are in the run record of the test records.

Metal-only changes
------------------

From release 1.2 the block carries spare cells (608 in 32 clusters from release 2.0), so a fault found after the masks are made
can be mended in the block's metal layers alone (specification, section Release 1.2 targets). Such a change
keeps the abstract, and the chip must leave the block's metal to the block:

- Nothing of the chip may rely on the block's metal inside the outline beyond the abstract. A change can move
  the block's own wires on any layer from Metal1 to TopMetal1, and the LEF stays the same.
- TopMetal2 over the block stays the chip's. A change never uses it.
- The pins, the LEF and the supply taps do not change, so the chip's floorplan, its routes to the pins and its
  power grid stay as they are.
- Timing at the ports can change slightly, because the router may move wires near the changed nets. The chip
  must time the block again with the new views.

A metal-only change hands over a new GDS, netlist, SPEF and timing models, with the LEF of the release.

The stage runs on the release's build folder, which must be another folder than ``BUILD``, with the fix as a
patch in ``eco/``::

   make metal-eco ECO_BASE=build/release ECO_PATCH=eco/fix.patch ECO_BUILD=build/eco_fix
   make metal-eco-checks ECO_BASE=build/release ECO_BUILD=build/eco_fix
   signoff run signoff/jujuy_sf_eco.toml -D base=build/release -D eco=build/eco_fix

.. list-table::
   :header-rows: 1

   * - variable
     - meaning
   * - ``ECO_BASE``
     - the released layout (``final.odb``, ``final.def``, ``final.v``, ``final.spef`` and its synthesis stamp),
       which the stage only reads
   * - ``ECO_PATCH``
     - the patch to the RTL, with its model and testbench change
   * - ``ECO_BUILD``
     - the folder of the result, with the patched copy, its synthesis, the edits, the layout and the logs
   * - ``ECO_EDITS``
     - an edit file that takes the place of the mapped one (default ``ECO_BUILD/edits.json``)
   * - ``ECO_REPAIR``
     - a second edit file that mends timing by rewiring, spare buffers and spare delay cells

The change may be handed over only when all of these pass:

- ``make metal-eco`` ends with ``TIMING PASS``: setup at least +0.333 ns and hold at least +0.050 ns in every
  mode at both corners, the SRAM data and mask pins included. The stage has already stopped on any cell that
  moved or changed, on a DRC violation and on an antenna.
- ``make metal-eco-checks`` gives ``ECO CHECKS PASS`` (clock check, scan shift through every chain and memory
  BIST on the new netlist).
- The sign-off gives SIGNOFF PASS with the release's limits and goals, ``frozen`` on ``base_layers``, ``pins``
  and ``outline`` against the released final DEF, and ``equiv`` against the patched RTL's synthesized netlist.
- The patched copy's testbench passes, with a test of the change.
