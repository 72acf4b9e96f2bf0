Jujuy-SF specification
======================

Jujuy-SF is the segment finder of one chamber station in the Level-1 muon trigger. The sector processor carries
four of them. Each receives a seed (a track position and slope from the station's coarse trigger) followed by the
drift-tube hits of that seed, and returns one straight segment per seed with a refined position and slope. The
finder votes every hit into a compact Hough space of 24 slope bins by 256 intercept bins centred on the seed,
takes the highest bin, and corrects its line by a least-squares fit of the signed drift-radius residuals. A
192-bit candidate bus from the sector-logic neighbour to the candidate sorter crosses the block from west to east
on two pipeline stages that the sorter owns.

The block is one flat level, ``jujuy_sf``, in IHP SG13G2, on a 133 MHz core clock and a 50 MHz fabric clock.
What is seen at its ports and registers is given in the interface document (Jujuy-SF interface), which is the
contract that the reference model in ``model/`` and the testbench follow. This document gives the
implementation: units, pipeline, memories, clocks, floorplan, power and the budgets behind them.

Data flow
---------

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
     - memories
   * - seed unit
     - ``jsf_seed_unit``
     - accepts a seed; builds its 24 slope values ``T_k`` and secants ``S_k`` (an iterative integer square
       root); two slots, so that the next seed's table is ready when its hits arrive
     -
   * - hit intake
     - ``jsf_hit_intake``
     - decodes tube and layer to the wire position, reads the radius-time table of the hit's multilayer,
       interpolates the radius, and writes ``(X, Y, R)`` into the seed's hit-buffer half; serves table
       accesses from the register bus in free cycles
     - 2 x ``RM_IHPSG13_1P_256x16_c2_bm_bist``
   * - hit buffer
     - ``jsf_hit_buffer``
     - two single-port halves used by seeds in turn; a half is filled and voted from, then read by the refit
       while the next seed uses the other half
     - 2 x ``RM_IHPSG13_1P_256x48_c2_bm_bist``
   * - control
     - ``jsf_core_control``
     - flow control, the vote sequence, the start of the peak search and refit, the clearing sweep
     -
   * - vote lanes
     - ``jsf_lane`` (x4)
     - each lane owns six slope bins and votes one (hit, bin) pair a cycle: both tangent intercepts, the window
       check and a read-modify-write of a 4-bit count in each sign's bank
     - 2 x 4 x ``RM_IHPSG13_2P_256x32_c2_bm_bist``
   * - peak search
     - ``jsf_vote_array``, ``jsf_peak``
     - reads one intercept address of every bank a cycle, adds the signs inside each lane, keeps the highest
       bin, and clears behind the read
     -
   * - refit
     - ``jsf_refit``
     - re-reads the seed's hits, forms the residuals against the peak line, keeps hits within the window, and
       solves the 2x2 least-squares correction with two iterative dividers
     -
   * - segment output
     - ``jsf_seg_out``
     - holds the segment on the valid/ready port
     -
   * - candidate pipeline
     - ``jsf_cand_stage`` (x2)
     - two 192-bit registers, no logic, no reset, never gated
     -
   * - register bus
     - ``jsf_ahb_slave``, ``jsf_core_regs``
     - AHB-Lite slave, fabric and core registers, and the four-phase handshake between the domains
     -
   * - memory BIST
     - ``jsf_bist_sequencer``, collars in ``jsf_ram_rt``, ``jsf_ram_hit``, ``jsf_ram_acc``
     - a central sequencer and, at each macro, a generator, a comparator and a compactor
     -

Every SRAM is instantiated in one of the three wrappers, every clock gate in ``jsf_clock_gate`` and every
synchronizer in ``jsf_sync`` or ``jsf_reset_sync``.

Vote lanes and their count
--------------------------

A lane handles ``ceil(24 / LANES)`` slope bins. Every hit is voted once per bin of a lane, in all lanes at once,
so voting a 32-hit seed takes ``32 * ceil(24 / LANES)`` cycles. The peak search reads 256 addresses and does not
depend on the lane count.

.. list-table::
   :header-rows: 1

   * - lanes
     - vote cycles (32 hits)
     - accumulator macros
     - latency from the last hit (plan estimate)
   * - 3
     - 256
     - 6
     - about 575, over 560
   * - 4
     - 192
     - 8
     - about 526
   * - 5
     - 160
     - 10
     - about 494
   * - 6
     - 128
     - 12
     - about 462

Only four lanes meet the 560-cycle latency and give the twelve macros of the design, so ``LANES`` is 4. Three
lanes miss the latency, and five or six add macros that the plan does not have.

The first synthesis at full size counted the cells at each lane count (run record ``first_placement``; copies
with ``jsf_pkg::LANES`` changed, the committed value stays 4). Logic cells leave out buffers and tie cells. The
latency column is measured on the RTL with back-to-back 32-hit seeds.

.. list-table::
   :header-rows: 1

   * - lanes
     - macros
     - synthesized cells
     - logic cells
     - flops
     - latency (cycles)
   * - 3
     - 10
     - 27,543
     - 26,602
     - 5,490
     - 589
   * - 4
     - 12
     - 30,314
     - 29,269
     - 6,019
     - 524
   * - 5
     - 14
     - 33,410
     - 32,294
     - 6,606
     - 489
   * - 6
     - 16
     - 35,816
     - 34,713
     - 7,065
     - 454

Four lanes land at about 30,000 synthesized cells, the plan's logic total, although three units came out
larger than their estimates: the refit (about 6,800 cells against
5,000, from the four products that each hit needs at one hit a cycle), the seed unit (about 4,600 against
2,000, from two 24 x 17-bit secant tables) and the memory BIST (about 2,700 against 2,200).

Layout adds about 11,700 cells to the 30,380 of synthesis, against the 4,000 to 8,000 that the plan allowed,
so the placed design holds about 42,000 standard cells rather than the planned 32,000. Repeaters from timing and electrical repair are about half of them. The
rest come from the clock gates copied to the leaves (1,766), since release 1.0 counted the gates as skew
sinks, a tie cell for each tied SRAM pin (1,691), hold repair at the SRAM inputs (about 1,400) and the scan
enable tree (729). Neither padding nor cutting function would be a fix, so the planned figure as placed is
corrected to about 42,000 cells. The breakdown is in the run record of the cells added by layout. Release 1.1
recovers most of the clock-gate, tie-cell and scan-enable overhead with the same RTL (section Release 1.1
targets).

Seed timing
-----------

A seed passes through three phases, and the phases of consecutive seeds overlap:

- Voting starts with the seed's first buffered hit and lasts 6 cycles per hit. The first 32 hits of a seed are
  accepted only when its slope table is ready, the banks will be free within 24 cycles, and the refit has
  released the hit-buffer half that the seed will use. Hits 33 to 63 are only counted, so they wait for none of
  these, and may come after the seed's refit has released its slope table.
- The peak search starts after the last vote has been written. It takes 256 cycles, whatever the votes, and
  clears the banks behind it. Groups of eight addresses that no vote touched are neither read nor written, so
  their lane clocks stop, but the schedule keeps its 256 cycles. A schedule that skipped such groups would
  shorten a sparse seed and raise its power per cycle, which would erase the margin between the power-virus and
  sustained workloads.
- The refit reads the seed's hits again while the next seed votes, and its segment is pushed to the output
  register.

In steady state with back-to-back 32-hit seeds the period of a seed is the vote time, the peak search and the
short gaps between them; the latency from a seed's last accepted hit is the rest of its vote, the peak search,
the refit and the output stage. The pipeline depths of the RTL give:

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - voting, 32 hits of 6 bins
     - 192
   * - from ``peak_start`` until the banks take votes again (drain, 256 searches, clear writes)
     - 257
   * - control overhead a seed
     - 4
   * - **seed period**
     - **453**
   * - votes still queued after the last hit (hits enter at up to one a cycle)
     - 173
   * - last vote to ``peak_start``
     - 1
   * - ``peak_start`` to ``peak_done``
     - 267
   * - refit of 32 hits (``hits + 43``), then the output register
     - 75 + 1
   * - **latency from the last hit, sum of the depths**
     - **517**

The testbench measures 453 cycles a seed and at worst 525 cycles of latency (limits 470 and 560); the 8
cycles over the sum come from where the last hit falls in the fixed grid of vote reads. Other fixed depths:
a hit enters the buffer 4 edges after it is accepted, a seed's secant table is ready 113 cycles after the seed,
and the refit of an uncorrected or empty seed takes ``hits + 21`` cycles or 1.

Accumulator update
------------------

Each bank word holds eight 4-bit counts, one per slope bin of the lane (six used with four lanes), for one
intercept address. Port A reads, port B writes. A vote reads its address on one edge, registers the read data at
the macro pins on the next, and during the following cycle compares its address with the two writes still in
flight, takes the newest of the three copies, increments its nibble with saturation at 15, and drives port B,
which writes on the next edge with the bit mask of that nibble. The update is sliced along the pin edge: each
nibble is incremented under its own pins, and only the nibble select and the copy select cross the macro's
703 um width. A read and a write of one address on one edge are never relied on.

Memories and their timing
-------------------------

The SRAMs set the clock. At the slow corner their clock-to-output is 5.0 ns (256x16) and 5.3 ns (256x48 and
256x32) of the 7.518 ns period, so every read is captured in a register at the macro's pins and the next stage
starts from that register. Data and address setup are negative, so the inputs lose nothing when the macro
clock comes early.

The 40 SRAM clock pins (functional and BIST clocks of 12 macros, two ports on eight of them) lead the mean
clock arrival of the registers that drive them by 0.3 to 0.4 ns at the slow corner. The lead is set in the
clock tree itself, and the read path gains the same time. Registers and SRAM pins together must still fit in
the 0.6 ns skew limit.

The lead does not remove the hold fix at the SRAM inputs. About 2,000 macro inputs are driven. At the slow
corner the data and bit-mask pins need 0.92 to 1.0 ns of hold against a flop clock-to-output of 0.35 to 0.44 ns,
so a 0.4 ns lead still leaves them 0.1 to 0.2 ns short (design review, row 11). At the fast corner a lead built
from tree delay shrinks with the tree (insertion delay 1.596 ns slow and 0.695 ns fast in release 1.0, run
record ``release_1_0``) to about 0.18 ns, which would leave a slack of about 0.04 ns against the hold bar of
0.050 ns (section Release 1.1 targets). Every driven data and mask pin therefore keeps a delay cell, and the
slow corner is the binding one for their hold. A lead large enough to drop the delay cells (about 0.6 ns) would
use up the whole skew limit. The hold cells are counted in the cell budget.

Every signal pin of these macros is on the bottom edge, spread over the full width, and the supply pins VDD!,
VDDARRAY! and VSS! run upright on Metal4. A_DLY and B_DLY are tied to 1, as the datasheet requires. A tie
cell drives the tied pins of one macro within about 60 um, four to eight pins at the banks' 17.68 um column
pitch, rather than one cell a pin.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - held by case analysis
     - what is timed
   * - ``func``
     - ``core_clk`` 7.518 ns on ``clk``, ``fabric_clk`` 20 ns on ``hclk``, asynchronous
     - ``test_mode`` 0, ``scan_en`` 0, ``mbist_en`` 0
     - every functional path; crossings by a bounded maximum delay
   * - ``shift``
     - both clock ports at 40 ns, same names
     - ``test_mode`` 1, ``mbist_en`` 0
     - scan chains, the scan enable tree (``scan_en`` is an input timed on the 40 ns shift clock) and test
       ports
   * - ``mbist``
     - ``core_clk`` 7.518 ns, ``fabric_clk`` 20 ns
     - ``test_mode`` 0, ``scan_en`` 0, ``mbist_en`` 1
     - sequencer, collars and the macros' BIST ports at core speed

The period 7.518 ns is the longest that still gives 133 MHz.

- Every register is a scan flop. There are eight chains: seven in the core domain, balanced within 10%, and one in
  the fabric domain. No chain crosses a domain, so no lock-up latch is needed, and no chain ends on the first
  stage of a synchronizer. Chains are stitched by location after the first global placement.
- Clock gates sit in ``jsf_clock_gate`` (``sg13g2_slgcp_1``, test enable from ``scan_en``): one per lane, one
  for the peak unit, the refit, the seed unit, the BIST logic and the fabric registers. The candidate pipeline is
  never gated.
- Each clock gate sits at the root of its own subtree, ahead of its registers by that subtree's delay. A gate is
  copied only where its group spans regions far apart (for a lane gate, its channel and each of its two banks),
  which gives about 150 copies or fewer (49 in release 1.1, for regions over 600 um apart). A gate behind
  another gate stays behind it.
- A gate's enable and test enable are timed by the clock-gating setup and hold checks at its clock pin, in
  every mode and at both corners. The enable loses the subtree delay (about 0.5 to 1 ns) against the gate's
  earlier clock and must meet the same margins as any other path. An enable that fails is registered, or taken
  from an earlier stage, in the RTL only when a report calls for it.
- ``scan_en`` has one planned buffer tree for the scan flops and the gates' test-enable pins, built at the
  library's fanout limit of 8: about 880 buffers for about 6,150 loads. Electrical repair may finish this tree
  but does not build a second one on it. In ``shift`` the port is not held by case analysis. It is timed as an
  input on the 40 ns shift clock, so the tree's arrival and slew are checked at every load. ``func`` and
  ``mbist`` hold it at 0.
- ``rst_n`` is asserted asynchronously and released through ``jsf_reset_sync``. In ``test_mode`` the
  synchronizer is bypassed, so the reset port controls every core flop.
- The fabric domain takes ``hresetn`` directly. The system releases it in step with ``hclk``, as AHB-Lite requires,
  and the SDC times its recovery and removal, so a transfer in the first cycle after reset is captured.
- The core tree has at most 3.0 ns insertion delay and 0.6 ns skew over its sequential sinks, the flop clock
  pins and the 40 SRAM clock pins, at every corner. A clock gate is not a skew sink. Registers on port paths
  (hits, seeds, segments and both candidate stages) stay within 300 ps of the mean register arrival. The trunk
  is balanced from the die centre.
- The clock check (``make check-clocks``) measures the three limits at each corner and mode, on the routed
  stage's extraction made as sign-off makes it, with sign-off's capacitance scale for the corner. It also
  reports, without failing, each gate's lead over the registers behind it, each macro's clock lead over the
  registers that drive its inputs, and the gating slack of every gate.

Clock tree of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 counted the clock gates as skew sinks, together with the flops and the SRAM clock pins. Its tree
was built to that rule, which release 1.1 replaces with the rules above.

- Each of the 23 core clock gates was copied at the leaves, so that a copy drove at most five registers. A
  single gate in front of a whole branch sat 1.32 ns ahead of its registers, which the old rule counted as skew.
- The trunk buffer stands in the die centre's column, 130 um south of the centre, where the rows are free.
  Leaves hold at most eight sinks (the kit's fanout limit).
- The 40 SRAM clock pins were taken off before the tree was built and hung back on nets that arrive ahead of
  their target, then padded. A gated bank pin got a gate copy of its own, which ran ahead of its pin and
  counted in the skew, so the gated bank pins led the mean register arrival by 0.12 to 0.22 ns and the
  ungated ones by 0.26 to 0.31 ns (slow corner), less than the planned 0.3 to 0.4 ns. The rest of the SRAM hold
  was repaired with hold buffers, about 1,400 of the 2,005 in the layout (run record ``cell_count``).
- Measured on the released layout under the old rule (run record ``release_1_0``): insertion delay 1.60 ns
  slow and 0.70 ns fast, skew 0.51 and 0.23 ns over 7,743 sinks, port registers at most 0.09 ns from the mean
  (sign-off's port skew, func mode).
- The same layout under the release 1.1 sink set (run record ``clock_check_1_1``): skew 0.404 ns slow and
  0.165 ns fast over 5,945 sinks. The SRAM clock pins lead the mean of their driving registers by 0.09 to
  0.29 ns at the slow corner, and the gate copies lead their registers by 0.14 to 0.37 ns.

Clock tree of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

Measured on the release run of release 1.1 (run record ``release_1_1``):

- The 24 gates took 49 copies, for groups of registers more than 600 um apart, and the copies come in the
  clock tree stage, so the placed netlist still matches the RTL gate for gate. The tree holds 1,132 buffers.
- The trunk buffer stays at the die centre. Leaves hold at most eight sinks.
- The SRAM drivers join the ungated tree 0.2 ns ahead of their targets and take or lose 0.07 ns pads on the
  global routes. The ECO stage pads them again on the extracted routes, where a pad holds its SRAM pins back
  by what the driver's last pad adds there (0.09 to 0.12 ns with a buf_1), and resizes the last pad of any
  driver whose SRAMs lie within 0.02 ns of the aim's edges or beyond them, to the size that brings them
  nearest the 0.36 ns target.
- Insertion delay 1.83 ns slow and 0.79 ns fast, skew 0.51 and 0.23 ns over 5,945 sinks, port registers at most
  0.08 ns from the mean, gate leads 0.23 to 1.09 ns (slow), worst gating setup +0.43 ns at the seed unit's
  gate, whose enable comes from ``seed_valid``. The SRAM leads are 0.310 to 0.358 ns at the slow corner and
  0.115 to 0.162 ns at the fast corner.

Clock-domain crossings
~~~~~~~~~~~~~~~~~~~~~~

The domains meet only at the register handshake and at status synchronizers. Each crossing has a
``set_max_delay`` of one core period and a listed scheme.

.. list-table::
   :header-rows: 1

   * - signal
     - from, to
     - scheme
   * - handshake request
     - fabric to core
     - two-stage synchronizer
   * - handshake acknowledge
     - core to fabric
     - two-stage synchronizer
   * - address, direction, write data
     - fabric to core
     - qualified by the synchronized request; held unchanged, without reset, until the core has seen the
       request fall
   * - read data, response
     - core to fabric
     - qualified by the synchronized acknowledge; the core's register has no reset
   * - core-in-reset flag
     - ``rst_n`` to fabric
     - set asynchronously, released by a synchronizer, then two plain ``hclk`` stages before any logic uses it
   * - BIST active, done and fail status
     - core to fabric
     - two-stage synchronizers of static levels, then a value taken once two samples agree; the synchronizer is
       reset by ``rst_n`` and the sample registers clear on ``hclk`` while the core-in-reset flag's synchronizer
       is held, so ``hresetn`` alone leaves them as they are
   * - ``mbist_en``
     - port to core
     - two-stage synchronizer

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

Both resets must last 160 ns. For ``rst_n`` this covers the fabric seeing the core-in-reset flag (up to three
``hclk`` cycles, 60 ns), dropping any request, and the core's synchronizer seeing the request fall (three core
cycles, 23 ns), with margin, so that a core access that the fabric answered with ERROR is never executed after
the core leaves reset. For ``hresetn`` it covers the core seeing the request fall and abandoning an access that
waits for a table cycle, before the fabric can load a new address into the held registers.

Floorplan
---------

The outline is a rectangle 1.3 times as wide as it is tall, sized for 46% utilization (standard cells and macros
over the core area). The design is wire-bound because of the candidate bus, which is why the utilization is
modest. The macros take 0.968 mm2:

.. list-table::
   :header-rows: 1

   * - macro
     - size (um)
     - count
     - area (mm2)
   * - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 702.83 x 136.97
     - 8
     - 0.770
   * - ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - 596.48 x 118.78
     - 2
     - 0.142
   * - ``RM_IHPSG13_1P_256x16_c2_bm_bist``
     - 236.80 x 118.78
     - 2
     - 0.056

With the plan's 0.65 mm2 of standard cells the core would be ``(0.65 + 0.968) / 0.46 = 3.52`` mm2. The
synthesized logic came out at 0.525 mm2, and the outline fixed at RTL freeze follows from it:

- core area ``(0.524857 + 0.968087) / 0.46 = 3.2455`` mm2,
- core height ``sqrt(3.2455 / 1.3)`` on the 3.78 um row grid: 1,580.04 um,
- core width 1.3 times that on the 0.48 um site grid: 2,053.92 um (utilization 46.0%, aspect 1.30),
- die 2,104.80 x 1,632.96 um, with margins of 25.44 and 26.46 um for the supply ring.

Scan, the clock tree and repair then raise the utilization to about 53% in the routed layout.

::

   north: clk rst_n seed_* hit_*  (centre third)
   +-------------------------------------------------------------+
   | [hit buffer 0] [RT0]   hit intake   [RT1] [hit buffer 1]    |  pins face south
   |   seed unit           control            refit             |
   | [lane 0 +  R0]    peak   [lane 2 +  R0]     refit and       |
   |  lane 0 channel   spine   lane 2 channel    segment output  |-> seg_*
   | [lane 0 -  MX]           [lane 2 -  MX]                     |
   | [lane 1 +  R0]           [lane 3 +  R0]                     |
   |  lane 1 channel           lane 3 channel                    |
   | [lane 1 -  MX]           [lane 3 -  MX]                     |
   | cand_in -> stage 1 ...... candidate band ...... stage 2 -> cand_out
   |  AHB slave, registers, handshake, BIST sequencer, test      |
   +-------------------------------------------------------------+
   south: ahb_* hclk hresetn test_mode scan_* mbist_*

- Each lane's two banks face each other across the lane's channel, so the read registers, the update slices and
  the multipliers of that lane sit between their own pins. The banks of neighbouring lanes meet back to back,
  where there are no pins.
- The central spine carries the hit broadcast from the intake and the lane maxima to the peak unit.
- The candidate bus has a band of its own with no macro above it, so it routes beside standard cells and not over
  the macros. Its pins are on Metal3 and Metal5 at one height on both edges. Stage 1 sits within 200 um of the west
  edge and stage 2 within 200 um of the east edge.
- Macros get a halo of at least 40 um where pins face logic. The macros block Metal1 to Metal4, so signals over
  them use Metal5 and TopMetal1.
- Signals route on Metal1 to TopMetal1. TopMetal2 belongs to the chip.

Power
-----

The supply taps of the frozen outline, as TopMetal1 pin centres in um from the die origin:

.. list-table::
   :header-rows: 1

   * - rail
     - north edge (y)
     - west edge (x)
   * - VDD
     - x = 340.44, 1,060.44 and 1,780.44 at y = 1,611.00
     - y = 1,224.72 and 408.24 at x = 18.44
   * - VSS
     - x = 370.44, 1,090.44 and 1,810.44 at y = 1,618.00
     - y = 1,254.72 and 438.24 at x = 11.44

The grid has Metal1 followpins, Metal5 straps across the macros (joining their Metal4 supply pins), TopMetal1
straps over the whole core, and a ring on Metal5 and TopMetal1. Supply enters from the chip's TopMetal2 at five taps
per rail: three on the north edge near 1/6, 1/2 and 5/6 of the width, and two on the west edge near 3/4 and 1/4 of
the height, the VSS taps one strap pitch from the VDD taps. The block's supply pins are TopMetal1 shapes at those
taps, and the IR analysis feeds the grid only there.

The TopMetal1 straps are 6 um wide at a 60 um pitch. With 3 um straps the drop at 1.25 times the virus power
was 25.6 mV on VDD and 27.4 mV on VSS, set by the strap resistance between the north taps and the south half
of the core; at 6 um it is 17.8 and 18.6 mV (run record ``power_ir``). The via stacks from the straps down to
the Metal1 rails keep seven columns of cuts, because full-width stacks blocked the vertical tracks of Metal2
and Metal4 and global routing overflowed.

The IR limit is 24 mV (2% of 1.2 V) per rail at 1.25 times the power-virus power. Static drop is linear in
current, so the limit at the power-virus power itself is 24 / 1.25 = 19.2 mV, or 1.6%. The block is one flat
level, so no share of the limit goes to another level.

The power-virus run feeds back-to-back 32-hit seeds whose votes spread over every bank and every group of
addresses, with random data on the candidate bus, in under 50,000 cycles. Its power must be at least 1.3 times
that of the sustained run.

The sustained run is the realistic steady state. Seeds come back to back with 32 hits each, as in a busy
chamber: the chamber's hits of the seed's time window. They are the track in each layer that fires (95%
efficiency), two delta-ray hits within one tube of the track, and uncorrelated background from anywhere in the
chamber for the rest. The candidate bus carries ordinary traffic. Background clustered around the track would
have no physical cause. In the model the sustained seeds make 2,808 bank accesses a seed against 7,161 for the
virus (group flags per lane, as built). With background within three tubes of the track instead, the ratio of
bank accesses falls to about 1.1, which shows how much the margin rests on this choice. The banks draw most of the power, so their activity follows the data: no access for a
vote outside the window, no peak-search access to an untouched group, and lane clocks gated while idle. The south
east corner has no tap, so the hottest logic (the lane channels) stays north and west of it.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - core clock period, uncertainty (setup, hold)
     - 7.518 ns, 225 ps, 50 ps
   * - fabric clock period, uncertainty (setup, hold)
     - 20 ns, 600 ps, 50 ps
   * - shift clocks
     - 40 ns, 225 ps, 50 ps
   * - hit and seed input and output delay
     - 3.0 ns
   * - segment input and output delay
     - 3.4 ns
   * - candidate bus input and output delay
     - 3.8 ns
   * - AHB-Lite input and output delay
     - 11 ns on ``fabric_clk``
   * - on-chip variation
     - 5% early and late, on cells and nets
   * - core clock skew, insertion delay (flop and SRAM clock pins)
     - 0.6 ns, 3.0 ns
   * - SRAM clock lead over the mean of the driving registers, slow corner
     - 0.3 to 0.4 ns
   * - corners
     - slow 1.08 V 125 C with maximum RC for setup and hold; fast 1.32 V -40 C with minimum RC for hold

The candidate stages have 7.518 - 3.8 - 0.225 = 3.5 ns for the input wire from the west pin to stage 1, and the
same from stage 2 to the east pin, so each stage sits near its own edge and the 2 mm between the stages is a
register-to-register path of its own.

Verification
------------

The reference model (``model/jujuy_sf.py``) follows the interface document bit for bit and generates the
vectors of the ``sustained``, ``virus`` and ``edges`` cases. The top-level testbench was written from the
interface document alone, with its own SystemVerilog model of the segment arithmetic, and checks every
segment, the handshake rules of every port, the two-cycle candidate bus, the AHB-Lite responses and that no
control output is unknown after reset, in every run:

.. list-table::
   :header-rows: 1

   * - run
     - what it drives
   * - ``sustained``
     - realistic back-to-back seeds; prints ``seed_cycles`` and ``latency_cycles``
   * - ``virus``
     - the power virus, random candidate bus, under 50,000 cycles in all
   * - ``hit_counts``
     - seeds of 0, 1, 20, 32, 40 and 63 hits at full hit rate and alone
   * - ``stalls``
     - long and random segment stalls, random valid gaps
   * - ``edges``
     - saturation, window edges, ties, singular fits, noise, three ``CONFIG`` settings
   * - ``registers``
     - the register map, ERROR cases, table access during a hit burst
   * - ``core_reset``, ``fabric_reset``, ``reset_phases``, ``reset_random``
     - each reset alone and both, at 160 ns, in every phase of a register transfer, from a random start
   * - ``mbist``
     - func, mbist, func without reset
   * - ``random``
     - random tables, seeds and ``CONFIG`` with gaps and stalls

Unit testbenches under ``tb/unit/`` check the vote array, the refit, the seed unit, the hit intake, the
register bus and the memory BIST against references of their own. The project's own netlist checks are a
four-state reset simulation, a shift and capture of every scan chain and a memory BIST run over all twelve
macros, each also run once on a broken input: a flop taken out of a chain and a stuck bit in one macro's model
(``make dft-checks``), the clock check (``make check-clocks``), the floorplan and scan check
(``scripts/check_floorplan.py``) and the power-ratio and IR checks.

RTL freeze
----------

The RTL is frozen at commit ``ef3e9f3``, with the outline and supply taps above. The first full layout and
sign-off run found nothing that called for an RTL change: setup and hold close in every mode at both corners,
and the misses of that run lay in the flow (a port buffer that left an inner net with the port's name) and in
the configuration. After freeze, an RTL change needs a reason from a report, a review or a failing test, and
the same review as the plan.

Release 1.1 targets
-------------------

Release 1.1 lays out the frozen RTL again under the clock, tie-cell, scan-enable and repair rules of this
document, to recover the cells and clock power that the rules of release 1.0 cost. The RTL, the testbench, the
limits, the outline, the pins, the supply taps and the macro placement stay as released, so the new abstract
replaces the old one at the chip without change.

.. list-table::
   :header-rows: 1

   * - target
     - release 1.1
     - release 1.0
   * - placed standard cells
     - at most 38,500
     - 42,036 (run record ``release_1_0``)
   * - clock network power, sustained run, typical corner
     - at most 12.3 mW
     - 17.29 mW (power-ratio script, release run)
   * - total power, sustained run, typical corner
     - below release 1.0's
     - 56.13 mW (power-ratio check, run record ``release_1_0``)
   * - setup WNS, slow corner, every mode
     - at least +0.376 ns (5% of the period)
     - +0.822 ns (sign-off ``slack``, run record ``release_1_0``)
   * - hold WNS, fast corner, every mode, clock-gating checks included
     - at least +0.050 ns
     - +0.069 ns (sign-off ``slack``, run record ``release_1_0``)
   * - every other bar of release 1.0
     - unchanged
     - met (README)

The power figures of release 1.0 come from the power-ratio script on its final netlist in the release run. The
plan quotes 16.40 mW for the clock network, from an earlier layout (run record ``power_ir``). The 12.3 mW
target is 25% below that figure and 29% below the 17.29 mW of the release run.

The cell target follows from the release 1.0 breakdown (run record ``cell_count``). Against 42,036 cells, the
gate copies fall from 1,766 to about 150 with about 400 more leaf clock buffers, the tie cells from 1,691 to
about 130, the hold buffers from 2,005 to about 1,800 and the scan enable tree with its repair buffers from
about 1,580 to about 880. That leaves about 38,350 cells with the setup repeaters unchanged, and the target is
set at 38,500.

Setup repair margin
~~~~~~~~~~~~~~~~~~~

Setup is repaired twice: on the global routes, where power recovery also downsizes cells, and in the ECO stage
on the extracted routes, which sizes cells only. Each works to a margin over the sign-off bar of +0.376 ns, and
each margin comes from the release 1.0 layout timed three ways at the slow corner: the flow's global-route
estimate and its own extraction, both with the kit's library (revision 0.1.4), and sign-off's extraction with
the platform's library (revision 0.1.3).

.. list-table::
   :header-rows: 1

   * - timing view
     - worst setup slack
     - sign-off less this view, worst slack
     - sign-off less this view, 14 endpoints within 1 ns of zero
   * - flow, global-route estimate
     - +0.653 ns
     - +0.169 ns
     - -0.089 to +0.235 ns, median +0.108 ns
   * - flow, extraction after routing
     - +0.685 ns
     - +0.137 ns
     - -0.082 to +0.136 ns, median +0.104 ns
   * - sign-off extraction
     - +0.822 ns
     -
     -

The endpoint figures compare each endpoint's slack in the two views, over the endpoints whose sign-off slack
is under 1 ns (``scripts/endpoint_slacks.tcl`` on the release 1.0 databases and the SPEF of its release check,
then ``scripts/compare_slacks.py``; run record ``clock_recovery_1_1``).

- The ECO stage's margin is the bar plus the largest shortfall of sign-off against the flow's extraction:
  0.376 + 0.082 = 0.458, so 0.46 ns. An endpoint that the ECO stage leaves at its margin then meets the bar at
  sign-off in every case that release 1.0 showed.
- The global-route margin is the bar less the median gain of sign-off over the estimate, 0.376 - 0.108 =
  0.268, so 0.30 ns. It is lower than the ECO stage's because the estimate misses the detours that detailed
  routing adds to some long nets (a tenth of the nets over 50 fF gain half their capacitance or more), which
  no margin at global route predicts. The ECO stage repairs those on the extracted routes.
- Power recovery downsizes cells on the global routes only where the slack stays above 0.30 ns.

Release 1.2 targets
-------------------

Release 1.2 lays out the frozen RTL again with spare cells, so that a fault found after the masks are made can
be mended in the metal layers alone, and adds the metal-only ECO stage that makes such a change. The
testbench, the limits, the outline, the pins, the supply taps and the macro placement stay as released. The
1.2 abstract replaces the 1.1 abstract without change: ``scripts/compare_lef.py`` finds the same SIZE (2104.8
by 1632.96 um), 691 pins with 699 shapes and no difference.

.. list-table::
   :header-rows: 1

   * - target
     - goal of release 1.2
     - release 1.2
     - release 1.1
   * - placed standard cells
     - at most 38,500, and the 532 spare cells counted apart (sign-off goal 39,032 for both)
     - 38,555 (38,023 and 532 spares)
     - 38,134
   * - clock network power, sustained run, typical corner
     - at most 9.2 mW
     - 8.28 mW
     - 8.48 mW
   * - total power, sustained run, typical corner
     - at most 48.5 mW
     - 47.37 mW
     - 47.27 mW
   * - setup WNS, slow corner, every mode
     - at least +0.376 ns
     - +0.480 ns
     - +0.472 ns
   * - hold WNS, fast corner, every mode, clock-gating checks included
     - at least +0.050 ns
     - +0.059 ns
     - +0.058 ns
   * - core clock skew, slow and fast corner
     - at most 0.6 ns
     - 0.517 and 0.219 ns
     - 0.506 and 0.225 ns
   * - core insertion delay, slow and fast corner
     - at most 3.0 ns
     - 1.813 and 0.779 ns
     - 1.829 and 0.793 ns
   * - SRAM clock lead over the mean of the driving registers, slow corner
     - 0.3 to 0.4 ns
     - 0.311 to 0.376 ns
     - 0.310 to 0.358 ns
   * - power virus over sustained power
     - at least 1.3
     - 2.163 (102.46 mW)
     - 2.172 (102.67 mW)
   * - static IR drop at 1.25 times the virus power, VDD and VSS
     - under 24 mV each
     - 16.15 and 17.07 mV
     - 16.30 and 17.22 mV
   * - current density, worst share of the limit
     - at most 1
     - 0.722
     - 0.728
   * - cell area, and cells and macros over the core area
     -
     - 699,137 um2, 51.4%
     - 693,041 um2, 51.2%
   * - every other bar and goal of release 1.1
     - unchanged
     - met
     - met

The release 1.2 figures come from its release run (run record ``release_1_2``), a clean clone built at eight
threads, where ``make signoff SIGNOFF_FLAGS=--release`` gave SIGNOFF PASS (30 checks) and MAKE SIGNOFF PASS.
The release 1.1 figures come from run record ``release_1_1``.

Layouts of release 1.1 spread from 8.48 to 9.02 mW of sustained clock power, and the 56 spare flops add about
0.1 mW of clock pins, so the clock target is set at 9.2 mW rather than at the 1.1 figure. The total target of
48.5 mW carries the same allowance over the 47.27 mW of release 1.1. The cell goal is the 38,500 of release
1.1 plus the 532 spare cells.

Spare cells
~~~~~~~~~~~

The layout holds 28 clusters of 19 spare cells, 532 in all. A cluster takes 298 um2 (79 um of row), so the
three clusters of a lane fill under 1% of the channel between its banks.

.. list-table::
   :header-rows: 1

   * - cell
     - per cluster
     - in the layout
     - use
   * - ``sg13g2_inv_2``
     - 2
     - 56
     - inversion, polarity of a rewired signal
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - 56 each
     - two-input conditions
   * - ``sg13g2_nand3_1``, ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - 28 each
     - wider conditions
   * - ``sg13g2_mux2_1``
     - 1
     - 28
     - select, and the hold loop of a register that the RTL clock-gates
   * - ``sg13g2_xor2_1``
     - 1
     - 28
     - compare and parity
   * - ``sg13g2_buf_4``
     - 1
     - 28
     - a long new net
   * - ``sg13g2_dlygate4sd3_1``
     - 1
     - 28
     - hold on a new short path
   * - ``sg13g2_sdfrbp_1``
     - 2
     - 56
     - new register stage
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 1 each
     - 28 each
     - the cluster's own constants
   * - ``sg13g2_antennanp``
     - 2
     - 56
     - antenna repair of a rewired net
   * - all
     - 19
     - 532
     -

The clusters stand by the logic that a late fix would touch. The stage ``spares`` (``flow/spares.tcl``) runs
after global placement and before scan stitching and the clock tree. It finds each cluster's point by a query
from the macros or the registers that the cluster serves, places the cluster there and leaves legalisation to
detailed placement.

.. list-table::
   :header-rows: 1

   * - clusters
     - point
     - clock
   * - ``lane0_channel`` to ``lane3_channel``
     - centre of the channel between the lane's two banks
     - ``clk``
   * - ``lane0_pos`` to ``lane3_neg``
     - beside each bank's pin row, 12 um outside its 40 um halo
     - ``clk``
   * - ``refit_0`` to ``refit_3``
     - median of the refit's input stages, of its sums, of its solve units and of its control registers
     - ``clk``
   * - ``intake_rt0``, ``intake_rt1``
     - beside the pin row of each radius-time table
     - ``clk``
   * - ``buffer``
     - median of the hit buffer's ping-pong control registers
     - ``clk``
   * - ``seed_0``, ``seed_1``
     - median of the seed tables and of the root units
     - ``clk``
   * - ``peak``, ``seg_out``
     - median of the peak search and of the segment output registers
     - ``clk``
   * - ``ahb``
     - median of the AHB slave's registers
     - ``hclk``
   * - ``regs``, ``bist``
     - median of the core registers and of the BIST sequencer
     - ``clk``
   * - ``cand_stage1``, ``cand_stage2``
     - median of the stage's registers, inside its exclusive fence, from where legalisation moves the cells
       out beside the fence
     - ``clk``

Instances are named ``spare_<cluster>_<kind>_<n>`` and the cluster's tie nets ``spare_<cluster>_low`` and
``spare_<cluster>_high``. The picture ``runs/release_1_2.png`` (``make release-picture``) marks every cluster.

- Every input of a spare gate is tied low by the cluster's tielo (data and select pins alike), and every output
  is open. The gates, the ties, the diodes and the tie nets are kept from every repair, resizing and tie
  regrouping. A tie net has up to 28 loads, and it is constant, so the library's fanout limit of 8 does not
  apply to it.
- A spare flop is a full member of the test structure, so that one taken into use is already a scan flop and a
  clock sink. Its D is tied low and its reset high, its clock is the ungated clock of the cluster's domain, and
  it is stitched into the nearest chain of that domain with its scan enable from the tree. The flops are not
  marked dont_touch, because the tree builder stops on a kept sink. The floorplan and scan check, the
  chain trace, the clock check and the cell breakdown count them.
- The two diodes are unconnected. A metal-only change cannot add a diode, so it uses these.

The cluster places decide the clock power, since the tree and every repair are built after them. A layout with
the bank clusters 25 um outside the halos and the candidate clusters held beside their fences (commit
``579aaed``) passed sign-off, but its tree builder chose larger leaf buffers (374 ``buf_8`` against 221 in
release 1.1) and the sustained run drew 9.47 mW of clock power and 48.57 mW in all, over both targets. With 12
um and the candidate clusters legalized out of their fences the tree is built from inverter pairs (``inv_4``,
``inv_8`` and ``inv_16``) and draws 8.28 mW. The 12 um gap still leaves the first rows beside a pin row to the
SRAM input hold cells. The candidate clusters are spread by legalisation over about 110 by 90 um (stage 1) and
110 by 160 um (stage 2).

The spares do not reach every register. A lane's three clusters lie within 113 um of each other and 382 um
from the nearest cluster of another lane, and they sit beside the lane's update stage and lane maximum. Many of
a lane's registers ahead of the banks (hit inputs, products, requests and their valid bits) are placed in the
central spine, some 300 to 450 um from the nearest cluster. That is beyond the ECO stage's reach of 200 um, so
the stage refuses a change there.

Metal-only ECO stage
~~~~~~~~~~~~~~~~~~~~

The stage takes a released layout and a patch to the RTL, and gives a routed database, GDS and netlist whose
base layers equal the release's. It is run as::

   make metal-eco ECO_BASE=build/<released> ECO_PATCH=<patch> ECO_BUILD=build/<result>

- ``ECO_BASE`` is the released build folder (``final.odb``, ``final.def``, ``final.v``, ``final.spef`` and the
  synthesis stamp). The stage only reads it and works on copies.
- ``ECO_PATCH`` changes the RTL, together with the model and testbench that go with it. A fix for the chip is
  kept in ``eco/``, and the qualification patch is ``tests/cases/eco_trial.patch``.
- The patch is applied to an export of the committed project, which is synthesized with the release's
  settings. Every synthesis input that the patch leaves alone must hash as in the release's synthesis stamp,
  or the stage stops.

Only the difference between the released and the patched netlist is mapped. Both netlists are cut at the
inputs, registers, macros, latches and clock gates, with ``scan_en`` and ``test_mode`` held at 0, and simulated
with 4,096 weighted random patterns. The compare points and the place where a change is connected are:

.. list-table::
   :header-rows: 1

   * - compare point
     - a change is connected at
   * - register D, functional mode (with unchanged clock gates the enables are compared apart)
     - the input of the D pin's hold cell where one feeds only points that change the same way, else the D pin
   * - register reset
     - the ``RESET_B`` pin
   * - output port (``scan_out`` excepted)
     - the input of a buffer, inverter or hold cell in front of the port
   * - macro input pin, clock pins excepted
     - the input of the pin's hold cell for SRAM data and mask pins, else of a buffer, inverter or hold cell
       in front of the pin
   * - clock-gate enable
     - the ``GATE`` pin of the gate and of each of its copies

From each changed point the patched cone is walked back until it meets a released net with equal or
complemented patterns, a constant or a new register. That cone is mapped by Yosys and ABC onto the eight gate
types of the clusters (inv_2, nand2, nor2, nand3, a21oi, o21ai, mux2 and xor2). Every compare point and every
reused net pair is then proved by a combinational miter in yosys-abc. A counterexample is added to the patterns
with 63 near neighbours and the mapping is made again, for up to 20 rounds. Each new cell takes the nearest
free spare of its type within 200 um, and ``scripts/eco_check.py`` proves the edit file, applied to the released
netlist, equal to the patched netlist before the router starts.

A cell's place is the mean of the pins that it connects, except where it taps a released net with less than 1
ns of setup slack at the slow corner on the released layout (``flow/metal_eco_slacks.tcl``): such a cell goes
beside that net's driver, since the wire to its input loads the net's own paths, and its long wires then run on
new nets. The assignment log lists these taps with their slack and the distance of the spare from the driver.

- A new register is a spare ``sdfrbp_1`` of its clock domain. Only D and ``RESET_B`` are rewired. Q keeps the
  net that continues its scan chain, and the clock and scan pins stay as the release made them.
- A register that the RTL clock-gates is built from a spare flop on the free-running clock, with a spare mux2
  that feeds its output back while the enable is low. Equivalence proves this form as the same enable.
- A changed SRAM data or mask signal is joined at the input of that pin's hold cell, whose delay keeps the pin's
  hold time. A patch that would need the macro pin itself is refused. Macro pins and ports are never rewired.
- The stage refuses what a metal-only change cannot make: a new or removed clock gate, a register moved to
  another clock or gate, a set input, a falling-edge register, or more cells of one type than free spares in
  reach.

The layout side works on a copy of the released database. It connects the spares, rewires the pins, and
destroys the wires of the changed nets alone. The router then routes those nets with every clock net held as
it is, because a moved clock wire would shift the skew and the SRAM clock leads, which no metal-only change can
pad again. The changed nets carry a rule with the clock rule's spacing while they are routed. Where the router
cannot keep that spacing from a held clock wire (DRT-9933), or moves another net, which carries no such rule,
too close to one, the clock spacing check of the result, run inside the stage on every net whose wires differ
from the release's, finds the place. The net there is routed again under the rule, with every other wire held
and that clock wire's rule area blocked on the layer, for at most three rounds. Antennas are cured by metal bridges, and a net that still breaks the rule takes a free diode of the
nearest cluster. The stage fails on any DRC violation, on an antenna left over and on any cell added, removed,
moved or resized. Timing is mended only by rewiring, spare buffers and spare delay cells (``ECO_REPAIR`` names
such an edit file), never by a resize or a move.

A result is judged on four things, and each must pass:

- ``make metal-eco`` itself, which times every mode at both corners on the extracted wires before and after the
  change. It fails under the release's setup bar (+0.376 ns in release 1.2, +0.333 ns in release 2.0) or
  +0.050 ns of hold, the data and mask pins of every SRAM included, and lists the banks that the change
  reaches.
- ``signoff run signoff/jujuy_sf_eco.toml -D base=<released> -D eco=<result>``, with the limits of the release.
  Its ``[frozen]`` table starts from the released final DEF and keeps ``base_layers``, ``pins`` and
  ``outline``, so a cell that is added, removed, moved or resized fails it. ``equiv`` compares the routed
  netlist with the patched RTL's synthesized netlist. Its goals are those of the release: at most 39,032 placed
  cells and setup WNS at least +0.376 ns in release 1.2, at most 41,000 cells and at least +0.333 ns in release
  2.0, and hold WNS at least +0.050 ns in every mode.
- ``make metal-eco-checks``: the clock check, and scan shift through every chain and memory BIST of all 12
  macros on the result's netlist.
- The patched copy's testbench, with a test of the change that fails on the released RTL.

The assignment refuses a patch that needs more spares of one type than are free within reach, and names the
cells that compete for them, their place and the clusters in their reach.

Release 2.0 targets
-------------------

Release 2.0 is a 150 MHz grade of the same block. The core clock runs at 6.667 ns in ``func`` and ``mbist``,
and the function and the cycle behaviour at every port are those of release 1.2. The outline, the pins and
their shapes, the supply taps and the TopMetal2 keep-out stay, so the 2.0 abstract replaces the 1.2 abstract
unchanged. A part closed at 150 MHz also serves a 133 MHz sector processor.

.. list-table::
   :header-rows: 1

   * - target
     - goal of release 2.0
     - release 2.0
     - release 1.2
   * - core clock period, ``func`` and ``mbist``
     - at most 6.667 ns
     - 6.667 ns
     - 7.518 ns
   * - setup WNS, slow corner, every mode
     - at least +0.333 ns
     - +0.379 ns
     - +0.480 ns (bar +0.376 ns)
   * - hold WNS, fast corner, every mode, clock-gating checks included
     - at least +0.050 ns
     - +0.054 ns
     - +0.059 ns
   * - placed standard cells, spares counted apart
     - at most 41,000 with 608 spares
     - 40,809 (40,201 and 608 spares)
     - 38,555 (38,023 and 532 spares)
   * - clock network and total power, sustained run, typical corner
     - at most 10.4 and 55.0 mW
     - 10.14 and 54.40 mW
     - 8.28 and 47.37 mW
   * - power virus over sustained power
     - at least 1.3
     - 2.147 (116.80 mW)
     - 2.163 (102.46 mW)
   * - static IR drop at 1.25 times the virus power, VDD and VSS
     - under 24 mV each
     - 18.81 and 19.69 mV
     - 16.15 and 17.07 mV
   * - current density, worst share of the limit
     - at most 1
     - 0.782
     - 0.722
   * - skew, insertion delay, slow corner
     - at most 0.6 and 3.0 ns
     - 0.574 and 1.964 ns
     - 0.517 and 1.813 ns
   * - SRAM clock lead over the driving registers, slow corner
     - 0.3 to 0.4 ns
     - 0.322 to 0.362 ns
     - 0.311 to 0.376 ns

The release 2.0 figures come from its release run (run record ``release_2_0``), the release 1.2 figures from run
record ``release_1_2``.

Clocks and budgets at 6.667 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - release 2.0
     - release 1.2
   * - core clock in ``func`` and ``mbist``
     - 6.667 ns (150 MHz)
     - 7.518 ns (133 MHz)
   * - fabric clock, shift clocks
     - 20 ns, 40 ns
     - unchanged
   * - uncertainty (setup core, setup fabric, hold), on-chip variation
     - 225 ps, 600 ps, 50 ps, 5% early and late
     - unchanged
   * - port budgets
     - hits and seeds 3.0 ns, segments 3.4 ns, candidate bus 3.8 ns, AHB-Lite 11 ns on ``fabric_clk``
     - unchanged in ns
   * - crossings, reset spread (``set_max_delay``)
     - one core period, 6.667 ns
     - 7.518 ns
   * - setup margin over zero (5% of the period), hold margin
     - +0.333 ns, +0.050 ns
     - +0.376 ns, +0.050 ns
   * - skew, insertion delay, SRAM clock lead at the slow corner
     - 0.6 ns, 3.0 ns, 0.3 to 0.4 ns
     - unchanged

The port budgets belong to the neighbours and stay in nanoseconds, so every port path loses the whole 0.851 ns.
The candidate stages now have 6.667 - 3.8 - 0.225 = 2.64 ns for the wire from the west pin to stage 1 and the
same from stage 2 to the east pin. The bench runs every test, the sustained run and the virus run with
``+period_ns=6.667``.

Path groups at 6.667 ns
~~~~~~~~~~~~~~~~~~~~~~~

A path that had under +1.184 ns at 7.518 ns falls under the +0.333 ns margin at 6.667 ns. The groups below
come from the release 1.2 layout timed at 6.667 ns with the flow's own extraction (``scripts/path_groups.tcl``,
mode ``func``; ``mbist`` gives the same groups): 286 endpoints in 62 start-and-end groups under +0.333 ns,
none in ``shift``. Sign-off's extraction counted 182 endpoints in about 45 groups on the same layout. The
column "first 6.667 ns layout" is the release 1.2 RTL laid out again with the constraints at 6.667 ns, so that
synthesis and every repair work to the new period (the flow's extraction after routing, run record
``speed_grade_2_0``). Each row names the existing stage boundary that takes the group's logic, and the
restructuring at the same bits per cycle that would follow if placement and repair do not close it.

.. list-table::
   :header-rows: 1
   :widths: 26 10 10 54

   * - group (start to end)
     - 1.2 layout at 6.667 ns
     - first 6.667 ns layout
     - boundary or restructuring that takes the logic
   * - seed unit square root: ``remainder`` and ``partial_root`` to ``remainder``, ``remainder`` to the seed
       table, ``walk_slope`` to ``job_radicand``
     - -0.380 ns
     - +0.474 ns
     - The root keeps one bit a cycle, so the table stays within 128 cycles. The remainder register is the
       boundary; a carry-save remainder, resolved one cycle later in the next job's first step, takes the
       subtraction's carry chain out of the loop.
   * - refit slope divider: determinant ``low`` to the divider's ``remainder`` and ``quotient``
     - -0.364 ns
     - +0.426 ns
     - The determinant register is the boundary. A carry-save remainder in the divider keeps one quotient bit
       a cycle.
   * - hit-buffer read: half 0's ``A_DOUT`` to ``half_capture``
     - -0.363 ns
     - +0.499 ns
     - Captured at the half's pins, budgeted with the next row as one two-cycle path (below).
   * - refit products: ``half_capture`` and ``refit_half`` to ``a_slope_y``, ``a_radius_secant``, ``a_offset``
     - -0.354 ns
     - +0.389 ns
     - The product stage ``a`` is the boundary. Booth digits of the per-seed constants can be formed in the
       seed unit, a cycle ahead, without changing the stage count.
   * - ``seed_valid`` to the seed unit's clock-gate enable and its copies
     - -0.314 ns
     - +0.433 ns
     - The gate's enable is taken from registers of the block (the registered offer), not from the port
       through logic.
   * - refit pipeline: ``c_y`` to ``d_y_residual``, ``b_distance`` to ``c_residual``, ``d_y_residual`` to the sums
     - -0.307 ns
     - +0.480 ns
     - Logic moves across the existing ``b``, ``c`` and ``d`` boundaries; no stage is added.
   * - refit control: ``state`` and ``first_step`` to the numerator and determinant units
     - -0.255 ns
     - +0.445 ns
     - The decoded unit controls are registered from the next-state value, one cycle ahead of their use.
   * - lanes: ``term_radius`` and ``term_base`` to the bank requests
     - -0.271 ns
     - +0.427 ns
     - The term register is the boundary; the in-flight address compare can be formed from the term inputs.
   * - lanes: ``in_r``, ``in_secant`` and ``product_slope`` to the products and terms
     - -0.092 ns
     - +0.473 ns
     - The vote input register is the boundary; the product splits into its existing low, middle and high
       parts.
   * - peak search: ``capture_key`` to ``candidate_key``
     - -0.117 ns
     - +0.468 ns
     - The capture register is the boundary; the comparison tree is balanced across it.
   * - BIST collars: ``A_DOUT`` to the collar ``state`` (negative banks, half 0, positive banks)
     - -0.059 ns
     - +0.403 ns
     - ``A_DOUT`` is registered plainly at the pins and compared one cycle later (below).
   * - ``u_bist.command`` and ``op_address`` to the lane clock-gate enables
     - +0.066 ns
     - +0.435 ns
     - Already registers of the block; placement beside the lane gates.
   * - ``hit_valid`` to the control counters and the intake's table-write registers
     - +0.045 ns
     - +0.468 ns
     - Port paths with the 3.0 ns input delay; the registers are placed near the north pins.
   * - control counters to the register file's counters, the reset to the register-file gate, the intake's
       ``convert_layer`` to ``write_data``
     - +0.096 ns
     - +0.720 ns
     - Existing boundaries; placement.

On the first 6.667 ns layout no group is under +0.389 ns, so the report calls for no restructuring of the
arithmetic. The RTL changes of release 2.0 are the two that the budgets below require whatever the slack:
the BIST collars' registered compare and the seed unit's gate enable from registers.

Hit-buffer read and the refit's first products
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A refit read takes two fixed cycles from a half's clock pin to the product registers ``a_offset``,
``a_slope_y`` and ``a_radius_secant``: the macro's read into ``half_capture`` at its pins, then the
products. The two are budgeted together, and their summed slack should be at least +0.666 ns, twice the
setup margin. ``scripts/hit_read_budget.tcl`` gives each half's read, its products, their sum and the
capture registers' distance from the data pins.

The halves fill the two north corners and the refit sits in the east column, so half 0's products carry about
1,500 um of wire. Placing the product registers between the halves was tried: an inclusive region for the
``a_`` registers between the radius-time tables pulled the capture registers 800 um from half 0's pins and
left both cycles short (read -0.113 ns, products -0.146 ns, run record ``speed_grade_2_0``). The north edge
between the tables carries the seed and hit pins, so the halves cannot move next to each other either. The
macros therefore stay where release 1.2 put them, and repair at the margins below closes both cycles. On the
release layout the capture registers of half 0 lie up to 450 um from their data pins (half 1: 253 um), since the
placer pulls them toward the refit; on the first candidate, whose placement kept its own buffers, they lay
within 160 um.

Memory BIST at 6.667 ns
~~~~~~~~~~~~~~~~~~~~~~~

Each collar registers its macro's ``A_DOUT`` plainly at the pins, in a register with nothing in front of it,
and the compactor takes the read from that register one cycle later. The sequencer delays its capture,
compare and check strobes and the expected word by one cycle, and the gaps before the checkerboard march and
the pseudorandom pass grow from two cycles to three. Because the state register now takes a capture in the
cycle before each march write, the march write word comes straight from the command, and the pseudorandom
writes still take the LFSR. This adds 388 flops (384 read registers and 4 in the sequencer) and one write-data
multiplexer per bit, 848 cells at synthesis. A full run takes 5,650 core cycles in the top-level bench (5,647
in release 1.2), within 6,000. The signatures are unchanged.

Clock-gate enables
~~~~~~~~~~~~~~~~~~

Every clock-gate enable of the core clock comes from registers of the block. The seed unit's gate opens on the
registered offer and on the registers that can raise it, so ``seed_valid`` no longer reaches it: the gate is
open in every cycle in which a register behind it loads, and in 1.3% more cycles of the sustained run than
before. The fabric clock's register gate in the AHB slave still takes ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` through logic, with +7.5 ns of slack at 20 ns; taking it from registers would open the gate in
every idle cycle or delay the address phase, so it stays.

The hit handshake is the other port path that 6.667 ns calls for. ``hit_valid`` arrives 3.0 ns after the clock
and used to run through the accept, the counter increment, the completion compare and the clear of the control
registers. The control unit now forms the next count, the completion and the next ``hit_ready`` for a taken and
for a held hit from registers alone, and ``hit_valid`` selects between them last. The cycle behaviour is
unchanged.

Outline
~~~~~~~

The core stays 2053.92 by 1580.04 um (die 2104.8 by 1632.96 um), the core of release 1.0's frozen RTL at 46%
and 1.3:1. The floorplan no longer sizes the core from the netlist. Synthesis at 6.667 ns gives 551,960 um2
of cells, which fills the frozen core to 46.8% at the start; sized from that netlist, the die would have grown
to 2124.48 by 1648.08 um and moved every pin and tap.

The signal pins are frozen too. The pin stage placed the south edge's pins (AHB-Lite, scan and BIST) in the
placer's own order, which follows the netlist, and the 2.0 netlist moved 110 of them. Every signal pin now
goes to its place in release 1.2, read back from that release's final DEF into ``flow/pin_places.csv`` by
``scripts/pin_places.py``, and ``scripts/compare_lef.py`` finds the 2.0 abstract equal to release 1.2's in
SIZE, pins and pin shapes.

Spare cells of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~

The layout holds the 28 clusters of release 1.2 and four more in the central spine, ``lane0_spine`` to
``lane3_spine``: 32 clusters of 19, 608 cells. A lane's input and product stage registers lie in two groups
in the spine, the base terms (``in_x``, ``in_position``, ``in_slope``, ``product_offset``,
``product_slope``) in the north half and the radius terms (``in_r``, ``in_secant``, ``product_radius_*``)
near the seed unit, 600 to 900 um apart, so one cluster cannot reach a whole lane. Each spine cluster goes to
the register of its lane's input and product stages that brings the most of them within the ECO stage's
200 um reach, counting the clusters placed before. The lanes' valid registers (``in_valid``,
``product_valid``, ``term_valid``) sit together at the north end of the radius group; only ``lane3_spine``
lands there. Placing all four clusters on the valid registers was tried in five layouts and gave 450 to 640
more placed cells each time (41,114 to 41,341), over the goal, through more fanout and setup repeaters, so
the spine clusters stay where the reach query puts them (run record ``speed_grade_2_0``).

The ECO trial (release 2.0 targets, item 5) misses its setup bar on this placement. Lane 2's maximum search
sits at the east end of its banks, 170 um from ``lane2_channel``, so the change to its ``peak_count[0]`` runs
out to the cluster and back; and lane 0's radius registers lie 800 um from its base terms, with no cluster
nearer than 197 um to the radius gate that its product-stage change taps. Two layouts placed clusters at those
registers: ``laneN_channel`` at lane N's peak registers and ``laneN_spine`` at its radius registers (``in_r``),
all eight or only lane 2's channel cluster with the four spine clusters. On both the full trial passed the ECO
stage, and the checks of its results failed only where the layouts themselves missed the release's bars:
41,161 and 41,044 placed cells against 41,000, the first also 0.699 ns of skew and 10.49 mW of clock power, the
second -0.011 ns of hold at an SRAM BIST address pin at sign-off. The extra 235 to 352 cells,
against the release's 191 to spare, came from the setup repair on the global routes, which starts from the
placement that the clusters change: on the second layout it inserted 812 buffers against the release's 339,
and fanout repeaters rose from 908 to 1,340 over the whole die. The clusters stay
at the places above, and the trial stands in ``signoff/pending`` (run record ``eco_trial_2_0``).

Setup and hold repair margins at 6.667 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The margins were derived again from the first layouts of the 2.0 RTL, timed three ways at the slow corner as in
release 1.1 (``scripts/endpoint_slacks.tcl`` and ``scripts/compare_slacks.py`` over the endpoints whose sign-off
slack is under 1 ns).

.. list-table::
   :header-rows: 1

   * - layout and view
     - endpoints
     - sign-off less this view: 5th percentile, 10th percentile, median
   * - first 2.0 layout, global-route estimate
     - 982
     - -0.186, -0.129, +0.051 ns
   * - first 2.0 layout, flow's extraction
     - 982
     - -0.082, +0.002, +0.036 ns
   * - release candidate, global-route estimate
     - 803
     - -0.042, -0.034, +0.012 ns
   * - release candidate, flow's extraction
     - 803
     - +0.008, +0.016, +0.034 ns

- Setup at global route works to 0.45 ns: the bar of +0.333 ns plus the 0.129 ns by which sign-off read the
  tenth percentile of the first layout's near-critical endpoints below the estimate, rounded to 0.05 ns.
  Release 1.2's rule, the bar less the median gain, gives 0.28 ns; margins of 0.30 and 0.34 ns left four
  layouts between +0.269 and +0.343 ns at sign-off.
- The ECO stage keeps 0.46 ns, the bar plus 0.127 ns, over the 0.082 ns shortfall of the fifth percentile
  against the flow's extraction.
- Hold in the ECO stage works to 0.07 ns, since sign-off read SRAM-input hold 0.02 to 0.03 ns under the flow's
  figure. The registers behind the core-clock input ports (seeds, hits, ``seg_ready``, ``cand_in``) get 0.07 ns
  more, since sign-off read ``hit_data[8]`` to ``lookup_layer[1]`` at -0.001 ns where the flow read more than
  +0.058 ns.
- Timing-driven global placement keeps none of the buffers that it sizes on the rough places. With the pins
  frozen, layouts that kept them (about 4,100 repeaters) came out at 41,088 to 41,551 placed cells; without
  them the repairs after the clock tree add about 840 and the release has 40,809.
- The flow times with the kit's Liberty release, sign-off with the platform's. Timing the flow with the
  platform's views too was tried: its median agreed with sign-off within 0.01 ns, but the repairs it led to
  left four layouts at +0.269 to +0.388 ns of setup and +0.015 to +0.041 ns of hold at sign-off. At the same
  margins the kit's views gave +0.447 and +0.072 ns, so the flow keeps the kit's.

Power, IR drop and current density at 150 MHz
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Dynamic power scales with the clock, so release 1.2's 8.28 mW of sustained clock power and 47.37 mW in all
(typical corner) become about 9.34 and 53.4 mW at 150 MHz before anything is added. Release 2.0 adds the
BIST read registers, which sit behind the collars' gates and switch only under BIST, the four spine clusters
with eight more spare flops on the free-running clock, and more setup repair. The targets are 10.4 mW for the
clock network and 55.0 mW in all, on the sustained run at 6.667 ns. The virus power grows to about 116 mW, so
the static drop at 1.25 times it is expected near 18.2 mV on VDD and 19.3 mV on VSS against 24 mV, and the
current density near 0.82 of the LEF's limit.

The clock-tree settings of release 1.2 stay (inverter-pair stages, clusters 12 um from the pin halos, the
candidate clusters legalized at their stages). The clock power is read after the tree and before routing
(``make clock-power``, placement estimates for the wires): 7.33 mW on the release candidate. Routed wires add
about 3 mW to it, and the release figures come from ``make power-ratio`` on the routed layout.

Release 2.1: the short-outline derivative
-----------------------------------------

Release 2.1 adds a second level, ``jujuy_sf_short``, for the second sector processor's slot, which is as wide as
release 2.0's die and 189.00 um lower. It is built from the same RTL, netlist function, cycle behaviour, clocks,
modes and constraints as release 2.0 (top module ``jujuy_sf``, 6.667 ns). Level ``jujuy_sf`` stays release
2.0's product: its layout does not change, and its final DEF stays equal to the release's (sha256
eb16dd6a...). No RTL changes in this release.

Levels
~~~~~~

What differs between the levels is in one settings file per level, ``flow/levels/LEVEL.tcl``: outline, band
heights, pin places, the tap rule's inputs, spare cluster places and the derivative's flow options (read
registers at the hit-buffer pins and the repair margins below). ``flow/settings.tcl`` holds the rest and
sources the level's file. ``LEVEL`` (default ``jujuy_sf``), apart from the top module, names the build folder
``build/LEVEL``, the sign-off configuration ``signoff/LEVEL.toml`` and its folder ``build/signoff/LEVEL``.
``make signoff`` signs off both levels side by side and ``make handoff`` builds and reads back a hand-off
folder for each.

Slot and outline
~~~~~~~~~~~~~~~~

The statement of work's outline, 1.3:1 at 46% starting utilization, stays the requirement of ``jujuy_sf``. The
derivative's outline is its own requirement, set by the slot; the floorplan check holds each level to its own
figures and eases neither.

- Core 2053.92 x 1391.04 um: 368 rows, 50 fewer than release 2.0's 418, on the same width.
- Die 2104.80 x 1443.96 um, 3,039,247 um2, 88.4% of release 2.0's die and 753 um2 under the locked 3,040,000.
- Core aspect 1.48:1 (2053.92 / 1391.04 = 1.477).
- Starting utilization 53.2%: the same 551,960 um2 of cells and 968,087 um2 of macros over 2.857 mm2 of core.

Band heights
~~~~~~~~~~~~

The macro rows keep their order, orientation and data flow: the hit-buffer halves and radius-time tables on the
north edge, each lane's banks facing across its channel, the central spine, the refit and segment output east,
and the bus band south with no macro over it. From the core's top down:

.. list-table::
   :header-rows: 1

   * - band
     - release 2.0 (um)
     - derivative (um)
   * - north macro row to the core's top
     - 120.96
     - 120.96
   * - pin halo and north band (logic under the north row)
     - 40 + 80
     - 40 + 80
   * - lane row 0: banks and channel
     - 2 x 139.86 + 215.46
     - 2 x 139.86 + 215.46
   * - lane row 1: banks and channel
     - 2 x 139.86 + 215.46
     - 2 x 139.86 + 215.46
   * - south band (bus stages, AHB slave, registers, BIST sequencer)
     - 347.76
     - 158.76
   * - central spine, between the lane columns (width)
     - 205.39
     - 205.39

The cut was set from release 2.0's final layout, measured by band (``scripts/band_utilization.py``: placed
standard-cell area over free area, and signal wire on Metal2 to Metal5 over track length): north band 45% of
its free area and 18% of its tracks, the channel rows 57% and 61% with 17% and 16%, the south band 19% and
11%. The south band is the least used on both counts, and cut by the whole 189 um it rises to about 42%,
still under the channels, so no other band gives up height and the lane rows stay where they stood below the
die's top. The first full derivative layout confirmed it: south band 33% of its free area and 22% of its
tracks, north band 51%, channel rows 57% and 58%, no gcell short of tracks at global route, 0.1% of the die
over 100% of what detailed routing can fill (run record ``short_outline_2_1``). The heights above stand.
The candidate-stage fences keep their 150 um where the band allows it; in the 158.76 um band each fence runs
from the core's bottom to 10 um under the lowest banks, 148.76 um.

