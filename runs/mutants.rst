Mutant draws on the frozen RTL
==============================

The sign-off's ``mutants`` check draws 30 mutants over all modules and 20 more in control logic, runs every
bench run on each of them in Verilator, and asks that the runs catch 85% and 70% of them. The first draw,
which CI uses, caught 27 of 30 and 14 of 20, and a second draw caught only 24 of 30. Three more draws were run on
the frozen RTL (commit ``ef3e9f3``); every survivor that a test derived from the interface or the
specification can catch got a test, and each survivor that no port can tell apart from the design got
its argument.

Commands, each pinned to four cores::

   signoff run signoff/jujuy_sf.toml --only mutants --seed N -j 4 --out build/signoff/mutants_seedN   # N = 1, 2, 3
   signoff run signoff/jujuy_sf.toml --only mutants -j 4 --out build/signoff/mutants_default
   signoff run signoff/jujuy_sf.toml --only bench,coverage -j 4 --out build/signoff/mutants_bench

The draws before were taken on commit ``9406789``, the draws after on ``77626cc``, which holds all the tests
below. The RTL is the same in both.

Results
-------

.. list-table::
   :header-rows: 1

   * - draw
     - all modules, before
     - all modules, after
     - control, before
     - control, after
   * - first (no seed, CI)
     - 27 of 30, 90%
     - 28 of 30, 93.3%
     - 14 of 20, 70%
     - 14 of 20, 70%
   * - seed 1
     - not judged
     - not judged
     - not judged
     - not judged
   * - seed 2
     - 25 of 30, 83.3% (fail)
     - 28 of 30, 93.3%
     - 17 of 20, 85%
     - 18 of 20, 90%
   * - seed 2, earlier record
     - 24 of 30, 80% (fail)
     -
     -
     -
   * - seed 3
     - 25 of 30, 83.3% (fail)
     - 26 of 30, 86.7%
     - 15 of 20, 75%
     - 18 of 20, 90%

The first draw's figures before are those of the last CI-style run; it was not repeated on ``9406789``. The
earlier seed 2 record predates the check that BIST overwrites both tables, which catches one more.
``--only bench,coverage`` passes after the change: every run passes on the RTL, with 1,324 of 1,324 lines and
503 of 503 branches covered. The slowest run (``edges``, ``mbist``) takes under 2 s of the 40 s a run may take.

Seed 1 cannot be judged
-----------------------

The seed 1 draw stops before any mutant runs, both before and after the change::

   ERROR mutants      0 of 1 items passed, 30 s
           error run: with no mutant on, run test=core_reset of jujuy_sf_tb does not pass on the RTL as Yosys
           reads it: BENCH FAIL with 6 errors

   BENCH ERROR at 216583.761 ns: seed_ready 1 hit_ready 0 seg_valid 0 just after rst_n fell

The same run passes on the RTL. The draw holds "``u_core_reset.stage2`` is never reset", and the harness
writes that flop's reset as ``assign _2497_ = rst_n | _2657_[6];``. Verilator 5.046 computes ``_2497_`` only
in its settle code at time zero (the generated C++ has no other assignment of it), so the net never falls when
``rst_n`` does. With no mutant selected, the core reset then asserts one ``clk`` edge late, and the ports stay
open for up to one cycle after ``rst_n`` falls, which the interface forbids (Jujuy-SF interface, Resets). The
other flops' reset nets, which the harness builds from the synchronizer output, are updated every cycle.

No bench change can meet this without dropping the check that the ports close at the reset's assertion. The
fault lies in the sign-off's harness with this Verilator. The check's own message suggests ``jsf_reset_sync``
under ``[[mutants.keep]]``, which is a configuration change outside the bench.

To see what the draw holds, it was run once more on an uncommitted copy of the project whose scoreboard lets the
ports close one edge after ``rst_n`` falls. That copy gives 23 of 30 and 14 of 20. Its survivors and their
arguments are in the last table below. With a working harness the real bench would also catch "stage2 is never
reset" (the check above), which gives 24 of 30, 80%. The five other survivors of that draw are equivalent and
one is a refit timing that the interface leaves open, so the seed 1 draw stays under 85% unless the tool proves
the equivalent ones.

