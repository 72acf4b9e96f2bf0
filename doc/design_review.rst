Design review
=============

The plan was reviewed before design work by readers who had only the requirements and the plan. They worked
concrete cases through it and reported faults that they could show. A second reading of the plan added cases
R1 to R6. Severity: high means that a requirement fails or the design cannot be signed off; medium means that a
requirement is at risk or the fix is costly later.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Choosing the lane count closest to 32,000 cells picks three lanes. Three lanes vote a 32-hit seed for
       256 cycles, so its segment comes at least 575 cycles after the last hit, over 560, and there are ten
       macros instead of twelve.
     - high
     - ``LANES`` is 4. The first synthesis records the cells at 3 to 6 lanes, and the planned cell figure is
       corrected if four lanes land away from 32,000.
     - cell table in the specification; ``FIGURE latency_cycles`` of the bench runs ``sustained``, ``virus``,
       ``hit_counts`` and ``edges``
   * - 2
     - The end of a seed is not marked. A 20-hit seed ends only when the next seed comes, so latency is
       unbounded at a low seed rate; a 0-hit seed gives no segment; a 40-hit seed overruns the buffer or the
       latency.
     - high
     - The seed word carries its hit count (0 to 63). Hits past 32 are accepted, dropped and counted. A 0-hit
       seed gives a segment flagged empty.
     - bench run ``hit_counts`` (0, 1, 20, 32, 40 and 63 hits)
   * - 3
     - The half of the hit buffer being filled is also voted from. On a single-port macro the intake's writes
       collide with vote reads.
     - medium
     - Vote reads have priority, and ``hit_ready`` is low in the one cycle of six whose write would collide.
     - bench run ``hit_counts`` (32 hits at full rate, entering across the start of voting)
   * - 4
     - The radius-time tables have two users. A register access lands on any core edge while the intake reads
       the same single-port macro, and which hits see a new entry is undefined.
     - medium
     - The intake has priority, a register access waits for a free cycle, and a write applies to every hit
       accepted after its data phase. Stated in the interface document.
     - bench run ``registers`` (table writes during a hit burst)
   * - 5
     - With a synchronizer on ``hresetn``, a transfer in the first ``hclk`` cycle after the release meets a
       slave still in reset that answers OKAY, and a write is lost.
     - high
     - The fabric domain takes ``hresetn`` directly. The SDC times its recovery and removal.
     - bench runs ``fabric_reset`` and ``reset_phases``
   * - 6
     - The register handshake can be caught by a reset. A long ``rst_n`` leaves a fabric request waiting on a
       held synchronizer and stalls the fabric; ``hresetn`` alone lets a late core acknowledge complete the next
       transfer with the wrong data.
     - high
     - A core-in-reset flag in the fabric domain answers core-side accesses with ERROR; a request in flight at
       ``rst_n`` ends in ERROR; the handshake is four-phase and the core drops a fallen request; the minimum
       reset lengths cover the longest access and the round trip.
     - bench runs ``core_reset``, ``fabric_reset``, ``reset_phases`` and ``reset_random``
   * - 7
     - Leaving memory BIST without a reset: the macros forbid access one cycle on each side of a BIST_EN change,
       which timing cannot check, and the banks and tables keep test data.
     - high
     - ``mbist_en`` is synchronized; every memory enable is held low around each BIST_EN change; ports are not
       ready and table accesses get ERROR during BIST; the banks are cleared on exit and the tables marked
       invalid.
     - bench run ``mbist``; the final-netlist BIST simulation (``make mbist-netlist``)
   * - 8
     - The SRAM hold fix is undercounted. About 2,000 macro inputs need about 0.8 ns of hold at the slow corner,
       which would take 2,800 to 7,500 delay cells.
     - medium
     - The SRAM clock pins run about 0.3 to 0.4 ns ahead of the mean register arrival, inside the skew limit,
       and the rest of the fix is counted in the cell budget.
     - run record ``first_route``; the clock check (``make check-clocks``)
   * - 9
     - The power-virus ratio of 1.3 is out of reach if bank activity does not follow the data, since both
       workloads then keep every bank busy.
     - high
     - Bank accesses follow the data: none for a vote outside the window, none in peak search for an untouched
       group, and idle lane clocks are gated. The sustained run is the realistic steady state.
     - power estimate in run record ``first_placement``; the power-ratio check (``make power-ratio``) on the
       final netlist
   * - 10
     - Port-register skew is not budgeted. The last group of port registers ends up 0.31 ns from the mean, which
       fails the sign-off clock check.
     - medium
     - Registers on port paths stay within 300 ps of the mean register arrival at every corner.
     - the clock check (``make check-clocks``); the sign-off clock check
   * - R1
     - The refit fits every hit of the seed. One noise hit 90 bins from eight hits on the peak line moves the
       intercept by 10 bins, and a 1-hit seed or hits on one layer height make the 2x2 system singular.
     - high
     - Only hits whose residual is within ``CONFIG.WINDOW`` enter the fit. With fewer than two hits, or all at
       one height, the peak line is sent uncorrected and flagged.
     - bench run ``edges`` (noise beyond the window, D = 0, 1-hit seed); the refit unit testbench
   * - R2
     - Hits are accepted only on the banks' state. With a seed of 32 hits, then a 1-hit seed whose votes miss
       the window, the third seed's hits can enter the buffer half that the first seed's refit still reads.
     - high
     - A seed's hits are accepted only when the refit has released that half, and a peak search starts only
       when the refit has taken the previous result.
     - bench run ``stalls`` (one-hit seeds out of the window under a 4,000-cycle stall)
   * - R3
     - The core-in-reset flag is set asynchronously and steers the fabric state machine directly, so its flops
       can sample a changing signal.
     - high
     - The flag passes through two ``hclk`` stages without asynchronous set before any logic uses it, and the
       core's read-data register has no reset, so an acknowledge already in flight returns correct data.
     - bench run ``reset_phases`` (outcome and response form; zero-delay simulation cannot show metastability)
   * - R4
     - A core reset just after an SRAM edge can disturb a radius-time table entry, yet the tables stay marked
       valid, and after power-up they were never marked invalid.
     - medium
     - ``rst_n`` also sets both table-invalid bits, and software writes the tables after every core reset.
     - bench run ``core_reset`` and the power-up of every run
   * - R5
     - ``hresetn`` alone clears the held address and data while the core still sees the request, so the core
       can write zero to entry 0.
     - high
     - The handshake's address, data and direction registers have no reset and stay unchanged until the core has
       seen the request fall; the minimum ``hresetn`` length covers that.
     - bench run ``fabric_reset`` (entry 0 and a full table read-back)
   * - R6
     - Skipping the peak-search cycles of untouched groups shortens sparse seeds and keeps their power per
       cycle high, so the virus draws only 1.0 to 1.2 times the sustained power.
     - high
     - The peak search always takes 256 cycles; untouched groups only suppress their SRAM accesses and lane
       clocks.
     - the 256-cycle lower bound checked in every bench run; the power-ratio check