Pins and taps
~~~~~~~~~~~~~

Pin names, directions, layers, widths, sides and order stay release 2.0's. North and south pins keep their x
places exactly; north pins keep their distance from the die's top edge. West and east pins keep their
distance from the centre of the band that they face, in whole 0.48 um tracks (``flow/pins.tcl``): the
candidate bus follows its stages' fences (centre 289.07 um in release 2.0, 100.84 um here, so ``cand_in`` and
``cand_out`` move down 188.16 um together and span 32.16 to 168.96 um on both edges), and the segment port
follows lane 2's channel (centre 1115.54 um, 926.54 um here: 189.12 um down). The taps follow release 2.0's
rule on the new die: three north on the TopMetal1 straps nearest 1/6, 1/2 and 5/6 of the width, two on the
west ring at 3/4 and 1/4 of the die height, VSS one strap pitch from VDD. They land at the locked
coordinates: VDD (340.44, 1422.00), (1060.44, 1422.00), (1780.44, 1422.00), (18.44, 1082.97),
(18.44, 360.99); VSS (370.44, 1429.00), (1090.44, 1429.00), (1810.44, 1429.00), (11.44, 1112.97),
(11.44, 390.99).

Grid
~~~~

The grid keeps release 2.0's straps, widths, pitches and ring (``flow/power.tcl`` and the shared settings),
over the shorter core: the vertical TopMetal1 straps are 189 um shorter, and the ring's west side carries the
two west taps 722 um apart instead of 816 um.

