Clock gates at the leaves
=========================

.. image:: gate_copies.png
   :width: 600

The first clock trees were built on the first full-size placement (37,548 placed instances, 21 clock gates
on the core clock, from the RTL as it stood before commit 83b726b) and taken through routing and extraction
with ``flow/cts.tcl`` to ``flow/finish.tcl``. The specification counts clock gates and the 40 SRAM clock pins as
sinks of the core tree, with registers, in the 0.6 ns skew.

Cause
-----

Synthesis gives one clock gate a unit, up to 1,190 registers behind one gate, and the tree builder places
such a gate at the top of its branch, a whole subtree ahead of its registers. The stock tree builder warned
that the core clock reached a clock gate 1,324.3 ps before its last register (its line is in
``tools/clock_tree_excerpts.txt``).

Copying each gate until every copy drives at most five registers within 40 um put the gates one cell ahead,
but the builder then gave each copy's net a buffer of its own (gates up to 0.6 ns ahead), until the copies'
nets were named to it as skip nets. The first routed layout still missed, by the SRAM clock drivers::

   FAIL  skew 0.663 ns over 7226 sinks, from u_core.u_votes.g_lane[0].u_lane.u_bank_pos.u_macro_B_clock_driver/CLK
         to u_core.u_intake.u_rt1.u_collar.state[4]$_DFF_PP0_/CLK, limit 0.60 ns

A bank's clock is gated by its lane, so its SRAM pins hang on a copy of the lane gate. With the pins 0.3 ns
ahead of the register mean, that copy's own clock pin led by 0.54 ns.

Fix
---

- Every core clock gate is copied to the leaves; a gate behind another gate (the bank collars behind the lane
  gates) takes at most two registers, since the two gate delays add up.
- Each gated SRAM clock pin gets a gate copy of its own, which drives 4 fF and switches in about 0.17 ns, and
  aims 0.25 ns ahead of the register mean instead of 0.3 ns. Ungated SRAM ports keep a buffer and 0.3 ns.
- TopMetal1, the only upright layer over the banks, keeps its full global-route capacity; at 85% it showed a
  false overflow of 5 to 28 edges with free tracks.

Results
-------

Slow corner, extracted, mode func, from ``flow/check_clocks.tcl``:

.. list-table::
   :header-rows: 1

   * - tree
     - skew over all sinks (ns)
     - gate lead, worst (ns)
     - SRAM lead (ns)
     - registers from the mean (ns)
   * - stock tree, 21 gates (placement estimate)
     - over 1.3
     - 1.32
     - not hooked up
     - not measured
   * - gate copies, SRAM ports at 0.3 ns
     - 0.663 (fails)
     - 0.540 (SRAM gate copies)
     - 0.05 to 0.35
     - -0.112 to +0.124
   * - one gate copy a gated SRAM pin, 0.25 ns
     - 0.571
     - 0.486
     - 0.18 to 0.35
     - -0.109 to +0.094

The last layout met setup by 0.746 ns and hold by 0.056 ns (both corners, the router's own extraction), with
no global-route overflow and no router violation. The fast corner's skew was 0.259 ns.

Not checked here
----------------

No sign-off run, KLayout DRC or LVS. The SPEF is the kit's single extraction model at both corners.