New tests
---------

- The ports stay closed through the two synchronizer edges and the 256 clearing cycles after ``rst_n`` rises
  (256 alone in test mode), from Jujuy-SF interface, Resets, and the specification's reset synchronizer.
- The sustained and power-virus runs must give the seed period and worst latency that the specification
  records for back-to-back 32-hit seeds, 453 and 525 cycles (Jujuy-SF specification, Seed timing).
- The master drives incrementing bursts whose beats after the first are SEQ transfers. The registers run writes
  and reads table entries and reads ``ID`` to ``BIST`` in such bursts.
- After each full BIST run both radius-time tables must hold the words of the reference model's pseudorandom
  write pass (``tests/cases/bist_rt.hex``, written by ``model/gen_cases.py`` from ``model/bist_signatures.py``).
- ``mbist_done`` may rise no earlier than 5,632 cycles after ``mbist_en``: March C- of 10 operations a word on
  two backgrounds and a write and a read of every word in the pseudorandom pass, on single-port memories that
  take one operation a cycle (Jujuy-SF interface, Memory BIST).
- A segment held on the port as ``mbist_en`` rises is released one cycle later at each of eight steps. It
  crosses the port or is dropped, and ``SEGMENTS`` must count exactly the segments that crossed.
- After each BIST without a reset the peak is placed twice in every lane.
- The edges run sends, in each lane, two-hit seeds without drift radius in which the first vote after a hit
  boundary matches the write two votes before it and the next vote matches the one just before, so the count
  passes through both forwarding copies. No bin gets votes from both hits, so a count carried wrongly becomes
  the peak.

Each check was seen to fail: the mutants named in the tables below fail them, and the lane peaks fail on an
uncommitted copy of the RTL whose lane 0 banks stay on their BIST ports after BIST (all eight seeds after the
first BIST give wrong segments).

Survivors and what answers them
-------------------------------

"Equivalent, fault-free memories" means that the mutant changes only how a faulty memory is found. Every macro
model in the simulation is fault-free and no port input can make a memory lose a stored word, so BIST passes on
both and the ports see the same. "Open" marks a mutant that is not equivalent but whose only difference at the
ports is a figure the interface and specification do not fix.

.. list-table:: First draw (CI)
   :header-rows: 1

   * - number, module
     - mutation
     - test or argument
   * - 12, ``jsf_clock_gate`` (lane 0 positive bank collar)
     - gate enable inverted
     - Equivalent, fault-free memories. The collar's clock stops as the BIST command turns active, with the idle
       command loaded, so that bank never enters BIST and runs again after it.
   * - 18, ``jsf_core_regs``
     - fail flag 11 of ``BIST`` stuck at 0
     - Equivalent, fault-free memories.
   * - 21, ``jsf_reset_sync``
     - ``stage1`` stuck at 1
     - Caught by the closed ports through edge 258 after ``rst_n`` rises (``stalls``, ``sustained``).
   * - 93, ``jsf_hit_intake``
     - load of the table write word inverted
     - Equivalent. ``access_wdata`` loads at the core handshake's IDLE to DECODE edge and the table request
       comes in state TABLE, two edges later, so the word register holds the same value at the write.
   * - 94, ``jsf_hit_buffer``
     - ``write_valid`` stuck at 1 in the write select
     - Equivalent. The half keeps rewriting the last converted hit at its own address, and reads win over it.
       After a reset or BIST that word is never read before the next seed writes it.
   * - 95, ``jsf_bist_sequencer``
     - ``exit_pulse`` never reset
     - Equivalent. Its input is 0 while the sequencer is held idle, so it clears at the first edge of the reset,
       and it feeds only registers that are in reset.
   * - 97, ``jsf_lane`` (lane 0)
     - ``match_last`` of the negative bank stuck at 0
     - Equivalent. A bin's nibble is written only by the same bin of the next hit, six cycles later, or by a
       search clear, and the first vote after a search and the first search read after a vote are at least
       three cycles behind the write. The voted nibble is therefore always current in the registered read
       data, and the copies only repeat it.
   * - 99, ``jsf_vote_array``
     - ``op_address == 255`` stuck at 0 in ``stream_free``
     - Equivalent. The term lets a search start at the last address of a clearing sweep. A sweep follows only
       a reset or BIST, which clear every seed, and the seed port opens when the sweep reaches address 254. A
       peak start follows a seed's acceptance by several cycles and waits three more before it can launch, so
       the sweep has ended by then.
   * - 100, ``jsf_lane`` (lane 3)
     - ``in_valid`` never reset
     - Equivalent. Its input is 0 while ``vote_ready`` is held low, so it clears at the first edge of the
       reset, and it feeds only registers in reset.