Spare places
~~~~~~~~~~~~

32 clusters of 19, 608 cells, with release 2.0's contents and rules, placed by query. Each lane's channel
cluster stands at the centre of its channel unless that lies more than 100 um from the median place of the
lane's maximum search registers (``peak_count``, ``peak_bin``), and then at that median; each spine cluster
stands at the median place of its lane's radius registers (``in_r``). Where a query's point lies inside a
macro and its halo, the cluster takes the nearest clear place on rings around it. On the release layout lanes
0 and 1 keep their channel centres (58 um from the search registers), lanes 2 and 3 go to their registers
(293 and 341 um from the channel centres). With release 2.0's places on the same outline and flow the
layout came out at 41,387 placed cells, over the goal that these places meet at 40,553, so these stand (run
record ``short_outline_2_1``, V9 against V8).

Read registers and repair margins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the first derivative layout the placer pulled hit-buffer half 0's capture registers up to 1,464 um from its
data pins toward the refit, and the read from the macro's clock pin into them, which has about 1 ns after the
access time, missed the setup bar (+0.282 ns at sign-off) while the products after it kept +0.591 ns. The
derivative therefore places the registers behind each of half 0's data outputs (its collar's read register
and its capture register, found through at most two gates) in the four rows under that pin before global
placement, and holds them there until the rest is placed. The refit's products then carry the wire to the
east column; repairing them on the global routes to release 2.0's margin of 0.45 ns added about 1,100 buffers
and rebuilt about 500 cones of logic (41,612 placed cells). The derivative therefore repairs by sizing alone,
to 0.45 ns on the global routes and to 0.46 ns in the ECO stage on the extracted routes, which show the
detours that the estimate misses. Where setup misses on the routes of the repaired design, the global-route
stage repairs once more on them. Level ``jujuy_sf`` sets none of these options and meets setup on its new global routes, so its layout
is release 2.0's.

