Cells added by layout
=====================

Synthesis of the frozen RTL (commit ef3e9f3) gives 30,380 standard cells and the 12 SRAM macros. The routed
layout of the flow at commit 7deec1e holds 42,036 placed standard cells, fillers not counted. This record counts where
the 11,656 extra cells come from, to replace the planned figure with one that is derived from the layout.

The count compares the synthesized netlist with the final one by instance name. A synthesized cell that is
still present keeps its name; every other cell of the final netlist was added by a layout stage, and the stage
is known from the name that it gives its cells. Hold buffers are traced through any chain of added buffers
to the pins that they finally drive.

::

   python3 scripts/cell_breakdown.py build/jujuy_sf/synth/jujuy_sf.v build/jujuy_sf/final.v

Cells by origin
---------------

.. list-table::
   :header-rows: 1

   * - cells
     - count
     - stage and reason
   * - synthesized standard cells
     - 30,380
     - four vote lanes; the refit, seed unit and BIST are larger than first estimated (specification, Units)
   * - removed
     - -1,324
     - synthesis buffers and inverters (1,281) taken out by design repair, and 23 clock gates replaced by their copies
   * - clock-gate copies
     - 1,766
     - every core clock gate copied to the leaves, five registers a copy within 40 um (clock tree stage)
   * - clock tree buffers
     - 473
     - core, fabric and scan trees, with the hand-built trunk
   * - SRAM clock drivers
     - 117
     - one gate copy or buffer for each of the 40 SRAM clock pins, and the delay buffers that set their lead
   * - hold buffers
     - 2,005
     - fast-corner hold repair; by endpoint in the table below
   * - port buffers
     - 146
     - one buffer at every digital input and output
   * - scan enable tree
     - 729
     - the scan stage's buffer tree for scan_en, which drives 6,011 scan flops and 1,799 clock gates; design repair
       adds about 850 more on it, counted with the repeaters
   * - tie cells
     - 1,691
     - design repair gives each tied SRAM pin a tie cell of its own: byte masks, unused data inputs, the DLY pins
   * - antenna diodes
     - 22
     - antenna repair after global routing
   * - repeaters, setup repair
     - 4,188
     - timing repair after placement, the clock tree and global routing
   * - repeaters, fanout
     - 723
     - fanout limit of 8 in the library
   * - repeaters, slew, capacitance and wire length
     - 1,120
     - electrical repair
   * - **placed standard cells**
     - **42,036**
     -

Of the tie cells, 1,024 hold the 2-port banks' port A data and byte-mask inputs and their BIST copies low,
since port A only reads, and 256 hold the banks' port B BIST byte masks high.

Hold buffers by endpoint
------------------------

.. list-table::
   :header-rows: 1

   * - endpoint class
     - hold buffers
   * - SRAM inputs only
     - 1,373
   * - SRAM inputs together with logic or flops
     - 49
   * - data inputs of flops
     - 261
   * - output ports (the candidate bus, whose two-cycle path has a minimum output delay)
     - 232
   * - scan inputs of flops
     - 50
   * - logic
     - 39
   * - a reset pin
     - 1

The SRAM inputs take most of the hold buffers, because their hold times at the fast corner (up to about
0.2 ns) come on top of a clock that reaches the macro 0.12 to 0.31 ns ahead of the registers that drive it.
Most of them sit on the data inputs of the banks (port B, functional and BIST) and the hit buffer, whose
registers are next to the macro.

Planned figure
--------------

The plan counts about 32,000 cells as placed: about 30,000 of logic, and 4,000 to 8,000 added by hold repair,
the clock tree and repair. The specification corrected this to about 36,000 at first synthesis. Synthesis
meets the logic figure, but the layout adds 11,656, mainly from sources that the estimate did not count: the
gate copies that meet the clock skew (1,766), one tie cell for each tied SRAM pin (1,691), hold repair at the
SRAM inputs (about 1,400) and the scan enable tree (729). The planned figure as placed is therefore corrected
to about 42,000, the count of this layout. Nothing is padded: every added cell is one of the classes above,
and no function was cut.
