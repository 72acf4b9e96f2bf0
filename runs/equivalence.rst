Equivalence of the routed netlist
=================================

The sign-off compares the routed netlist with the RTL register by register. On the signed-off layout (6 um
straps, ``power_ir``) it proved all outputs, clocks, resets and macro inputs, and all but 59 of the
registers' next states::

   rtl  registers  5987 of 6046 registers' next states proved equal to the RTL
   not a full proof: 59 of 21509 compare points rest on 20000 random cycles (u_core.u_refit.a_radius_secant[10],
   u_core.u_refit.a_radius_secant[11], u_core.u_refit.a_radius_secant[12] and 56 more)

The 59 points are the upper bits of the four products in the refit's hit pipeline: ``a_slope_y[21:6]``
(slope times y), ``a_radius_secant[24:7]`` (radius times secant), ``d_y_residual[25:6]`` (y times residual)
and ``d_y_square[16:12]`` (y squared). Its folder's ``points.txt`` gives them as undecided. They are
multipliers of 9 to 17 bits, which a SAT solver does not decide when the two sides are built differently.
The project's own equivalence check, until now, covered only the placed netlist, in CI.

The 59 points were proved on the routed netlist, and the routed netlist joined the project's own checks.

Proof of the refit's products
-----------------------------

- Netlist: ``build/jujuy_sf/final.v`` of the signed-off layout (sha256 ``90f3f381812e979d4936cb7464802d3258183601a5566188b2d3729ff812b7a2``), written by
  the finish stage from the same database as ``final.def``.
- RTL: the sources of ``design.json`` at the frozen commit ``ef3e9f3`` (``rtl/`` is unchanged since), top
  ``jujuy_sf``.
- Points: every flip-flop of the four registers, 88 bits. Synthesis removed ``a_radius_secant[6:0]``, which
  nothing reads.

``tools/equivalence_points.sh`` cuts both designs at their registers. In the netlist it follows each point's
data input through the flip-flop's scan multiplexer, with ``scan_en`` held at 0 through its buffer tree,
back to flip-flop outputs and input ports (2,434 cells, 185 leaves). Yosys reads the RTL with
``read_slang``, independently of synthesis, flattens it, splits every net into bits and turns each register
bit into an input (its value) and an output (its next value). The leaves are paired through the synthesis
register record, all of them with the same polarity. The equivalence checker then compares the 88 next
states as functions of all register values, so each point is proved from any pair of matching states, the
same claim as the sign-off's register comparison.

.. list-table::
   :header-rows: 1

   * - netlist
     - points
     - result
     - time
   * - routed (``final.v``)
     - 88, all 59 of the sign-off among them
     - all equal
     - 1 s proof, 30 s with reading
   * - placed (``place_detail.v``), for comparison
     - 88
     - all equal
     - 1.5 min on a loaded CPU

Two earlier attempts did not close the points:

- The whole routed or placed netlist against the RTL, register by register: the job was not accepted, because
  the tree's clock-gate copies have no partner in the RTL, and ten registers are stored as their complement
  (``u_core_regs.min_count[2]`` among them), which the checker allows only where every reset comes plain
  from a port or synchronizer, and that of ``u_bist.bist_active`` does not. The first points left undecided
  were again ``a_slope_y[21:8]``.
- The refit alone, synthesized with ``tools/synth.tcl`` (top ``jsf_refit``), was proved equal to its RTL
  register by register in 17 s. Its products are built differently from the top's, though, since its ports
  have no input delay and are built for area: SAT sweeping between its cones and the routed netlist's left
  4,073 of 6,668 AND nodes and proved no point. ABC on the direct cones (SAT sweeping, then BDDs) did not
  finish in 5 and 15 minutes.

The routed netlist in make
--------------------------

``tools/equivalence.mk`` adds ``make equivalence-final``. It runs three proofs, all in functional mode with
``scan_en`` held at 0 and ``scan_out`` taken off both designs:

.. list-table::
   :header-rows: 1

   * - proof
     - claim
     - time
     - result
   * - placed netlist against the RTL (as in CI)
     - each power-up of the netlist acts as one of the RTL; registers free
     - 32 s
     - pass
   * - routed netlist against the placed one
     - register by register; copies of a clock gate power up alike
     - 19 s
     - pass
   * - refit's products of the routed netlist against the RTL
     - register by register, 88 points
     - 30 s
     - pass

The whole target took 1.5 minutes on two CPUs::

   make -f Makefile -f tools/equivalence.mk equivalence-final CPUS=12-13 THREADS=2

The two netlists come from one synthesis and keep its register names, so they pair one to one. The 24 clock
gates of the placed netlist are 1,799 leaf copies in the routed one, and the proof takes each copy for a copy
of its gate.
Every copy latches the same enable at the first clock edge, and the reset is held far longer than that.

The routed netlist was first tried against the RTL directly. With registers free, the search for a relation
ran out of its share of the time budget after 1,294 s. With both resets named and two reset cycles it ran
out after 2,690 s, and noted that the two clocks need not tick in step during the reset. A third run, with
the clock gates taken as enables as well, ran out after 2,693 s.

Seen to fail
------------

.. list-table::
   :header-rows: 1

   * - bad input (in ``build/equivalence_refit``)
     - check
     - result
   * - ``final.v`` with one AND2 made an OR2 (instance ``_34642_``, in the cone of ``a_slope_y[14]``)
     - refit's products
     - ``a_slope_y[14]`` and ``a_slope_y[15]`` differ, exit 1
   * - the same netlist
     - routed against placed, and ``make equivalence-final`` with ``BUILD`` set to its folder
     - the same two points named with the changed gate as suspect, no answer, exit 2; the target fails
   * - a copy of ``jsf_refit.sv`` with ``a_slope_y <= bin_slope * $unsigned(hit_y)``
     - refit's products
     - 11 points differ (``a_slope_y[21:11]``), exit 1

What is not proved
------------------

- The sign-off's own register comparison is unchanged and still rests the 59 points on random runs. They
  are proved here, outside it.
- Scan shift and memory BIST modes: ``scan_out`` is not compared, and ``scan_en`` is held at 0. The scan
  shift and BIST simulations of the routed netlist cover those modes.
- Glitches on clocks and resets are not looked for, and the copies of a clock gate are assumed to power up
  alike. The macros are compared at their pins.
- The pairing of the products' leaves rests on the register record's names. A wrong pairing shows as a
  difference. An unpacked array (``half_capture``) is one word in Yosys's reading, with element 0 in the top
  bits, as a small example showed.
- A direct proof of the routed netlist against the RTL, without the placed netlist between them, stays open.