Power, IR drop and current density
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same virus and sustained power (116.8 and 54.4 mW typical in release 2.0) flow through a grid that is
shorter from the north taps to the south band and whose west taps lie 722 um apart instead of 816 um, so the
static drop at 1.25 times the virus power is expected at or under release 2.0's 18.81 and 19.69 mV. Release
2.0's worst current density (0.782 of the limit) sits on the VDD Metal1 rails at the west ring beside bus
stage 1; the mean power density rises by 1/0.884, so the derivative's is expected near 0.89 of the limit.
The clock network is expected near release 2.0's, since the tree keeps its settings and the sinks are the
same; its power is read after the tree and before routing (``make clock-power``).

Targets of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

Every target of ``jujuy_sf_short`` is release 2.0's, at 6.667 ns, judged by its own sign-off configuration
(``signoff/jujuy_sf_short.toml``, which includes its locked limits) with ``--release`` and by the project's
checks of ``make signoff``. A target that three different, well-founded attempts miss stands in
``signoff/pending`` with its best figure and cause. Figures from the release 2.1 run (run record
``release_2_1``).

.. list-table::
   :header-rows: 1

   * - target
     - goal
     - ``jujuy_sf_short``
   * - die area; supply taps
     - at most 3,040,000 um2; the locked coordinates
     - 3,039,247 um2; five a rail at the locked places
   * - core clock period, ``func`` and ``mbist``
     - at most 6.667 ns
     - 6.667 ns
   * - setup WNS, slow corner, every mode
     - at least +0.333 ns
     - +0.464 ns
   * - hold WNS, fast corner, every mode, clock-gating checks included
     - at least +0.050 ns
     - +0.075 ns
   * - placed standard cells, spares counted apart
     - at most 41,000 with 608 spares
     - 40,553 (39,945 and 608 spares)
   * - clock network and total power, sustained run, typical corner
     - at most 10.4 and 55.0 mW
     - 11.41 and 55.67 mW, open in ``signoff/pending`` after three attempts
   * - power virus over sustained power
     - at least 1.3
     - 2.134 (118.81 mW)
   * - static IR drop at 1.25 times the virus power, VDD and VSS
     - under 24 mV each
     - 18.99 and 19.95 mV
   * - current density, worst share of the limit
     - at most 1
     - 0.892
   * - skew, insertion delay, slow corner; port registers
     - at most 0.6, 3.0 and 0.3 ns
     - 0.534, 1.986 and 0.17 ns
   * - SRAM clock lead over the driving registers, slow corner
     - 0.3 to 0.4 ns
     - 0.325 to 0.372 ns
   * - equivalence; scan and memory BIST on the final netlist, with their fault runs
     - proved; every chain, all 12 macros
     - proved; pass
   * - abstract against release 2.0's
     - another SIZE, the same pins, sides and layers, north and south pins at the same x
     - SIZE 2104.8 by 1443.96, 0 differences
   * - release 2.0's full ECO trial on the release layout
     - +0.333 and +0.050 ns, and every check of an ECO result
     - passes (run record ``eco_trial_2_1``)