.. list-table:: Seed 2
   :header-rows: 1

   * - number, module
     - mutation
     - test or argument
   * - 2, ``jsf_bist_sequencer``
     - BIST address bit 1 inverted
     - Caught by the table words after BIST (``mbist``).
   * - 14, ``jsf_vote_array``
     - ``search_last`` never reset
     - Equivalent. In reset ``clear_request`` is held high, so the abort loads zero at every edge, and the
       value before the first edge reaches only registers in reset.
   * - 17, ``jsf_reset_sync``
     - ``stage1`` stuck at 1
     - Caught by the closed ports through edge 258.
   * - 24, ``jsf_lane`` (lane 2)
     - bit 0 of nibble 2 of ``prior_word`` stuck at 1
     - Caught by the forwarding seeds (``edges``).
   * - 26, ``jsf_core_control``
     - ``vote_read`` never reset
     - Equivalent. ``active_valid`` is held low, so it clears at the first edge. Before that it can only make
       one hit-buffer read whose capture register is held in reset.
   * - 95, ``jsf_bist_sequencer``
     - ``checkerboard`` stuck at 1
     - Caught by the shortest BIST duration: the second march is skipped and BIST ends after 3,085 cycles.
   * - 97, ``jsf_clock_gate`` (RT0 collar)
     - reset term stuck at 1, gate always open
     - Equivalent. The collar then clocks the idle command and clears its state register, which drives only
       BIST pins while BIST is off.
   * - 110, ``jsf_vote_array``
     - ``search_begin`` never reset
     - Equivalent, as for ``search_last``.

.. list-table:: Seed 3
   :header-rows: 1

   * - number, module
     - mutation
     - test or argument
   * - 12, ``jsf_bist_sequencer``
     - ``STATUS_CYCLE`` 5 read as 4
     - Open. ``mbist_done`` rises one cycle earlier (5,646 cycles) and the fail flags are taken before the
       signature check returns. Only a faulty memory or the exact BIST duration, which the interface bounds at
       6,000 cycles, would show it.
   * - 14, ``jsf_clock_gate`` (lane 0 negative bank collar)
     - gate enable stuck at 0
     - Equivalent, fault-free memories. The collar never clocks, so that bank never enters BIST.
   * - 15, ``jsf_seg_out``
     - ``!flush`` stuck at 1 in ``seg_valid``
     - Caught by the segment held as BIST starts: it crosses in BIST's first cycle but ``SEGMENTS`` does not
       count it.
   * - 18, ``jsf_secant_root``
     - bit 3 of the next cycle count inverted
     - Equivalent. The count matters only through ``cycle == 8`` while busy, and the sequence 0, 9, 2, 11, 4,
       13, 6, 15, 8 also first reaches 8 at the eighth step.
   * - 25, ``jsf_vote_array``
     - ``search_last`` never reset
     - Equivalent, as in seed 2.
   * - 95, ``jsf_bist_sequencer``
     - count not cleared on entry
     - Open. A BIST run after an earlier one without a reset waits 251 cycles longer in its entry phase and ends
       after 5,898 cycles, still under the 6,000 that the interface allows.
   * - 97, ``jsf_core_control``
     - ``peak_running`` stuck at 0 in ``refit_go``
     - Caught by the recorded latency: every refit starts a cycle late and the worst latency is 526.
   * - 100, ``jsf_ahb_slave``
     - ``htrans == SEQ`` stuck at 0
     - Caught by the SEQ bursts (``registers``).
   * - 101, ``jsf_core_control``
     - bit 1 of the next grid phase inverted
     - Open. The vote-read grid of a seed granted free banks sits two cycles earlier, so such a segment comes
       two cycles sooner and ``hit_ready`` closes in another cycle of six. Segments, the steady-state period and
       the worst latency are unchanged, and the interface fixes neither grid position.
   * - 105, ``jsf_bist_sequencer``
     - ``checkerboard`` set in every gap cycle
     - Caught by the shortest BIST duration (3,085 cycles).

