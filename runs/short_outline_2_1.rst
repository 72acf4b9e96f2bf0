Short-outline derivative: levels and layouts
============================================

These runs moved release 2.0's outline, pins, taps and spare places into one settings file per level, proved
that release 2.0's layout is unchanged by the move, and took the derivative ``jujuy_sf_short`` from its first
full layout to its release candidate (V8). Every layout ran the flow from synthesis to the final database at
eight threads; sign-off figures come from ``signoff run signoff/jujuy_sf_short.toml --only
slack,clocks,electrical`` on that database (slow corner for setup, fast corner for hold, every mode), clock
figures from ``flow/check_clocks.tcl`` (final stage, mode ``func``, slow corner), cell classes from
``scripts/cell_breakdown.py``.

Release 2.0's layout after the move
-----------------------------------

The outline, band heights, pin table, tap shares and spare cluster table moved into ``flow/levels/jujuy_sf.tcl``
(commit 6c82612), and the flow options of the derivative followed (commits d1835e6 to 0362ff3), each inert for
``jujuy_sf``. Each time a clean clone built ``jujuy_sf`` from an empty build folder at eight threads with
``make finish``::

   6c82612  final.def sha256 eb16dd6a80e051e681c364aa20720a0f25f40fc0b45e4a7725d54f55476c048d  (77 s)
   0362ff3  final.def sha256 eb16dd6a80e051e681c364aa20720a0f25f40fc0b45e4a7725d54f55476c048d  (87 s)

Both equal release 2.0's final DEF.

Bands of release 2.0
--------------------

``scripts/band_utilization.py`` on release 2.0's final DEF cuts the core at the macros' edges. Cells: placed
standard-cell area over free area (the band less macros and halos). Routing: signal wire on Metal2 to Metal5
over the tracks' length.

.. list-table::
   :header-rows: 1

   * - band
     - height (um)
     - cells
     - routing
   * - north band
     - 123.85
     - 45%
     - 18%
   * - lane row 0 channel
     - 218.35
     - 57%
     - 17%
   * - lane row 1 channel
     - 218.35
     - 61%
     - 16%
   * - south band
     - 347.76
     - 19%
     - 11%