Release 2.2: the derivative's clock tree and scan inputs
--------------------------------------------------------

Release 2.2 closes the derivative's clock power and the read-back of its scan inputs, on the same RTL, netlist,
constraints, outline, pins, taps and spare places as release 2.1. Level ``jujuy_sf`` keeps release 2.0's
settings, and its final DEF stays equal to the release's (sha256 eb16dd6a...). The options below are the
derivative's alone, in ``flow/levels/jujuy_sf_short.tcl``. Where OpenROAD's commands lack an option (the tree
builder's skew bound, slew aim and its choice to leave the data paths out, the placer's seed, repair behind
case-analysis ports), a procedure in ``tools/layout_options.tcl`` passes it.

Clock tree of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0's tree settings are eight sinks a cluster, a 16x root buffer, a 0.2 ns slew aim at the register
clock pins, a 0.1 ns skew bound, and a builder that looks at the data paths. On release 2.0's outline they give
inverter pairs at the last two levels of most subtrees (489 of 915 leaf drivers are inverters). On the
derivative, hit-buffer half 0's read registers stand
under its pins in the die's north-west corner, about 1,190 um from the trunk, since the setup bar at that read
needs them there. An inverter-pair tree then reaches 0.198 ns of skew by the builder's own figure, where it
reached 0.128 ns without the held registers. Under any bound below 0.15 ns the builder answers with a tree of
strong buffers (393 of its 912 leaf drivers are 8x, each driving 7.5 registers over 87 um), which holds the
corner at 0.122 ns and draws 8.20 mW after the tree and 11.41 mW routed. The leaf rules are not the cause:
the slew aim and the eight sinks a leaf bound the leaves on both trees, and the clusters under half 0's pins
are no denser or wider than elsewhere (6.5 sinks over 76 um, against 7.2 over 82 um).