Checked and found sound: the two-deep forwarding window of the accumulator update; the nibble slices under the
256x32 pins; the refit of one seed against the voting of the next; the candidate stages; the SRAM read path; the
macro area and the core outline at 46%; pin counts per edge; the 19.2 mV IR figure; the case analysis of the three
modes and the test-mode reset bypass.

Release 1.1
-----------

The release 1.1 change (specification, sections Clocks, resets and modes and Release 1.1 targets) was
reviewed the same way, by reading, against the budgets and the mode changes, with the requirements, the plan
and the release 1.0 run records as input. The plan was fixed as below.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 11
     - A clock lead of 0.3 to 0.4 ns at the SRAM pins was expected to remove most of the hold buffers at the
       SRAM inputs. On the binding hold path of release 1.0 (B_BM[16] of lane 0's negative bank) the data and
       mask pins need 0.92 to 1.0 ns of hold at the slow corner against a flop clock-to-output of 0.35 to
       0.44 ns, so a 0.4 ns lead leaves -0.1 to -0.2 ns. At the fast corner the lead shrinks with the tree
       (insertion delay 1.596 ns slow, 0.695 ns fast) to about 0.18 ns, which leaves about +0.04 ns against
       the +0.05 ns bar. Dropping the buffers would take a lead of about 0.6 ns, the whole skew limit.
     - medium
     - The lead stays, for the read path. Every driven data and mask pin keeps a delay cell, the slow corner is
       named as the binding one, and the hold-buffer aim is about 1,800.
     - worst SRAM-input hold path at both corners and hold buffers counted by endpoint class, in run record
       ``release_1_1`` (section Review items)
   * - 12
     - Once ``scan_en`` is timed in ``shift``, its nets fall under the library's fanout limit of 8, which a
       constant net escapes. About 6,011 scan flops and up to 150 gate test-enable pins need at least 884
       buffers at fanout 8. A tree of 500 buffers averages over 12 loads a buffer and fails sign-off's
       electrical check in ``shift``.
     - high
     - The scan enable tree is planned at fanout 8 (about 880 buffers). Electrical repair may finish it but
       does not build a second tree on it.
     - sign-off ``electrical`` in mode ``shift``; ``scan_en`` arrival and slew at every load, in run record
       ``release_1_1`` (section Review items)
   * - 13
     - The first cell goal of 36,000 does not follow from the release 1.0 breakdown. The aims as first written
       give 36,564 cells with the setup repeaters unchanged. The leaf clock buffers that replace the gate
       copies (about 400), the SRAM hold cells that stay (about 1,000), the scan enable tree at fanout 8 (about
       380) and tie cells limited by the pin pitch (about 50) bring it to about 38,400.
     - medium
     - The goal is at most 38,500 placed standard cells, and the plan's table of aims carries the recount.
     - cell breakdown of the release 1.1 layout in run record ``release_1_1``, by the same script as release
       1.0's (``scripts/cell_breakdown.py``, run record ``cell_count``)

Checked and found sound: gate enables at the roots of their subtrees (the tightest, the seed unit's enable
from ``seed_valid``, estimated about 0.5 ns above the +0.376 ns bar); the SRAM read path and input setup with
the lead; skew of about 0.54 ns with the lead, and port registers within 300 ps; ``scan_en`` setup and hold in
``shift``; antenna ratios of shared tie nets; the 12.3 mW clock-power target (the gate copies alone cost about
5.3 mW); the power ratio and IR drop, which both improve; the kept outline, pins, supply taps and macro
placement.

Outcome on the release 1.1 layout (run record ``release_1_1``): every driven SRAM data and mask pin kept its
delay cell (1,220 hold buffers on SRAM inputs, 1,690 in all). The tightest SRAM-input hold is +0.144 ns at the
slow corner and +0.058 ns at the fast corner, so with both corners repaired to their margins the fast corner,
not the slow one, binds at these pins (finding 11). The ``scan_en`` tree has 880 buffers at fanout 8, every
one of its 6,084 loads has an arrival, its slew is at most 0.51 ns slow and 0.30 ns fast, and sign-off's
``electrical`` passes in ``shift`` (finding 12). The layout holds 38,134 placed standard cells (finding 13).
The seed unit's gate enable has +0.506 ns of setup slack on the sign-off's parasitics.

Release 1.2
-----------

The release 1.2 change (specification, section Release 1.2 targets) was reviewed in one pass, by reading, in
ordinary operation, at mode changes and against the budgets, with the requirements, the plan, the release 1.1
run records, the flow and the project's own checks as input. The plan was fixed as below.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 14
     - Spare scan flops left off the chains, with clock and scan enable tied, fail the floorplan and scan
       check and the final-netlist chain trace, which want every scan flop on exactly one chain and reached
       by ``scan_en`` (56 of 6,067 flops). A spare flop taken into use would also be a working register
       outside every chain, which breaks full scan.
     - high
     - Spare flops are placed before scan stitching, stitched into the nearest chain of their domain, and
       take their scan enable from the tree. An ECO rewires only D, Q and reset.
     - floorplan and scan check, scan shift (``make dft-checks``) on release 1.2 and on the ECO trial's
       netlist; run records ``spares_1_2``, ``release_1_2`` and ``eco_trial_1_2``
   * - 15
     - A spare flop with its clock tied low cannot be joined to the nearest leaf later. Leaves hold at most
       eight sinks (the library's fanout limit), so a ninth sink fails sign-off ``electrical``, and a buffer
       under a leaf adds a stage to a tree at 0.506 ns of skew against 0.6 ns. A gated register would need a
       leaf of a gate copy.
     - high
     - Spare flops are sinks of the ungated tree of their cluster's domain from the start (about 0.1 mW). A
       gated register is built on the free-running clock with a spare mux2 holding its value.
     - sign-off ``electrical`` and ``clocks``, and the project's clock check, on the ECO trial; run record
       ``eco_trial_1_2``
   * - 16
     - Mapping the whole fan-in cone of each changed register misses the bank's data, mask and enable pins,
       which are macro inputs and not registers or outputs, so ``equiv`` fails on the macros. Whole cones
       also pull in the address compares and the newest-copy select, hundreds of gates against the three
       xor2 and three mux2 spares in reach of one lane.
     - high
     - Every released net proved equal to a net of the new netlist is kept, and only the difference is
       mapped. Macro input pins and clock-gate enables are compare points.
     - the trial patch maps to 10 to 30 gates and ``equiv`` passes; the oversized patch fails the
       assignment script; run record ``eco_trial_1_2``
   * - 17
     - Targets set against release 1.1 ignore the flow's spread. Spares go in before the clock tree, so the
       tree and every repair are done again, and the 1.1 layout runs spread from 8.48 to 9.02 mW of clock
       power (6%), so a target within 2% of 8.48 mW could fail on noise. The 56 diodes were not in the
       first spare count of 450.
     - medium
     - The spare count includes ties and diodes (532). Clock power at most 9.2 mW and total at most
       48.5 mW, from the 1.1 spread and the spare flops.
     - power-ratio check, cell breakdown and sign-off ``goals`` on release 1.2; run record ``release_1_2``
   * - 18
     - No spare can mend SRAM-input hold. Every driven data and mask pin needs its delay cell (finding 11),
       and the hold WNS is 8 ps over its bar. An ECO that joins a changed signal at the macro pin, and not
       at its hold cell, fails hold with no delay cell to mend it.
     - medium
     - A changed signal into an SRAM data or mask pin is joined at the input of the pin's hold cell, and
       each cluster holds one dlygate4sd3_1.
     - hold of the changed bank's pins at both corners on the ECO trial; an edit wired straight to a macro
       pin is refused by the stage; run record ``eco_trial_1_2``

Checked and found sound: tied spare inputs and a shared tie cell under the timing and electrical checks
(constant nets); the project's clock script, which counts only pins that the clock reaches; the sign-off
``frozen`` check on ``base_layers``, which fails a moved or resized cell and passes a metal-only change; the
spare types against the layout's barred cells; area in the lane channels (a cluster is about 300 um2, under
1% of a channel's rows); the LEF, IR drop and taps, which the spares leave unchanged but for leakage; antenna
repair by layer change inside the lane channels. A risk to watch: an ECO's detailed routing can move
neighbouring wires, the SRAM clock drivers' among them, and a metal-only change cannot pad them again. The
clock checks on the ECO result show it.

Outcome on the release 1.2 layout (run records ``spares_1_2``, ``release_1_2`` and ``eco_trial_1_2``): the 56
spare flops are on the eight chains and reached by ``scan_en``, and the floorplan and scan check, the chain
trace and the scan shift pass on the release and on the ECO trial's netlist, where one spare flop is in use
(findings 14 and 15). Sign-off ``electrical`` and ``clocks`` and the project's clock check pass on the trial.
The trial patch changes 4 register inputs, one output and one new register out of 15,430 compare points, and
maps to 22 gates and one flop; ``equiv`` passes, and a patch whose logic has no spares in reach is refused
by the assignment (finding 16). The release holds 38,555 placed cells (532 of them spares) against 39,032,
8.28 mW of sustained clock power against 9.2 mW and 47.37 mW in all against 48.5 mW; a placement of the
clusters 25 um outside the pin halos gave 9.47 mW, over the target (finding 17). The trial reaches no SRAM
data or mask pin: the banks' hold is unchanged by it (worst +0.061 ns fast, +0.096 ns slow), and the rule
of finding 18 ran only on hand-written edits, where an edit onto a macro pin or onto a driver that is not a
hold cell was refused.

Release 2.0
-----------

The release 2.0 change (specification, section Release 2.0 targets) was reviewed in one pass, by reading, in
ordinary operation, at limits and mode changes and against the budgets, with the requirements, the plan, the
locked testbench, the release 1.2 run records and the slow- and fast-corner sign-off timing reports of the
release 1.2 layout as input. The plan was fixed as below.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - 19
     - Cutting long paths with a pipeline register or a narrower step per cycle fails the locked benches,
       which check exact cycle figures: 453 cycles a seed and 525 cycles of worst latency in the top-level
       runs, the refit's segment at hits + 43 with read data two cycles after the read, 268 edges from
       ``peak_start`` to ``peak_done``, and the seed table within 128 cycles, where a one-bit-a-cycle square
       root would take about 220. Registering ``hit_valid`` shifts every figure too.
     - high
     - The cycle behaviour stays that of release 1.2. Paths close by moving logic across existing stage
       boundaries, by arithmetic restructured at the same bits per cycle, by more units in parallel and by
       placement; the specification lists the boundary that takes each path group before the RTL work. A
       cycle figure changes only after three well-founded attempts, as a listed miss.
     - the locked top-level, refit, vote-array and seed-unit benches at 6.667 ns, unchanged; sign-off
       ``bench`` on the release
   * - 20
     - Half 0's hit-buffer read cannot reach the refit in its two fixed cycles: ``A_DOUT`` to
       ``half_capture[0][23]`` is +1.001 ns and ``half_capture[0][23]`` to ``a_slope_y[20]`` +0.626 ns at
       7.518 ns, so +0.150 and -0.225 ns at 6.667 ns. The sum, -0.075 ns, is 0.74 ns short of two stages at
       +0.333 ns, and moving the capture register to the pins alone moves the shortfall into the product
       stage.
     - high
     - The read and the first products are budgeted as one two-cycle path, with a summed slack of at least
       +0.666 ns; the floorplan brings the product stage between the halves or the halves together; the sum
       is recorded at the first placement.
     - ``scripts/hit_read_budget.tcl`` at the first placement and on the release layout; run records
       ``speed_grade_2_0`` and ``release_2_0``
   * - 21
     - Memory BIST at 150 MHz: the collars compare ``A_DOUT`` in the same cycle, +0.841 ns on the negative
       accumulator banks (128 endpoints) and +0.992 ns on half 0 at 7.518 ns, so -0.010 and +0.141 ns at
       6.667 ns, with the state flops already at the macros. None of the planned changes reaches this path.
     - high
     - ``A_DOUT`` is registered plainly at the pins and compared one cycle later, with the sequencer's strobes
       delayed one cycle; BIST stays within 6,000 cycles; the added flops are counted in the budgets.
     - sign-off ``slack`` in ``mbist``; the BIST unit bench and the final-netlist BIST simulation with its
       fault run
   * - 22
     - The power targets hold only for release 1.2's best layout: the 1.2 candidate with its clusters 25 um
       from the halos drew 9.466 and 48.569 mW, which scale to 10.67 and 54.77 mW at 150 MHz, over the
       10.4 mW clock target before any added register.
     - medium
     - The targets stay. Release 1.2's clock-tree settings are kept (inverter-pair stages, clusters 12 um
       from the halos, candidate clusters legalized at their stages); clock power is read after clock-tree
       synthesis, before routing, and the 2.0 additions are counted against the headroom.
     - ``make clock-power`` in the layout run records; ``make power-ratio`` on the release layout

Checked and found sound: the timing arithmetic (0.333 + 0.851 = 1.184 ns; 182 endpoints under it in
``func`` and in ``mbist``, none in ``shift``); the SRAM read into a capture register at the pins (about
0.89 ns left at 6.667 ns for the enable gate and wire); the port paths at 6.667 ns (``cand_in`` to stage 1
+1.35 ns, between the stages +2.38 ns, stage 2 to ``cand_out`` +1.71 ns, ``seg_ready`` +1.91 ns,
``hit_ready`` +0.79 ns, ``mbist_done`` at least +0.36 ns); reset recovery (+0.675 ns) and the crossings
(+5.1 ns); the seed unit's gate enable taken from its registered offer; the period-independent figures
(skew, insertion delay, SRAM leads, hold +0.0585 ns at ``A_BIST_MEN``); IR drop (about 18.2 and 19.3 mV at
1.25 times the virus power) and current density (about 0.81); the 41,000-cell goal (about 2,370 cells over
release 1.2); the bench's ``+period_ns`` argument, and the netlist benches, which run without timing
annotation.

Outcome on the release 2.0 layout (run records ``speed_grade_2_0``, ``release_2_0`` and ``eco_trial_2_0``): the
locked top-level, refit, vote-array, seed-unit and BIST benches pass unchanged at 6.667 ns, with 453 cycles a
seed, 525 cycles of worst latency and BIST in 5,650 cycles, so no cycle figure changed (finding 19). The
hit-buffer read and the refit's first products sum to +0.973 ns (half 0) and +1.395 ns (half 1) on the release
layout, over the +0.666 ns aim, but to -0.941 and -0.435 ns at its placement before repair; the product stage
placed between the halves made both cycles miss, so the macros stay (finding 20). Sign-off ``slack`` in ``mbist``
passes at +0.379 ns, and the collars' paths from ``A_DOUT`` no longer appear among the worst; the final-netlist
BIST and its fault run pass (finding 21). The clock network draws 10.14 mW after routing against 10.4 mW, with
release 1.2's tree settings, and 6.5 to 7.3 mW read after the tree on placement estimates (finding 22). The
ECO trial, which no finding covers, misses its setup bar on the release layout in three attempts and stands in
``signoff/pending``; clusters moved to the registers that it changes cost more cells than the goal leaves.

Release 2.1
-----------

The release 2.1 change (specification, section Release 2.1: the short-outline derivative) was reviewed in one
pass, by reading, in ordinary operation, at limits and mode changes and against the budgets, with the
requirements, the plan, the locked limits, and release 2.0's README, run records, specification, flow scripts,
floorplan check, CI script and Makefile as input. The die (2104.80 x 1443.96 um, 3,039,247 um2, 368 rows), the
tap coordinates from the grid script's rule (core top 1417.50 um, VDD ring 1422.0 to 1427.0 um; west taps
1082.97 and 360.99 um, VSS 30 um higher) and the macro stack (592.82 um left for two channels and the south
band, above the 95.12 um channel minimum) were recomputed and hold. The plan was fixed as below.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - 23
     - Spare clusters placed at the lanes' maximum search and radius registers repeat release 2.0's layout
       S1, which gave 41,161 placed cells, 0.699 ns of skew and 10.49 mW of clock power; S2, with one
       cluster moved, gave 41,044 cells and -0.011 ns of hold.
     - high
     - The extra cells came from the setup repair of a changed placement (812 against 339 buffers) and the
       skew from one tree buffer, and every derivative layout is a new placement; clusters are placed
       within 100 um of those registers, judged at the first full layout on cells, clock power, skew and
       hold, and release 2.0's places stand if the new ones cost a bar that the old ones meet.
     - first full derivative layout record; the derivative's release run; the ECO trial on the derivative
   * - 24
     - The derivative's core aspect (1.477) and starting utilization (53.2%) differ from the statement of
       work's 1.3:1 at 46%, so the floorplan check with the shared settings fails three items (utilization
       off by 0.072, aspect by 0.177, core height 1391.04 against 1580.04 um).
     - high
     - The statement of work's outline stays the requirement of ``jujuy_sf``; the derivative's outline is
       its own requirement in the specification's derivative section and its locked limits (die area,
       taps, 6.667 ns); the floorplan check holds each level to its own figures and eases neither.
     - ``make check-floorplan`` for both levels, and its failure on a damaged derivative DEF and on each
       level's DEF held to the other level's outline (CI)
   * - 25
     - Release 2.0's DEF cannot stay equal "while no input changes": its outline, pins and spare places sit
       in shared scripts (flow settings, the pin table, the cluster table) and the Makefile builds folders
       from ``TOP``, which is ``jujuy_sf`` for both levels, so ``make signoff`` would write one
       ``build/jujuy_sf/final.def`` twice and the period check would read one timing folder for both.
     - medium
     - One settings file per level holding release 2.0's present values for ``jujuy_sf``; a ``LEVEL``
       variable apart from ``TOP`` names the build, netlist, timing and sign-off folders; a clean-clone
       rebuild proves release 2.0's DEF (sha256 eb16dd6a...) before the derivative's layouts land, and the
       release run proves it again.
     - clean-clone rebuild of ``jujuy_sf`` with its DEF hash (run record ``short_outline_2_1``); the
       release run
   * - 26
     - The bars are kept unchanged while only two of eleven release 2.0 layouts met them (191 cells, 0.026
       ns of skew, 0.257 mW of clock power and 0.004 ns of hold to spare), and moving pins alone took one
       layout from 40,655 to 41,551 cells; the derivative moves every west and east pin, every band and the
       fill.
     - medium
     - The bars stay. The first step is one full derivative layout with release 2.0's settings, recording
       cells after repair, clock power after clock-tree synthesis, skew, hold and congestion, and the band
       heights are set from it; these figures are named as the derivative's main risk.
     - first full derivative layout record (run record ``short_outline_2_1``)
   * - 27
     - A derivative limits file that differs from release 2.0's only in taps, period and die area keeps
       ``max_delay_ns = 7.518``, so a crossing constrained at 7.0 ns would pass; and the ECO trial judged
       with the release 2.0 ECO configuration includes release 2.0's limits, whose north taps (y 1611.00 and
       1618.00 um) lie above the derivative's die top (1443.96 um), so ``ir`` fails.
     - medium
     - The derivative's locked limits set ``max_delay_ns = 6.667`` with the 6.667 ns core period; its ECO
       trial has its own configuration (``signoff/jujuy_sf_short_eco.toml``) that includes the
       derivative's limits and freezes the derivative's final DEF.
     - ``signoff validate`` on the locked file; the derivative ECO trial's sign-off