The south band is the least used by cells and by wire. Cut by the whole 189 um it would hold its cells at about
42%, still under the channels, so the derivative takes the 189 um from it alone and keeps the other bands (south
band 158.76 um, channels 215.46 um between the banks' rows, north band 80 um).

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - flow setup / hold (ns)
     - sign-off setup / hold (ns)
     - placed cells
     - skew (ns)
   * - A0
     - release 2.0's flow and clusters by query, south band 158.76 um
     - stopped at global route: -0.343 on the routes of the repaired design
     -
     -
     -
   * - SA
     - A0 with a second repair on the new global routes (first full layout)
     - +0.270 / +0.069
     - +0.282 / +0.081
     - 40,552
     - 0.632
   * - SB
     - SA, both halves' capture registers in a region of the north band under their pins
     - -0.458 / +0.073
     - not run
     - not counted
     - 
   * - SB2
     - SB with the collars' read registers in the regions too
     - stopped at global route: -0.140 after the second repair
     -
     -
     -
   * - SC
     - SA, the registers behind both halves' data pins held under those pins
     - +0.467 / +0.067
     - +0.277 / +0.055 (electrical fails)
     - 41,407
     - not run
   * - V1
     - SC, the ECO stage sizing to 0.60 ns
     - +0.518 / +0.067
     - +0.253 / +0.055
     - 41,407
     - 0.676
   * - V2
     - V1 with half 0's registers alone held
     - +0.487 / +0.071
     - +0.471 / +0.071
     - 41,612
     - 0.506
   * - V3
     - V2, global-route repair to 0.40 ns
     - +0.474 / +0.071
     - +0.493 / +0.078
     - 41,602
     - 0.524
   * - V4
     - V2, global-route repair to 0.35 ns
     - +0.084 / +0.071
     - +0.112 / +0.069
     - 40,761
     - 0.545
   * - V7
     - V4, the ECO stage repairing to 0.60 ns with buffers as well
     - +0.435 / +0.068
     - +0.500 / +0.069
     - 41,115
     - 0.544
   * - V8
     - V7 with the global-route repair to 0.30 ns (release candidate)
     - +0.410 / +0.072
     - +0.464 / +0.075
     - 40,553
     - 0.534
   * - V9
     - V8 with release 2.0's cluster places
     - +0.384 / +0.070
     - not run
     - 41,387
     -
   * - V10
     - V8 without holding half 0's read registers
     - +0.282 / +0.071
     - +0.310 / +0.065
     - 40,403
     - 0.613
   * - V11
     - V8 with half 0's read registers and their gates moved under the pins after global placement
     - +0.361 / +0.070
     - +0.188 / +0.074
     - 41,386
     - 0.662
   * - V14
     - V8 with half 0's capture registers alone held, its collar's read registers left to the placer
     - +0.370 / +0.070
     - not run
     - 41,686
     -
   * - V16
     - V8 with the held registers spread over eight rows instead of four (a change not kept)
     - +0.268 / +0.071
     - not run
     - 41,602
     -
   * - V15
     - V8, as V13 but only for lone buffers over 500 um from their pin (5 more port buffers)
     - +0.435 / +0.070
     - not run
     - 41,472
     -
   * - V13
     - V8, each port whose lone buffer stands over 50 um from its pin given a buffer at the pin (after the
       release run, for the hand-off read-back of ``scan_in[3]``)
     - +0.455 / +0.071
     - not run
     - 41,060
     -

Bars: setup at least +0.333 ns, hold at least +0.050 ns, at most 41,000 placed cells with the 608 spares,
skew at most 0.6 ns.

First full layout (SA)
----------------------

.. image:: short_outline_first.png

A first attempt (A0) stopped at global route: the repair on the global routes had left the hit buffer's read
into ``half_capture[0][21]`` at +0.221 ns, and routing the repaired design again took it to -0.343 ns. The
global-route stage now repairs once more on the new routes where setup misses there, and routes only the
changed nets again; ``jujuy_sf`` meets setup on its new routes and skips it. SA is A0 with that repair.

Cells after repair, by class (40,552 placed, 39,944 without the 608 spares)::

   synthesized standard cells            31628
     removed in layout                    -932
     added: spare cells                             608
     added: clock-gate copies                        75
     added: clock tree buffers                     1207
     added: SRAM clock drivers and lead buffers      22
     added: hold buffers                           1539
     added: port buffers                            407
     added: scan_en tree                            948
     added: tie cells                               337
     added: antenna diodes                           16
     added: repeaters: setup repair                 821
     added: repeaters: fanout                       942
     added: repeaters: slew, capacitance and length   2439
     added: other                                   495

Clock power after the tree, before routing (``make clock-power``, sustained run, typical corner, placement
estimates): 7.12 mW, against 7.33 mW on release 2.0's first candidate.

Clocks: insertion delay 1.830 ns, port registers +0.083 ns from the mean, skew 0.632 ns over 6,395 sinks
(from lane 3's positive bank's BIST clock pin to ``u_core.u_refit.held_secant[15]``), over the 0.6 ns bar. The
registers arrive between 1.420 and 1.724 ns and the SRAM pins between 1.092 and 1.287 ns; against the mean of
their own registers the SRAM leads run from 0.286 ns (half 1, under the 0.3 ns aim) to 0.379 ns.

Worst setup by group at sign-off (mode ``func``, slow corner): ``core_clk`` +0.282 ns, half 0's read into
``half_capture[0][22]``, then four more of its capture registers at +0.300 to +0.441 ns; ``asynchronous``
+1.139 ns (core reset to the seed table); ``path delay`` +5.073 ns (``rst_n`` to the AHB slave's
synchronizer); ``fabric_clk`` +5.744 ns. Hold +0.081 ns at the fast corner. Hit-buffer read and products
(``scripts/hit_read_budget.tcl``, sign-off's parasitics): half 0 read +0.282, products +0.591, sum +0.873 ns,
capture registers up to 1,464 um from the data pins; half 1 +0.483, +0.815, +1.298 ns, within 138 um.

Congestion: the final global route left 63 gcell edges over the adjusted capacity, all with free tracks, none
short of tracks; the tightest area, (518.4, 720.0) um over lane 0's negative bank, where only Metal5 and
TopMetal1 cross, is at 114% of what detailed routing can fill, and 0.1% of the die is over 100%. On the routed wires (``scripts/routing_map.py``,
28.8 um tiles) 7.6% of the tiles use over 30% of their Metal2 to Metal5 tracks, 1.2% over 40% and none over
50%; the fullest sit at bus stage 2 and at the spine's north end.

.. image:: short_outline_first_routing.png

Bands on SA's final DEF: north band 51% of its free area and 21% of its tracks, channel rows 57% and 58% with
18% and 15%, south band 33% and 22%. The south band stays the least used by cells, and its routing is the
north band's, so the heights stand.

From SA to the release candidate
--------------------------------

SA met the cell goal and hold, and missed setup (half 0's read), skew and one SRAM lead.

- Half 0's capture registers. Half 0 sits in the north-west corner and the refit in the east column; the
  placer pulled the capture registers toward the refit, 1,464 um from their pins, where the read has about
  1 ns after the macro's access time and the products after them a whole cycle. A region for the capture
  registers under the halves (SB) left the collars' read registers 250 um south and the data pins' nets at
  0.1 pF, and the read missed by 0.458 ns; with the read registers in the region too (SB2) the read still
  missed at global route, since one box lets a bit's registers stand 500 um from its own pin. Holding each
  bit's read and capture registers in the rows under its own pin through global placement (SC) took the read
  off the worst list.
- The products then carry the wire. On SC the lane 0 collar gate's enable from the BIST command came out worst
  at sign-off (+0.277 ns) on buf_1 drivers with 1.1 ns slews, which the flow read at +0.514 ns; the ECO stage's
  sizing margin of 0.46 ns let it pass. Sizing to 0.60 ns (V1) with both halves held left 0.253 ns and
  0.676 ns of skew; holding only half 0's registers (V2), whose capture registers had been the far ones, met
  setup (+0.471 ns), hold and skew, at 41,612 placed cells.
- Cells. V2's global-route repair inserted 1,142 buffers and rebuilt 543 cones of logic for 90 endpoints
  under its 0.45 ns margin, mostly the refit's products, and the second repair 310 more; SA's inserted 286.
  A margin of 0.40 ns (V3) kept the count (41,602); 0.35 ns (V4) took it to 40,761 but left setup at
  +0.112 ns (``hit_valid`` to the intake and half 0's products). The ECO stage sees the extracted routes, so
  V7 let it add buffers as well as sizes at 0.60 ns: 41,115 cells at +0.500 ns. V8 takes the global-route
  repair down to 0.30 ns, the specification's own margin for that stage (section Setup repair margin), and
  leaves the rest to the ECO stage: 40,553 placed cells, +0.464 ns of setup and +0.075 ns of hold at sign-off.

V8, the release candidate
-------------------------

Cells by class (40,553 placed, 39,945 without spares): removed -966, clock-gate copies 53, clock tree buffers
1,222, SRAM drivers 16, hold buffers 1,493, port buffers 351, scan_en tree 944, tie cells 336, antenna diodes
11, setup repair 868, fanout 940, slew, capacitance and length 2,526, other 523.

Clocks: insertion delay 1.986 ns, skew 0.534 ns, port registers +0.133 ns, SRAM leads 0.325 to 0.372 ns over
their registers. Clock power after the tree, before routing: 8.20 mW. The tree builder, with release 2.0's
settings, built this tree of buffers alone (559 buf_8, 380 buf_2, 139 buf_16), where SA's and release 2.0's
trees paired inverters; the routed figure is in the release record.

Worst setup at sign-off: ``core_clk`` +0.464 ns, half 1's read into its capture registers. Hit-buffer read and
products: half 0 +0.576, +0.528, sum +1.104 ns, capture registers within 61 um of their pins; half 1 +0.464,
+0.592, +1.056 ns, within 150 um. Bands: north band 55% and 21%, channel rows 56% and 48% with 16% and 13%,
south band 49% and 27%. Congestion: 65 gcell edges over the adjusted capacity, all with free tracks; 0.2% of
the die over 100% at global route; on the routed wires 1.3% of the tiles over 40% of their tracks and 0.05% over
50%.

.. image:: short_outline_v8_routing.png

Spare places
~~~~~~~~~~~~

The clusters stand by query (specification, section Spare places of the derivative): lanes 0 and 1's channel
clusters at their channel centres, 58 um from the lanes' maximum search registers; lanes 2 and 3's at those
registers, 293 and 341 um from their channel centres; each spine cluster at its lane's radius registers. The
peak cluster's point fell inside lane 3's positive bank and its halo, so it took the nearest clear place,
71 um off. V9 is V8 with release 2.0's places on the same outline and flow: 41,387 placed cells, over the goal
that V8 meets, so the query's places stand. V9's sign-off timing was not run.

After V8: clock power and the read-back
---------------------------------------

V8's routed clock network draws 11.41 mW and its sustained run 55.67 mW (limits 10.4 and 55.0 mW). Its tree is
one of buffers (559 buf_8, 380 buf_2, 139 buf_16), 8.20 mW after the tree, where SA's and release 2.0's paired
inverters (7.12 and 7.33 mW): the tree builder, with release 2.0's settings, chose buffers on every layout
that placed half 0's read registers under its pins (SC, V1 to V4, V7 to V9, V11) and inverters on those that did not (SA,
V10). V10 and V11 were the attempts at the power targets:

- V10, without the held registers and with V8's margins: 10.16 mW and 54.40 mW, both met, with an inverter
  tree identical in its cells to SA's; setup +0.310 ns at half 0's read (capture registers 1,462 um from their
  pins), skew 0.613 ns and half 1's SRAM lead 0.286 ns miss.
- V11, the registers and the gates in front of them moved under the pins after global placement, so that the
  rest is placed as in SA: a buffer tree again (667 buf_2, 260 buf_8), 10.54 and 54.83 mW; setup +0.188 ns at
  the peak unit, skew 0.662 ns and 41,386 cells miss.
- V14, after the release run, held half 0's capture registers alone (a change to the held-register step that
  was not kept) and left its collar's read registers to the placer: a buffer tree again (652 buf_2, 290 buf_8)
  and 41,686 placed cells; it was stopped before sign-off timing.
- V16 spread the held registers over eight rows under the pins instead of four, in case the builder's choice
  followed the room left in the rows beside them: a buffer tree again (636 buf_2, 246 buf_8), 41,602 cells
  and +0.268 ns in the flow; stopped before sign-off timing.

The power targets stand in ``signoff/pending`` with V8's figures, since every other bar holds only there.

The release run's hand-off read-back of the derivative found ``scan_in[3]``'s timing model 0.022 ns off flat
timing, over its 0.02 ns tolerance (run record ``release_2_1``). V13 gave every port whose one buffer stands
over 50 um from its pin a buffer at the pin, in the clock-tree stage: 554 port buffers against 351 and 41,060
placed cells, over the goal, so V8 stays and the read-back stands open. Applied to ``jujuy_sf``, the same rule
changed its final DEF (sha256 4aca0ce9...). V15 applied it only to lone buffers over 500 um from their pin, as a
setting of the derivative alone (``jujuy_sf`` rebuilt to its release DEF): 5 more port buffers, but the repairs
that follow from the changed tree stage added 327 hold buffers and 497 fanout repeaters, and the layout came out at
41,472 placed cells. Neither rule was kept.