Inverter pairs are not the answer either. Every inverter-pair tree of the derivative needed about 500 more
hold buffers (fast-corner hold at register data inputs, scan inputs and the lane banks' BIST inputs), which
took the layout over its cell goal. The derivative's tree is built without the data paths and aims at 0.14 ns
at the register clock pins. The builder then keeps a balanced tree of 2x and 4x buffers at the leaves (0.129
ns by its figure), 6.42 mW after the tree, with about as many hold buffers as release 2.1's tree. A softer
aim, 0.16 ns, left two register clock pins over the clock slew limit and skew at 0.740 ns on one layout.

Each SRAM clock driver taps the ungated core tree where the arrival suits its target. The derivative lets the
search follow inverter pairs as well as buffers, and taps only a net after an even number of inverters, so
that a driver in a region of inverter pairs still finds a net near its SRAM at the right time.

Repair and SRAM lead of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With this tree the global routes leave setup within a few picoseconds of zero, against -0.18 ns in release
2.1. The full repair to the 0.30 ns margin reached +0.35 ns by sizing in its first pass and then added about
650 buffers without moving the worst slack, so the derivative's global-route repair sizes only. The ECO stage
sizes only as well. It times sign-off's extraction, and its buffering pass rebuffered whole nets: on one
derivative layout of the fabric-reset change 374 buffers at 0.60 ns and 417 at 0.46 ns, each over the cell
budget. Both stages work to ``jujuy_sf``'s margins, 0.45 and 0.46 ns; the 0.30 ns global-route margin that
the buffering ECO stage allowed left an input port's path at +0.272 ns at sign-off on another layout.

The ECO stage pads an SRAM port whose pins run early on the extracted routes. It measures a new pad without
that pad's short wires, which are routed later, so such a port comes out later than measured: lane 0's
positive bank ended at 0.274 and 0.284 ns on two layouts. The derivative aims its SRAM leads at 0.37 ns
instead of 0.36 ns, so that a port near the top of the band takes no last pad.

Scan inputs
~~~~~~~~~~~

The first cells of the eight scan inputs stand 546 to 925 um from their pins on the south edge. The hand-off
timing model puts that whole wire on the pin, and release 2.1's read-back found ``scan_in[3]``'s model
0.022 ns off flat timing against its tolerance of 0.02 ns, where every port under 250 um read within 0.005 ns.
The derivative's ECO stage, on the routed database and before its repairs, queries every input port other
than the clocks, and gives each one whose nearest cell stands over 400 um from the pin a 2x buffer, legalized into the free site
nearest the pin and held from later repair. On the release layout these are ``scan_in[0]`` to ``scan_in[7]``,
whose pins sit at the south-east corner under candidate stage 2's fence, so their buffers stand just above the
fence, 245 to 249 um from the pins, within the reach at which the read-back found no error. Placement and the
repairs of the stages before it stay as they were.

Targets of release 2.2
~~~~~~~~~~~~~~~~~~~~~~

Every target of release 2.1's derivative holds, with the clock network and sustained power met. Figures from
the release 2.2 run of 2f6f15e (run record ``release_2_2``); the release 2.1 figures above are those of its
own layout.

.. list-table::
   :header-rows: 1

   * - target
     - goal
     - ``jujuy_sf_short``, release 2.2
   * - setup WNS, slow corner, every mode; hold WNS, fast corner
     - at least +0.333 ns; at least +0.050 ns
     - +0.497 ns; +0.064 ns
   * - placed standard cells, spares counted apart
     - at most 41,000 with 608 spares
     - 40,877 (40,269 and 608)
   * - clock network and total power, sustained run, typical corner
     - at most 10.4 and 55.0 mW
     - 9.52 and 53.82 mW (6.42 mW after the tree)
   * - power virus over sustained power
     - at least 1.3
     - 2.161 (116.28 mW)
   * - static IR drop at 1.25 times the virus power; current density
     - under 24 mV each; at most 1
     - 18.65 and 19.60 mV; 0.866
   * - skew, insertion delay, slow corner; port registers
     - at most 0.6, 3.0 and 0.3 ns
     - 0.561, 1.869 and 0.15 ns
   * - SRAM clock lead, slow corner
     - 0.3 to 0.4 ns
     - 0.340 to 0.386 ns
   * - equivalence; scan and memory BIST on the final netlist, with their fault runs
     - proved; every chain, all 12 macros
     - proved; pass
   * - abstract against release 2.0's; hand-off read-back
     - another SIZE, the same pins; 0.02 ns tolerance
     - 0 differences; 0 faults (scan inputs within 0.0011 ns)
   * - release 2.0's full ECO trial on the release layout
     - +0.333 and +0.050 ns, and every check of an ECO result
     - passes (run record ``eco_trial_2_2``)

Release 2.3: ECO readiness of level jujuy_sf
--------------------------------------------

Release 2.3 gives level ``jujuy_sf`` a new layout in release 2.0's slot, on the same RTL, netlist,
constraints, outline, pins and shapes, taps and 32 clusters of 19 spare cells, so that release 2.0's ECO trial
passes on it and its abstract replaces release 2.0's unchanged. Level ``jujuy_sf_short`` keeps release 2.2's
layout (final DEF sha256 87b57a54...). The settings below are level options in ``flow/levels/jujuy_sf.tcl``
that the derivative leaves unset.

Spare places
~~~~~~~~~~~~

Release 2.0's trial changes each lane's maximum search (``peak_count``, ``peak_bin``) and taps its radius
terms (``in_r``) for the product stage. On release 2.0's layout lane 2's maximum search lay 212 um from its
channel cluster and lane 0's and lane 2's radius registers 239 and 152 um from the nearest cluster, and the
trial missed its setup bar there. Each lane's channel cluster now stays between its banks unless the median
of its peak registers lies more than 100 um away, where it moves to that median (lane 2 only), and each spine
cluster stands at the median of its lane's ``in_r`` registers. Every cluster that the trial uses then lies
within 121 um (Manhattan) of its registers.

Repair
~~~~~~

The moved clusters change the placement, and release 2.0's buffered setup repair on the global routes then
inserted 812 buffers on S2 against 339 on the release layout. The global-route repair here sizes only, to the
same 0.45 ns margin.

The final extraction takes the technology LEF's via resistance (20 ohm a cut on Via1 to Via4, 4 on TopVia1,
2.2 on TopVia2), for both levels. The platform's RC script, which every layout stage sources for its
estimates, writes a tenth of those values into the database, and every extraction of earlier releases used
them; sign-off always used the LEF's. On S2 that put one clock leaf net, which feeds five SRAM drivers, at
497 ohm in the flow against 1,629 ohm in sign-off, and the SRAM clocks behind it 0.07 to 0.08 ns later at
sign-off's fast corner than in the flow, which is where S2's hold miss came from (run record
``hold_gap_2_3``). The hand-off SPEF takes the LEF's values too.