Checked and found sound: the die, rows and area against the goal (753 um2 under it); the north and west tap
coordinates and the floorplan check's tap pairing (30.8 um); north and south pin places unchanged; the bus
pins' 137 um range on the shorter west and east edges; static IR drop with the same current per strap over
straps 12% shorter. Corrected in the plan: the worst current density sits on the VDD Metal1 rails at the west
ring beside bus stage 1, not on a north strap, and is expected near 0.89 of the limit; skew is set by the SRAM
lead and the register spread, not by the tree's span. Not checked at review: CI time, which no run record
gave.

Outcome on the release 2.1 layouts (run records ``short_outline_2_1``, ``release_2_1`` and ``eco_trial_2_1``):
clean clones after the move to level settings and the release run rebuilt release 2.0's final DEF (finding 25).
Each level's floorplan check passes on its own layout, fails on the other level's outline and taps, and fails
on a damaged DEF of each level in CI (finding 24). The first full derivative layout gave 40,552 placed cells,
7.12 mW of clock power after the tree, 0.632 ns of skew and +0.081 ns of hold, with setup at +0.282 ns at
hit-buffer half 0's read; the release candidate holds half 0's read registers at its pins and repairs to lower
global-route margins, and meets cells, skew and hold with 447 cells, 0.066 ns and 0.025 ns to spare, but its
tree builder chose buffers and the clock network draws 11.41 mW, which stands in ``signoff/pending``
(finding 26). The clusters placed by query meet the cell goal where release 2.0's places on the same flow gave
41,387 cells, and release 2.0's full ECO trial passes on the derivative (finding 23). The derivative's ECO
configuration includes its own limits and its ``ir`` check passes on the trial's result (finding 27).

