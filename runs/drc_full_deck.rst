Full DRC deck
=============

Sign-off's drc check leaves the kit's extra rules out of a release of over 10,000 cells, and the everyday
configuration does the same (``[decks] extra_rules = false``), so the extra rules had never run on this block.
The drc check was run once with them, on the layout of commit 7deec1e that the release check judged (run record
``release_check``), from a copy of the configuration that differs only in that key::

   make drc-full-deck
   # sed -e 's/^extra_rules = false$/extra_rules = true/' signoff/jujuy_sf.toml > build/jujuy_sf_full_deck.toml
   # signoff run build/jujuy_sf_full_deck.toml --only drc -j 1 --out build/signoff/drc_full_deck

The run took 71 minutes on one core and 6.0 GB of memory; the maximal rule set alone took 56 minutes. The
input hashes in its report equal those of the release check (``final.def`` 961691d0..., ``final.gds``
046ada41...).

Result
------

No marker in any part of the deck::

   Number of DRC errors for maximum rule set: 0
   KLayout DRC run for maximum ruleSet completed in 3366.65 seconds
   PASS  drc          3 of 3 items passed, 4248 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x16_c2_bm_bist, RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked

.. list-table::
   :header-rows: 1

   * - part
     - rules
     - markers
   * - front end and back end, tiled
     - main deck
     - 0
   * - wells
     - nwell and nbulay tables
     - 0
   * - maximal rule set
     - extra rules
     - 0
   * - all
     - 862
     - 0

Nothing had to be fixed in the flow scripts. The everyday and release configurations keep
``extra_rules = false``, with this record as the evidence for the extra rules; a layout change calls for a new
run of ``make drc-full-deck``.

Not checked
-----------

- Density: the block carries no metal or active fill, which the chip adds over its whole area, so the kit's
  density rules were not run.
- The SRAM macros are the kit's black boxes; only spacing to them and shorts to their metal are checked.

Release 1.1
-----------

The same check ran once on the release 1.1 layout, from a copy of the configuration that differs only in that
key and in the layout folder (``build/t9``, the trial that chose the ECO stage's pad rule, whose final DEF has
the sha256 of the release run, 223fe79a...)::

   sed -e 's/^extra_rules = false$/extra_rules = true/' -e 's|^layout = "build/jujuy_sf"$|layout = "build/t9"|' \
       signoff/jujuy_sf.toml > build/t9_full_deck.toml
   taskset -c 8-14 signoff run build/t9_full_deck.toml --only drc -j 1 --out build/signoff/drc_full_deck_t9

It took 65 minutes (15:25 to 16:30 UTC) on one core, 4.7 GB at most; the maximal rule set alone took 51
minutes. Its GDS (34fefa14...) differs from the release run's (0628c219...) in 1,620 bytes, all of them dates in
the library and structure headers (BGNLIB and BGNSTR records), so the layout judged is the released one::

   Number of DRC errors for maximum rule set: 0
   KLayout DRC run for maximum ruleSet completed in 3085.76 seconds
   PASS  drc          3 of 3 items passed, 3917 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x16_c2_bm_bist, RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked

No marker in any part of the deck (main deck tiled, wells, extra rules). Density stays unchecked, as above.

Release 1.2
-----------

The same check ran once on the release 1.2 layout, in the clean clone of the release candidate (commit
``24fb9fe``, whose final DEF has the sha256 of the release run, 40a5d0e5...)::

   sed -e 's/^extra_rules = false$/extra_rules = true/' signoff/jujuy_sf.toml > build/jujuy_sf_full_deck.toml
   taskset -c 14 signoff run build/jujuy_sf_full_deck.toml --only drc -j 1 --out build/signoff/drc_full_deck

It took 73 minutes on one core. Its GDS differs from the release run's in 2,442 bytes; read record by record,
the two files have the same 5,752,812 records once the dates of the BGNLIB and BGNSTR records are set aside::

   PASS  drc          3 of 3 items passed, 4404 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x16_c2_bm_bist, RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked

The deck ran 862 KLayout rules with no marker. Density stays unchecked, as above.

Release 2.2's derivative layout
-------------------------------

``make drc-full-deck LEVEL=jujuy_sf_short`` on the derivative's release 2.2 layout (final DEF sha256
87b57a54...), one core, 2,897 s: 862 KLayout rules, 0 markers; the SRAMs are black boxes and density is not
checked, as on the earlier layouts (run record ``release_2_2``).

Release 2.3's layout of jujuy_sf
--------------------------------

``make drc-full-deck LEVEL=jujuy_sf`` in the clean clone of the release run (commit 64a1fed, final DEF sha256
add811ff...), one core beside the release's hand-off, 3,268 s: 862 KLayout rules (540 back end, 272 extra, 41
front end, 9 wells), 0 markers; the SRAMs are black boxes and density is not checked, as on the earlier layouts::

   Number of DRC errors for maximum rule set: 0
   PASS  drc          3 of 3 items passed, 3268 s