The ECO stage of ``jujuy_sf`` reads a copy of its extraction for each corner with the capacitance scaled as
sign-off scales it (1.12 slow, 0.88 fast); since the hit-port change that extraction is sign-off's own
(section Hits after the 32nd and the clock check at sign-off's corners). It repairs hold at its
0.07 ns margin once more after the SRAM pads are mended. With both copies loaded the router's timer reads
port paths and clock-gate enables up to 0.17 ns under sign-off's figure, so the stage also sizes some paths
that meet the margin.

SRAM clock drivers and leads
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the moved clusters, five SRAM ports found no tree net in reach early enough for their aim at the tree
stage: the trunk buffer's net carries the builder's eight branches and has no room. They hung on one leaf net
of the trunk that spans 500 by 770 um, and lane 3's positive bank ended 0.27 ns ahead of its registers. A
``buf_16`` beside the trunk buffer, on the trunk's input, gives the SRAM drivers a net of their own with the
trunk's time; lane 2's banks and lane 3's positive bank take it. The SRAM leads are aimed at 0.38 ns: the ECO
stage aims them on its corner copies, and sizing and the last routes then move them 0.03 to 0.05 ns lower
with no pad left to drop, which at the 0.36 ns aim left lane 2's banks at 0.267 and 0.277 ns.

The clock check now fails at the slow corner on an SRAM lead outside 0.30 to 0.40 ns. Read on the final
extraction with the LEF's vias, the derivative's leads end at 0.335 to 0.427 ns; its layout is release 2.2's
and stays so, and the row ``jujuy_sf_short_sram_lead`` stands in the pending list.

Scan inputs
~~~~~~~~~~~

``jujuy_sf`` takes the derivative's buffers beside its eight scan inputs, whose first cells stand 404 to 988
um from their pins, for the read-back of the hand-off model (specification, section Release 2.2, Scan inputs).

Abstract
~~~~~~~~

``make compare-lef`` builds release 2.0's abstract from its commit 4827a42 in a folder of its own and requires
``jujuy_sf``'s to have the same SIZE and every pin the same name, direction, use and shapes.

Targets of release 2.3
~~~~~~~~~~~~~~~~~~~~~~

Every release 2.0 bar holds for ``jujuy_sf``, with its abstract equal to release 2.0's and release 2.0's ECO
trial passing on the layout. Figures from the release 2.3 run of 64a1fed (run record ``release_2_3``); the
clock figures read the final extraction with the technology LEF's via resistance.

.. list-table::
   :header-rows: 1

   * - target
     - goal
     - ``jujuy_sf``, release 2.0
     - ``jujuy_sf``, release 2.3
   * - setup WNS, slow corner, every mode; hold WNS, fast corner
     - at least +0.333 ns; at least +0.050 ns
     - +0.379 ns; +0.054 ns
     - +0.412 ns; +0.068 ns
   * - placed standard cells, spares counted apart
     - at most 41,000 with 608 spares
     - 40,809 (40,201 and 608)
     - 40,300 (39,692 and 608)
   * - clock network and total power, sustained run, typical corner
     - at most 10.4 and 55.0 mW
     - 10.14 and 54.40 mW
     - 9.42 and 53.69 mW (6.45 mW after the tree)
   * - power virus over sustained power
     - at least 1.3
     - 2.147 (116.80 mW)
     - 2.158 (115.87 mW)
   * - static IR drop at 1.25 times the virus power; current density
     - under 24 mV each; at most 1
     - 18.81 and 19.69 mV; 0.782
     - 18.57 and 19.38 mV; 0.770
   * - skew, insertion delay, slow corner; port registers
     - at most 0.6, 3.0 and 0.3 ns
     - 0.574 (0.656 with the LEF's vias), 1.964 and 0.19 ns
     - 0.499, 1.783 and 0.11 ns
   * - SRAM clock lead, slow corner
     - 0.3 to 0.4 ns
     - 0.322 to 0.362 ns
     - 0.319 to 0.371 ns
   * - equivalence; scan and memory BIST on the final netlist, with their fault runs
     - proved; every chain, all 12 macros
     - proved; pass
     - proved; pass
   * - abstract
     - release 2.0's, 0 differences
     - release 1.2's
     - release 2.0's, 0 differences
   * - release 2.0's full ECO trial and channel patch on the release layout
     - +0.333 and +0.050 ns, and every check of an ECO result
     - misses (-0.248 ns in the stage)
     - passes (run record ``eco_trial_2_3``)

Hits after the 32nd and the clock check at sign-off's corners
-------------------------------------------------------------

The hit port accepts hits 33 to 63 of a seed without waiting for the seed's slope table, a bank grant or a
write slot, since those hits are only counted. They may come after the seed's refit has released its slope
table. The bench's ``stalls`` run holds such a case. Both levels are laid out from this netlist with their
outlines, pins, taps and spare rules, and their abstracts stay as they were.

Clock figures at sign-off's corners
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock check reads a routed stage on an extraction made as sign-off makes it: OpenROAD's extractor on the
stage's DEF, with the technology LEF's via resistance and the kit's one model, written by
``flow/signoff_parasitics.tcl``. A copy for each corner carries sign-off's capacitance scale (1.12 slow,
0.88 fast). On ``jujuy_sf``'s first layout of this change that extraction equals sign-off's own file byte
for byte, apart from the date and the capacitance unit. The router's own extraction of the same routes
reads 9% more capacitance on the clock nets and 4% on all nets, and about 0.05 ns more skew. The check fails when the extraction is missing or a clock net's driver
has no parasitics. Stages before routing are read on estimates and say so.

Level settings
~~~~~~~~~~~~~~

Each setting below is a level option with its reason in the level's file.

- ``jujuy_sf`` holds the registers behind hit-buffer half 0's data pins under those pins, as the derivative
  does. Left to the placer, one of half 0's capture registers went 1,500 um toward the refit.
- Both levels time the ECO stage's routes on sign-off's extraction and corner scales
  (``eco_signoff_parasitics_level``). The stage writes its routes as a DEF and runs the extraction above on
  it. On the router's extraction the stage read lane 3's positive bank of ``jujuy_sf`` 0.08 ns further
  ahead than sign-off's extraction does, and the bank ended at 0.212 ns.
- ``jujuy_sf``'s ECO stage repairs hold once more after its final routes (``eco_final_hold_level``), which
  had taken lane 3's negative bank address pin from the stage's margin to -0.030 ns.
- The derivative's ECO stage holds an SRAM port back where it would come more than 0.57 ns ahead of the
  latest register (``eco_skew_aim_level``), as far as its lead stays 0.02 ns inside the band, and trims a held
  port by the size of its last pad before it takes a new one. Lane 0's banks set its skew at 0.630 ns without
  the guard, and a whole buf_1 pad took one of them 0.0004 ns under the band.

Status copies across a fabric reset
-----------------------------------

The fabric keeps copies of two kinds of core state: the core-in-reset flag and the three BIST status bits
(``BIST_ACTIVE``, ``BIST_DONE``, ``BIST_FAIL``). Both follow the core reset, never ``hresetn``, so a fabric
reset alone leaves them as they are and ``STATUS`` shows them from the first transfer after its release. The
flag's synchronizer is set at once by ``rst_n`` and released on ``hclk``. The status bits' own synchronizer is
reset by ``rst_n`` too, and their two sample registers have no reset pin: they clear on each ``hclk`` edge
while the flag's synchronizer holds the core reset. Sign-off's crossing check lets a raw reset reach only
synchronizer chains, so ``rst_n`` cannot clear the sample registers directly. A reset taken from the flag's
synchronizer could, but that synchronizer is in scan chain 7, and a scan load could then clear registers
during capture, which the scan-shift simulation counts as an error. The bench's ``mbist`` run reads ``STATUS``
in the first cycle after ``hresetn`` during a BIST run, at its end and after a passing run.

Both levels are laid out from this netlist with their outlines, pins, taps and spare rules, and their
abstracts stay as they were.

Settings for the new layouts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Both levels' ECO stages trim the SRAM leads once more on the final routes (``eco_final_lead_level``). A
  driver whose SRAM pins lie outside the band gets the sizes of its last pad and of the driver itself that
  bring them nearest their target, and the stage routes and reads again. A pad added after sizing is measured
  without its own wires, and on the first layouts of this change the final routes took hit-buffer half 1's
  lead to 0.294 ns on ``jujuy_sf`` and to 0.301 ns on the derivative.
- The derivative repairs setup by sizing alone at ``jujuy_sf``'s margins (section Repair and SRAM lead of the
  derivative).