Release 2.2
-----------

The release 2.2 change (specification, section Release 2.2: the derivative's clock tree and scan inputs) was
reviewed in one pass, by reading, in ordinary operation, at limits and mode changes and against the budgets,
with the requirements, the plan, the derivative's locked limits, and release 2.1's README, run records,
pending list, level settings, clock-tree and ECO scripts and read-back script as input, and the layout tool's
notes and command help. The plan was fixed as below.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - 28
     - A tree accepted at 7.12 mW after the tree lands at 10.14 to 10.75 mW routed, since the routed clock
       network has come out 3.0 to 3.6 mW above the figure after the tree on four layouts (V8, SA, L6, Y3);
       at Y3's step the sustained total is 55.01 mW, over 55.0.
     - high
     - Screen at about 6.8 mW after the tree, and count a candidate only by its routed power from the
       power-ratio run.
     - the derivative's layout record (after-tree and routed power of each candidate: W6 6.42 and 9.52 mW);
       the release run
   * - 29
     - The layout tool's power test, proposed as a second lever, prices at most 2,048 cycles with glitches
       and port nets, lasts one tool session while each stage is its own session, and a window from the
       sustained run's start holds only reset and table loading (about 13,900 core cycles before the
       workload); its area-per-power price also moves register placement, on which every other bar rests.
     - high
     - The power test is dropped from the plan.
     - plan text; the tree settings alone met the power bars (run record ``short_outline_2_2``)
   * - 30
     - The slew aim, the builder's skew bound and the power prices are options that OpenROAD's commands lack;
       in the level settings file they would break the requirements' paragraph on tools, and
       ``flow/cts.tcl`` already passed the skew bound and slew aim outside ``tools/``. A change to the shared
       tools file reruns every stage of ``jujuy_sf`` (a shared port rule once changed its DEF).
     - medium
     - Plain values in the level file, tool-only options behind procedures in ``tools/layout_options.tcl``,
       the existing ones moved there too; a clean-clone rebuild shows ``jujuy_sf``'s DEF equal before
       derivative layouts land.
     - clean-clone rebuild of ``jujuy_sf`` at 32a5c13 (sha256 eb16dd6a...); the search of ``flow/``, which
       also moved the placer's seed and the repair behind case-analysis ports (run record
       ``short_outline_2_2``); the release run
   * - 31
     - The inverter-pair tree that the plan aimed at is the one that missed skew (0.632 and 0.613 ns) and half
       1's SRAM lead (0.286 ns) on SA and V10; the SRAM drivers' tap search follows buffers only, so in an
       inverter tree a driver taps only above the first inverter.
     - high
     - The tap search may follow inverter pairs (a net after an even number of inverters); the tree stage
       screens skew and leads; V8's tree stands if the lower-power tree misses skew or a lead after three
       attempts.
     - the derivative's layout record: inverter-pair trees (W1, W2) met skew and leads but not the cell goal,
       the release tree (W6) meets skew at 0.561 ns and leads at 0.340 to 0.386 ns; ``make check-clocks`` in
       the release run
   * - 32
     - Cells read at global route miss the ECO stage's buffers (V4 to V7 gained 354 cells after global
       route, against 447 cells of room), and hold read at the tree stage is the flow's figure; the plan
       also expected fewer hold buffers from inverter pairs, where release 2.0's inverter-pair tree needed
       1,732 and V8's buffer tree 1,493.
     - medium
     - Cells screened at global route at about 40,600 and counted on the final database; hold from sign-off's
       slack and electrical groups on each candidate; no promise of fewer hold buffers.
     - the derivative's layout record: inverter-pair trees needed about 500 more hold buffers and missed the
       cell goal (41,144 and 41,088); W6 40,877 on the final database, hold +0.064 ns at sign-off