.. list-table:: Seed 1, indicative, from the copy that lets the core reset assert one edge late
   :header-rows: 1

   * - number, module
     - mutation
     - test or argument
   * - 2, ``jsf_core_control``
     - ``discard`` never reset
     - Equivalent. ``refit_busy`` is held low, so it clears at the first edge of the reset, and the ports it
       gates are held closed by their own reset.
   * - 6, ``jsf_reset_sync``
     - ``stage2`` never reset
     - Caught by the real bench, whose ports must close at the assertion (``core_reset``).
   * - 14, ``jsf_hit_buffer``
     - address bit 3 of one half inverted
     - Equivalent. Every functional access of that half passes through the inverted bit, so words only move to
       other addresses, and BIST uses its own address pins.
   * - 17, ``jsf_ram_acc`` (lane 0 negative bank)
     - port B BIST clock inverted
     - Equivalent, fault-free memories. BIST writes land half a cycle early from the same registered command,
       and no read of that address falls between.
   * - 19, ``jsf_clock_gate`` (lane 0 negative bank collar)
     - reset term inverted, gate always open after reset
     - Equivalent, as seed 2 number 97.
   * - 24, ``jsf_refit``
     - ``released`` stuck at 0
     - Open. The refit releases its hit-buffer half at its end instead of after its last read. Only under a
       segment stall does the next seed but one then enter later. The interface asks only that it enter after
       the refit has read the half.
   * - 26, ``jsf_core_control``
     - ``peak_request`` set under BIST
     - Equivalent. The extra ``peak_start`` in the first cycle after BIST meets ``vote_ready`` still low from
       the abort under BIST and is dropped, and the clearing sweep starts in the same cycle.
   * - 91, ``jsf_core_control``
     - ``vote_bin`` never reset
     - Equivalent. It is read only while ``vote_present`` is set, which follows a capture that loads bin 0.
   * - 93, ``jsf_lane`` (lane 1)
     - ``match_last`` of the negative bank stuck at 0
     - Equivalent, as first draw number 97.
   * - 98, ``jsf_core_control``
     - ``count_seed`` never reset
     - Equivalent. ``seed_ready`` is held low, so it clears at the first edge, while the counter is in reset.
   * - 107, ``jsf_refit``
     - window taken in every idle cycle
     - Open. The refit takes ``CONFIG.WINDOW`` when it starts, the mutant whenever it is idle. They differ only
       when ``CONFIG`` is written while seeds are in flight, which the interface does not define.
   * - 108, ``jsf_secant_root``
     - ``busy`` never reset
     - Equivalent. A root unit busy at the reset finishes eight cycles after it and shifts one word into the
       slot 0 table, and the first seed's build, after the 256-cycle sweep, shifts in all 24 words.
   * - 112, ``jsf_ahb_slave``
     - ``request_write`` loaded at every gated edge
     - Equivalent. The core copies the direction only in its IDLE state with the request high, and with
       ``hresetn`` at its 160 ns minimum the core has seen the request fall before the next address phase.

What remains open
-----------------

- Seed 1 is not judged by the sign-off until its harness or configuration changes.
- Seed 3 numbers 12, 95 and 101 and seed 1 numbers 24 and 107 are not equivalent, and no test derived from
  the interface or specification can catch them. The interface would need the exact BIST duration, the vote
  grid's position, the release point of a hit-buffer half and the moment a ``CONFIG`` write takes effect.
- The equivalent survivors stay in the draws, since the tool's proofs do not finish on them within their minute.
- The first draw's control figure stays at 70%, exactly on the bar, with six equivalent survivors.
