Release bars on the signed-off layout
=====================================

The layout of commit 7deec1e (frozen RTL ef3e9f3, 6 um TopMetal1 straps) was judged with the release bars,
after the locked limits had taken over the supply taps and gained the die-area goal. Nothing stood in
signoff/pending. The run took 12 minutes on 8 cores::

   signoff run signoff/jujuy_sf.toml --release -j 8 --out build/signoff/release1

Result
------

It passed at the first attempt, so no class of failure had to be fixed::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        63 of 63 items passed, 235 s
   PASS  clocks       24 of 24 items passed, 334 s
   PASS  ir           2 of 2 items passed, 657 s
           note: static, with ideal supplies: VDD at the 5 points of power.sources; VSS at the 5 points of power.sources
   PASS  rtl          7 of 7 items passed, 678 s
           note: not a full proof: 59 of 21509 compare points rest on 20000 random cycles (u_core.u_refit.a_radius_secant[10], ...
   PASS  mutants      2 of 2 items passed, 729 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: ... die_area_um2=3.4371e+06 ... power_mw=109.47 period_ns=7.518 setup_slack_ns=0.82203 hold_slack_ns=0.06921 ...
   SIGNOFF PASS jujuy_sf: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - bar
   * - setup slack, slow corner, every mode
     - +0.822 ns
     - 0
   * - hold slack, fast corner, every mode
     - +0.069 ns
     - 0
   * - die area
     - 3,437,100 um2
     - at most 3,440,000 um2
   * - power of the virus workload
     - 109.5 mW
     -
   * - mutants caught (first draw)
     - 27 of 30, 14 of 20 in control logic
     - 85%, 70%

What the pass leaves out
------------------------

The run's notes name what it did not judge, and each is followed up in a record of its own:

- The drc check ran without the kit's extra rules and without density, as for any release over 10,000 cells.
  The full deck ran once on this layout (run record ``drc_full_deck``).
- The rtl check rests 59 compare points of the refit's first product stage on random cycles (run record
  ``equivalence``).
- The mutant survivors of this draw and two more (run record ``mutants``).
- The SRAM macros are black boxes to DRC and LVS.
- Power activity comes from a simulation without cell delays, so glitch power is not in the 109.5 mW.

Libraries of the flow and of sign-off
-------------------------------------

The flow times with the kit's standard-cell library (revision 0.1.4), while sign-off reads the flow
platform's copy (revision 0.1.3). On the worst register-to-register path the kit's release is 0.22 ns slower
(slack +0.605 ns against +0.822 ns, same SPEF; run record ``margins``), so the flow closes against the more
pessimistic of the two and the margin at sign-off is at least as large as the flow reports.