Checked and found sound: the buffer at ``scan_in[3]``'s pin takes the 880 um wire off the model's pin, which
cures both the 0.0217 ns setup and 0.0202 ns hold differences; the ECO stage already reroutes the nets of new
cells; the added delay helps shift-mode setup and fast-corner hold; a 2x buffer's capacitance limit covers the
wire; the query must leave out the clock ports, whose nets the tree stage builds. The open figures (447 cells of room, 1.01 mW and 0.67 mW over the power bars, 1.27 mW more
clock power than release 2.0) match the records.

Outcome on the release 2.2 layouts (run records ``short_outline_2_2``, ``release_2_2`` and ``eco_trial_2_2``): the
clean clone after the shared changes and the release run rebuilt release 2.0's final DEF (finding 30). The
candidate screened after the tree at 6.42 mW came out at 9.52 mW routed, 3.10 mW higher, inside the range that
the plan used (finding 28). The inverter-pair trees met skew and the SRAM leads with the tap search that follows
inverter pairs, but not the cell goal; the release tree is one of 2x and 4x buffers, built without the data
paths, at 0.561 ns of skew and leads of 0.340 to 0.386 ns (finding 31). Counted on the final database, the
inverter-pair trees gave 41,088 and 41,144 cells with about 500 more hold buffers than release 2.1's tree, and
the release layout 40,877; hold came from sign-off on each candidate and missed on two of six (finding 32). The
power bars were met without the layout tool's power test (finding 29). The buffers beside the scan inputs took
their read-back to within 0.0011 ns.