- ``jujuy_sf``'s tree builder works to a 0.28 ns skew bound (``tree_skew_level``). Under release 2.0's
  0.1 ns bound, and under 0.15 ns, it built a tree of strong buffers on the second mend's netlist (106 ps by
  its own figure), and the layout needed 2,315 hold buffers and 41,209 placed cells. The builder reports that
  it keeps 214 ps back for what cells and routes may add and that a bound of about 280 ps leaves room. Under
  0.28 ns it paired inverters at 454 of its 905 leaf drivers there (177 ps by its figure). On the final
  netlist it builds buffers under 0.28 ns too, mostly 2x (729 of 1,144), with 1,506 hold buffers and a
  sustained clock network of 8.885 mW.
- With the wider bound, the latest registers came 0.06 to 0.10 ns after every other register, and on one
  layout a slow leaf drove two clock pins to 152 ps of slew at typical, over sign-off's 150 ps. ``jujuy_sf``'s
  ECO stage gives the leaf driver of the latest register the next size while that narrows the spread
  (``eco_leaf_sizing_level``), and then holds SRAM ports back to 0.57 ns from the latest register as far as
  their leads allow (``eco_skew_aim_level``), as the derivative does. On the final netlist the registers
  still spread 0.715 ns from the earliest SRAM pins after five leaves were sized, the guard held ten ports
  at the band's lower edge, and lane 0's negative bank ended at 0.295 ns (pending row
  ``jujuy_sf_sram_lead``).

Targets of the current layouts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every release 2.0 bar holds for both levels but two, which stand in the pending list: the derivative's setup
(hit_valid's paths into the intake) and one SRAM lead of ``jujuy_sf`` (lane 0's negative bank). The clock
figures are read at sign-off's corners (section Hits after the 32nd and the clock check at sign-off's corners).
Figures from the release runs of run record ``fabric_reset``.

.. list-table::
   :header-rows: 1

   * - target
     - goal
     - ``jujuy_sf``
     - ``jujuy_sf_short``
   * - setup WNS, slow corner, every mode; hold WNS, fast corner
     - at least +0.333 ns; at least +0.050 ns
     - +0.498 ns; +0.086 ns
     - +0.230 ns (open); +0.086 ns
   * - placed standard cells, spares counted apart
     - at most 41,000 with 608 spares
     - 40,150 (39,542 and 608)
     - 40,476 (39,868 and 608)
   * - clock network and total power, sustained run, typical corner
     - at most 10.4 and 55.0 mW
     - 8.885 and 53.044 mW
     - 9.315 and 53.540 mW
   * - power virus over sustained power
     - at least 1.3
     - 2.174 (115.33 mW)
     - 2.160 (115.66 mW)
   * - skew, insertion delay, slow corner; port registers
     - at most 0.6, 3.0 and 0.3 ns
     - 0.593, 1.971 and 0.20 ns
     - 0.474, 1.827 and 0.07 ns
   * - SRAM clock lead, slow corner
     - 0.3 to 0.4 ns
     - 0.295 (open) to 0.382 ns
     - 0.317 to 0.370 ns
   * - static IR drop at 1.25 times the virus power; current density
     - under 24 mV each; at most 1
     - 18.58 and 19.24 mV; 0.798
     - 18.24 and 19.01 mV; 0.893
