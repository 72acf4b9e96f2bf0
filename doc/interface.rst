Jujuy-SF interface
==================

Jujuy-SF takes a seed (a position and a slope) followed by the drift-tube hits of that seed, votes every hit
into a Hough space of 24 slope bins by 256 intercept bins around the seed, picks the highest bin, refines its line
by a least-squares fit of the drift-radius residuals and sends one 64-bit segment per seed. A 192-bit candidate
bus passes through the block on a two-stage pipeline of its own. Configuration, counters, the radius-time tables
and the memory BIST results are reached over an AHB-Lite slave on the fabric clock.

This document states what is seen at the ports and registers. Every number that a testbench needs is given here
once. The reference model in ``model/`` follows it bit for bit.

Ports
-----

Every port but the AHB-Lite slave, ``hclk`` and ``hresetn`` belongs to the core clock ``clk``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     - 
     - core clock, 133 to 150 MHz (7.518 to 6.667 ns) from release 2.0; 133 MHz up to release 1.2
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low, asserted asynchronously, released through a synchronizer
   * - ``seed_valid``, ``seed_ready``
     - in, out
     - 1, 1
     - core
     - seed handshake
   * - ``seed_data``
     - in
     - 32
     - core
     - seed word
   * - ``hit_valid``, ``hit_ready``
     - in, out
     - 1, 1
     - core
     - hit handshake
   * - ``hit_data``
     - in
     - 64
     - core
     - hit word
   * - ``seg_valid``, ``seg_ready``
     - out, in
     - 1, 1
     - core
     - segment handshake
   * - ``seg_data``
     - out
     - 64
     - core
     - segment word
   * - ``cand_in``
     - in
     - 192
     - core
     - candidate bus from the west neighbour
   * - ``cand_out``
     - out
     - 192
     - core
     - candidate bus to the east, ``cand_in`` delayed by exactly two core cycles
   * - ``hclk``
     - in
     - 1
     - 
     - fabric clock, 50 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - fabric
     - fabric reset, active low, asserted asynchronously and released in step with ``hclk``
   * - ``ahb_hsel`` ... ``ahb_hready``
     - in
     - 
     - fabric
     - AHB-Lite slave inputs: ``hsel``, ``haddr[31:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``,
       ``hburst[2:0]``, ``hprot[3:0]``, ``hmastlock``, ``hwdata[31:0]``, ``hready``
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``
     - out
     - 1, 1, 32
     - fabric
     - AHB-Lite slave outputs
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan test: bypasses the core reset synchronizer
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - shift
     - scan chains 0 to 6 (core clock) and 7 (fabric clock)
   * - ``mbist_en``
     - in
     - 1
     - async
     - runs memory BIST while high
   * - ``mbist_done``, ``mbist_fail``
     - out
     - 1, 1
     - core
     - memory BIST finished, and found a fault

A handshake transfers a word on a rising ``clk`` edge where valid and ready are both high. Once ``seed_valid``,
``hit_valid`` or ``seg_valid`` is high it stays high, with its data unchanged, until the transfer. The block
never makes ``seg_valid`` depend on ``seg_ready``. The exceptions are reset and memory BIST, described below.

Seed word
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - format
   * - 5:0
     - ``hits``
     - number of hits that follow, 0 to 63
   * - 21:6
     - ``position``
     - unsigned, 1/8 mm: the track's x at the chamber centre plane
   * - 31:22
     - ``slope``
     - two's complement, 1/128: dx/dy of the track

Hit word
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - format
   * - 6:0
     - ``tube``
     - tube number, 0 to 127
   * - 9:7
     - ``layer``
     - layer, 0 to 7; layers 0 to 3 form multilayer 0, layers 4 to 7 multilayer 1
   * - 19:10
     - ``time``
     - drift time, unsigned, 10 bits
   * - 63:20
     - reserved
     - ignored

The hits of a seed follow it on the hit port, in any order and with any gaps. Exactly ``hits`` hits belong to a
seed. The first 32 are used. Hits 33 to 63 are accepted, dropped and counted, and the segment is flagged
``overflow``. The segment may leave before they are accepted. A seed with no hits gives a segment flagged ``empty``. A hit is never accepted before its seed.

Segment word
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - format
   * - 17:0
     - ``position``
     - unsigned, 1/32 mm: the fitted x at the centre plane
   * - 31:18
     - ``slope``
     - two's complement, 1/1024: the fitted dx/dy
   * - 36:32
     - ``count``
     - votes in the peak bin, both signs added, 0 to 30
   * - 41:37
     - ``slope_bin``
     - peak slope bin ``k``, 0 to 23
   * - 49:42
     - ``intercept_bin``
     - peak intercept bin ``j``, 0 to 255
   * - 55:50
     - ``fit_hits``
     - hits used in the fit, 0 to 32
   * - 56
     - ``valid``
     - ``count`` is at least ``CONFIG.MIN_COUNT``
   * - 57
     - ``empty``
     - ``count`` is 0
   * - 58
     - ``uncorrected``
     - the peak line is sent without correction
   * - 59
     - ``overflow``
     - the seed had more than 32 hits
   * - 63:60
     - ``sequence``
     - the seed's number modulo 16; the first seed accepted after a core reset is number 0

Segments leave in seed order, one per seed.

Segment computation
-------------------

All arithmetic is on integers. ``>>>`` is an arithmetic shift (floor division by a power of two), ``//`` a floor
division, and ``trunc(a / b)`` a division rounded toward zero.

Wire position
~~~~~~~~~~~~~

Lengths are in units of 1/8 mm. Tubes have a pitch of 42 mm and layers of 13 mm, alternate layers are staggered by
half a tube, and the two multilayers are 225 mm apart:

- ``X = 336 * tube + 168 * (layer & 1)``, 16 bits unsigned
- ``Y = 52 + 104 * layer + 1800 * (layer >= 4) - 1316``, 12 bits signed, from -1264 to 1264

``Y`` counts from the chamber centre plane, at which the seed and segment positions are given.

Radius
~~~~~~

Each multilayer has a radius-time table of 256 entries of 16 bits, ``RT0`` for layers 0 to 3 and ``RT1`` for
layers 4 to 7. An entry holds a base radius ``base = entry[8:0]`` and an increment ``step = entry[15:9]``:

- ``e = RTm[time[9:2]]``
- ``R = min(511, base + ((step * time[1:0]) >> 2))``, 1/8 mm

Slope bins and their secants
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 24 slope bins lie around the seed's slope, in steps of 1/128:

- ``T_k = slope + k - 12`` for ``k = 0 .. 23``
- ``S_k = isqrt((1 << 28) + ((T_k * T_k) << 14))``, the secant ``sqrt(1 + (T_k/128)^2)`` in units of ``2^-14``,
  rounded down (``isqrt`` is the integer square root)

Intercepts and votes
~~~~~~~~~~~~~~~~~~~~

Intercepts are in units of 1/1024 mm. For a hit ``(X, Y, R)`` and slope bin ``k`` the two tangents of the drift
circle cross the centre plane at

- ``P+ = 128 * X - T_k * Y + ((R * S_k) >> 7)``
- ``P- = 128 * X - T_k * Y - ((R * S_k) >> 7)``

and fall into the intercept bins

- ``j = ((P - 128 * position) >>> 10) + 128``

A bin of 1 mm and a window of 256 mm are centred on the seed. A vote with ``j`` outside 0 to 255 is out of the
window and is not counted. Each sign has its own array of 24 x 256 counts of 4 bits. A vote adds one to
``count_sign[k][j]``, saturating at 15. Every used hit votes once for each ``k`` and each sign.

Peak
~~~~

The peak bin maximizes ``count+[k][j] + count-[k][j]``. Ties go to the lowest ``k`` and then to the lowest ``j``.
A peak ``count`` of 0 makes the segment ``empty``.

Refit
~~~~~

With the peak at ``(k, j)``, ``T = T_k``, ``S = S_k`` and the bin centre
``Pc = 128 * position + ((j - 128) << 10) + 512``, each used hit gives two residuals ``u+ = P+ - Pc`` and
``u- = P- - Pc`` at slope ``T``. The hit's residual ``u`` is the one of smaller magnitude, ``u+`` on a tie. The hit
enters the fit only if ``|u| <= CONFIG.WINDOW``, which keeps noise hits out. Over the ``n`` hits that enter:

- ``Sy = sum(Y)``, ``Syy = sum(Y * Y)``, ``Su = sum(u)``, ``Syu = sum(Y * u)``
- ``D = n * Syy - Sy * Sy``

If ``n < 2`` or ``D = 0`` (all hits on one layer height), the line is not corrected:

- ``slope_out = 8 * T``, ``position_out = clamp(Pc >>> 5, 0, 262143)``, ``uncorrected = 1``

Otherwise:

- ``NT = n * Syu - Sy * Su``
- ``dT = clamp(trunc(8 * NT / D), -2047, 2047)``, 1/1024
- ``NP = 8 * Su - dT * Sy``
- ``dP = clamp(trunc(NP / (8 * n)), -131071, 131071)``, 1/1024 mm
- ``slope_out = 8 * T + dT``, ``position_out = clamp((Pc + dP) >>> 5, 0, 262143)``, ``uncorrected = 0``

``fit_hits`` is ``n``. An ``empty`` segment has ``slope_out = 8 * slope``, ``position_out = 4 * position``,
``slope_bin = 0``, ``intercept_bin = 0``, ``fit_hits = 0``, ``uncorrected = 1`` and ``valid = 0``.

Timing of a seed
----------------

The block works on one seed at a time in three phases that overlap between seeds:

- Voting. Every used hit takes 6 cycles, one for each slope bin of a lane, in all four lanes at once: 192 cycles for
  32 hits. Voting starts with the seed's first hit.
- Peak search. It always takes 256 cycles, one intercept address a cycle in every bank, and clears the banks
  behind it. Each lane keeps a flag for each group of eight addresses, and a group that no vote of that lane
  touched, in either bank, is neither read nor written.
- Refit and output. The seed's hits are read again and fitted while the next seed votes.

A seed's first 32 hits are accepted only when the seed's slope table is ready, the banks will be free within 24
cycles, and the refit has released the hit buffer half that the seed will use. Its hits 33 to 63 wait for none of
these. While a seed votes from the half that is
still being filled, ``hit_ready`` is low in one cycle of six. In steady state, with back-to-back 32-hit seeds, a
seed takes 470 core cycles at most, and a segment is valid at most 560 core cycles after the seed's last hit is
accepted, when ``seg_ready`` is held high. The exact figures are derived in the specification and measured by
the testbench.

Candidate bus
-------------

``cand_out`` equals ``cand_in`` two ``clk`` edges earlier whenever ``scan_en`` was low at both edges: in
function, in memory BIST and during either reset. The two registers have no reset and are never gated. While
``scan_en`` is high they are scan flops, and ``cand_out`` shows the scan data of the second stage.

Registers
---------

The slave decodes ``haddr[11:0]`` and ignores the other address bits, ``hburst``, ``hprot`` and ``hmastlock``.
Only 32-bit transfers are supported. A transfer with ``hsize`` other than 2, or to an address not listed, gets an
ERROR response. Writes to read-only registers are ignored. Bits outside the listed fields read 0, and writes to
them are ignored.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - side
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - fabric
     - 0x4A53_4631
     - block identifier
   * - 0x004
     - ``STATUS``
     - RO
     - fabric
     - see fields
     - [0] ``CORE_RESET``: the core is in reset, or has just left it;
       [1] ``BIST_ACTIVE``: from the start of memory BIST until the memories are back on their functional
       ports, within 10 core cycles and 5 ``hclk`` cycles after ``mbist_en`` falls;
       [2] ``BIST_DONE`` and [3] ``BIST_FAIL``: synchronized copies of ``BIST[16]`` and ``BIST[17]``
   * - 0x008
     - ``CONFIG``
     - RW
     - core
     - 0x0800_0004
     - [4:0] ``MIN_COUNT``; [28:16] ``WINDOW``, 1/1024 mm
   * - 0x00C
     - ``TABLES``
     - RW
     - core
     - 0x0000_0003
     - [0] ``RT0_INVALID``, [1] ``RT1_INVALID``: set by the core reset and by leaving memory BIST; writing 1
       clears the bit; [2] ``CLEARING`` (RO): 1 during memory BIST and during the clearing sweep after a core
       reset or BIST
   * - 0x010
     - ``SEEDS``
     - RO
     - core
     - 0
     - seeds accepted, modulo 2^32
   * - 0x014
     - ``SEGMENTS``
     - RO
     - core
     - 0
     - segments sent, modulo 2^32
   * - 0x018
     - ``DROPPED``
     - RO
     - core
     - 0
     - hits dropped because their seed already had 32, modulo 2^32
   * - 0x01C
     - ``BIST``
     - RO
     - core
     - 0
     - [11:0] fail flag of each memory (see below), [16] done, [17] fail
   * - 0x400 + 4a
     - ``RT0[a]``
     - RW
     - core
     - unknown
     - [15:0] entry ``a`` (0 to 255) of radius-time table 0; [31:16] read 0
   * - 0x800 + 4a
     - ``RT1[a]``
     - RW
     - core
     - unknown
     - entry ``a`` of radius-time table 1

Memory numbers in ``BIST``: 0 and 1 the radius-time tables, 2 and 3 the hit buffer halves, 4 + 2l and 5 + 2l the
positive and negative accumulator banks of lane ``l``.

Fabric-side registers answer with no wait state. A core-side access crosses to the core through a four-phase
request and acknowledge handshake and holds ``hreadyout`` low until the core answers, within 16 ``hclk``
cycles. An access to a radius-time table waits for a core cycle in which the hit intake does not read that table,
which can add up to 40 core cycles during a hit burst. A core-side register read returns the value at one core
cycle within the transfer, and a fabric register read the value at the edge that ends its address phase.

The following accesses get an ERROR response and never reach the tables or the core registers:

- any core-side access while ``STATUS.CORE_RESET`` is set,
- any radius-time table access while memory BIST runs (``STATUS.BIST_ACTIVE``).

Where requests meet
-------------------

Radius-time table, AHB against hit intake
  The intake has priority. An AHB write of entry ``a`` is used by every hit accepted after the write's data phase
  completed, and by none accepted before its address phase. Hits accepted in between may see either value. An AHB
  read returns the value of the entry at one core cycle within the transfer.

Accumulator bank, read and write of one address
  A bank is read on port A and written on port B. Each vote's read misses at most the two writes of the two votes
  before it in the same lane, and the update takes the newest of the three copies. Counts are therefore exact for
  any sequence of votes, including all votes to one bin, and saturate at 15. The peak search reads an address
  before it clears it and never reads it again for that seed.

Hit buffer halves
  Seeds use the two halves in turn. The half of a seed is written by the intake, read by voting and then read by
  the refit. Voting has priority over a write in the same cycle, which is why ``hit_ready`` drops in one cycle of
  six. The next seed but one enters the half only after the refit has read it.

Register handshake
  Only one core-side access is in flight at a time, because the AHB transfer holds ``hreadyout`` low until it ends.
  The address, direction and write data registers of the handshake have no reset and stay unchanged until the core
  has seen the request fall.

``CONFIG`` against seeds in flight
  A seed uses the value of ``CONFIG`` at the start of its refit.

Segment port against the refit
  The refit of a seed waits while the previous segment is still held on the port. A long stall of ``seg_ready``
  stops the refit, then the peak search of the next seed, then hit intake. No seed, hit or segment is lost.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it does
   * - ``rst_n`` alone
     - 160 ns (8 ``hclk`` cycles, 21.3 ``clk`` cycles)
     - Resets the core domain. Seeds, hits and segments in flight are lost. ``seed_ready``, ``hit_ready`` and
       ``seg_valid`` are low from the assertion. The fabric flag ``STATUS.CORE_RESET`` is set at the second rising
       ``hclk`` edge after the assertion, and ``STATUS`` bits 3:1 are cleared at the first. A core-side access in flight ends with ERROR unless the core's acknowledge has already reached the fabric, in
       which case it ends with OKAY and correct data. ``CONFIG``, the counters and ``BIST`` return to their reset
       values, and both ``RTm_INVALID`` bits are set. The radius-time table contents are kept but are not trusted:
       software writes both tables and clears the invalid bits. After the release the core clears the
       accumulator banks for 256 cycles (``CLEARING``); ``seed_ready`` and ``hit_ready`` stay low until that ends,
       at most 300 core cycles after ``rst_n`` rises. ``CORE_RESET`` falls 3 to 6 ``hclk`` cycles after
       ``rst_n`` rises. The candidate bus is not affected.
   * - ``hresetn`` alone
     - 160 ns
     - Resets the fabric domain. The slave samples a transfer in the first ``hclk`` cycle after the release and
       answers it as at any other time. A core-side access in flight is abandoned: its write either completes with the right address and
       data or does not happen, and its read data is dropped. The core is not affected, and ``STATUS`` shows
       the core's BIST bits from the first transfer after the release.
   * - both
     - 160 ns
     - Both of the above. They may assert and release in any order.

Clocks run during reset. Every reset is asserted asynchronously. ``rst_n`` is released through a two-stage
synchronizer on ``clk`` (bypassed when ``test_mode`` is 1), and ``hresetn`` is taken as released in step with
``hclk``, as AHB-Lite requires.

Memory BIST
-----------

``mbist_en`` is synchronized to ``clk``. While it is high the functional ports hold ``seed_ready`` and
``hit_ready`` low and ``seg_valid`` low, seeds and segments in flight are dropped, and table accesses get ERROR.
The sequencer switches every memory to its BIST port, with memory enables low for a cycle on each side of the
change, and tests all twelve memories at once:

- March C- with a solid background (w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; r0), 10 operations a word,
- March C- again with a checkerboard background (bit ``i`` of word ``a`` is ``(i + a) & 1``),
- a pseudorandom pass: each word is written from a maximal-length LFSR of the word's width and then read back into
  a MISR, whose signature is compared with the good-memory signature.

A march read that differs from the expected word, or a final signature that differs from the reference, sets the
memory's fail flag. ``mbist_done`` rises when all memories are finished, with ``mbist_fail`` set if any flag is.
The dual-port banks are written on port B and read on port A. The whole test takes under 6,000 core cycles.
``mbist_done`` and ``mbist_fail`` stay high until ``mbist_en`` falls. ``BIST`` is cleared when a run starts or by a
core reset, and loaded when a run finishes.

When ``mbist_en`` falls the memories return to their functional ports, the accumulator banks are cleared as after
reset, both ``RTm_INVALID`` bits are set, and the ports become ready again within 300 core cycles after
``mbist_en`` falls. No reset is needed.

A core reset stops a run, which starts again after the release while ``mbist_en`` is high. A pulse of ``mbist_en``
shorter than four core cycles may be missed; a pulse that is seen ends as an aborted run.