Release 2.3
-----------

The release 2.3 change (specification, section Release 2.3: ECO readiness of level jujuy_sf) was reviewed in one
round by two readers working apart, by reading, in ordinary operation, at limits and changes and against the
budgets, with the requirements, the plan, the locked limits, and release 2.2's README, run records of releases
2.0 and 2.2, specification, level settings, flow and ECO scripts and sign-off configurations as input. The plan
was fixed as below.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - 33
     - The derivative's tree (no data paths, 0.14 ns slew aim) saved power only against a tree of 8x buffers;
       against inverter-pair trees at the 0.2 ns aim it cost 0.76 mW after the tree and 0.81 mW routed, which
       on ``jujuy_sf`` gives 10.95 mW against 10.4 mW and 55.15 mW against 55.0 mW.
     - high
     - ``jujuy_sf`` keeps release 2.0's tree settings; each candidate is screened at about 6.75 mW after the
       tree and judged by routed power; another tree is a candidate of its own.
     - tree-stage and routed clock power of each candidate (run record ``eco_ready_2_3``); the release run
   * - 34
     - The 0.37 ns SRAM lead aim alone took the derivative's skew up by 0.030 ns and its cells by 390; on
       ``jujuy_sf`` (0.026 ns of skew room, 191 cells) that breaks both, and ``jujuy_sf``'s leads already end
       inside the band.
     - high
     - ``jujuy_sf`` keeps the 0.36 ns aim; another aim only where a candidate ends with a port under 0.30 ns.
     - ``make check-clocks`` on each candidate and in the release run
   * - 35
     - Global-route margins of 0.30 and 0.34 ns and sizing-only repair already ran on this outline, so the
       plan's statement that none had was wrong.
     - medium
     - Sizing-only repair at 0.45 ns in the first layout; a lower margin with buffered ECO repair only as a
       candidate of its own, its margin derived again; the record corrected.
     - sign-off setup of each candidate (run record ``eco_ready_2_3``)
   * - 36
     - S2 is the layout that the derivative's spare rules give on release 2.0's placement, and it missed hold
       at sign-off (-0.011 ns at SRAM BIST pins, +0.058 ns in the flow); deferring the cause spends the first
       attempt on a database known to fail.
     - medium
     - The cause is found first, on S2 rebuilt from c5aba48, and its remedy goes into the first layout.
     - run record ``hold_gap_2_3``; sign-off hold of each candidate
   * - 37
     - The hold repair lives in shared scripts; a margin there changes the derivative, whose BIST inputs are
       hold-critical, and its DEF would leave 87b57a54... with only the release run to show it.
     - medium
     - The remedy is a level option that the derivative leaves unset; a clean-clone rebuild of
       ``jujuy_sf_short`` shows its DEF equal after the commits that touch ``flow/`` and before a ``jujuy_sf``
       layout built on them is judged.
     - clean-clone rebuilds of d2bae99 and d42913f (run record ``eco_ready_2_3``); the release run
   * - 38
     - ``scan_in[3]``'s model read 13.8 to 18.7 ps off flat timing on ``jujuy_sf``'s layouts against the 20 ps
       tolerance, and a new placement restitches the chains.
     - medium
     - ``jujuy_sf`` also takes buffers beside input pins whose first cell stands over 400 um away, counted
       in the cell budget.
     - the read-back of the release 2.3 hand-off
   * - 39
     - ``make compare-lef`` compares the derivative with the current ``jujuy_sf`` and ignores y on the west
       and east edges, so it cannot show a new ``jujuy_sf`` abstract equal to release 2.0's.
     - medium
     - ``make compare-lef`` builds release 2.0's abstract from 4827a42 and compares ``jujuy_sf``'s with it,
       SIZE, pins and shapes, and fails on a copy with one pin moved.
     - ``make compare-lef`` in the release run
   * - 40
     - The README lists the SRAM lead band as a target, but the clock check printed it as an aim and never
       failed on it.
     - low
     - The clock check fails on a lead outside the band at the slow corner, unless the level's row stands in
       the pending list, and ``make signoff`` runs it on a damaged copy, where it must fail.
     - ``make check-clocks`` and ``make check-clocks-damaged`` in the release run

Outcome on the release 2.3 layouts (run records ``hold_gap_2_3``, ``eco_ready_2_3``, ``release_2_3`` and
``eco_trial_2_3``): the cause of S2's hold gap was found first (finding 36), and it was not a margin but the
flow's extraction, whose vias had a tenth of the technology LEF's resistance; a uniform margin that covered it
would have buffered about 380 SRAM pins, so the remedy became a level option that times the ECO stage on
sign-off's parasitics, left unset for the derivative, whose final DEF clean clones rebuilt equal after each
commit that touched ``flow/`` (finding 37). ``jujuy_sf`` kept release 2.0's tree (finding 33): the release
layout read 6.45 mW after the tree and 9.42 mW routed. The lead aim stayed at 0.36 ns until a candidate ended
with ports at 0.267 and 0.277 ns; the release aims at 0.38 ns, which ended every port at 0.319 to 0.371 ns and
lowered skew to 0.499 ns (finding 34). Sizing-only repair on the global routes took the setup repair's
repeaters from 837 to 511 and the placed cells to 40,300 (finding 35). The scan inputs' buffers went in
(finding 38). ``make compare-lef`` found the new abstract equal to release 2.0's and failed on the damaged
copy (finding 39), and the clock check failed on its damaged copy in both levels' runs (finding 40); read on
the corrected extraction, the derivative's leads end at 0.427 ns, which stands in the pending list. Two causes
that no finding foresaw came to light: five SRAM drivers without an early tree net in reach, answered by a
buffer of their own beside the trunk, and the ECO stage's timing check reading the kit's newer cell views
where sign-off reads the platform's copies.
