Bench record: link B reset in a lagging link, and the bank select
==================================================================

Two changes of the RTL passed every bench run: sign-off's mutant 31 in the
deskew FIFO, and a copy of the line buffer in which each SRAM gates its read
data with the unregistered bank select. A link B reset added to skew_lag now
catches the first. The second changes no port of the block, so no bench can
catch it. Both copies were made in the build folder, and the RTL itself is
unchanged.

Deskew FIFO read after a write-side reset
-----------------------------------------

Mutant 31 sticks ``~hold_off`` at 1 in ``take_more``. The read side then takes
one more word in the cycle where it first acts on the write side's reset (or on
mode_b) inside a line, and flushes on the next edge as before. At the ports
this is one more link B pixel before the zeros. After a switch to mode_b the
merge ignores link B, so nothing shows. After rst_lb_n with link B in step or
leading, the extra word is the right pixel. The scoreboard lets a broken link B
line turn to zero from any odd pixel on, so it accepted that pixel, and the
resets run passed.

The extra word is wrong only when link B had not yet written it. In skew_lag
link B lags by DESKEW_DEPTH/2, and each of its words is written 2.3 clk_la
cycles before the read side takes it (seen with a probe on the real RTL, which
is not part of the bench). skew_lag now asserts rst_lb_n in the middle of
frame 1's second active line, 1 ns after a clk_la edge, and releases it 1 us
later. The read side acts on the reset at the third clk_la edge. The word due
there would have been written 0.7 cycles after the reset, so its entry still
holds the word of one FIFO round earlier. The real FIFO sends zero in that
cycle, and the mutant sends the stale word::

   BENCH FAIL at 128981.084 ns (skew_lag): burst from 116563.4 ns: odd pixel at
   byte 2741 is 78 0c f4, expected 3a 9f 1e or zero in HSS + frame 1 line 1

The added reset costs no simulated time, because it falls in a wait that
skew_lag already had. The scoreboard's message for a bad odd pixel now names
both outcomes it would accept.

Line buffer bank select
-----------------------

Each SRAM wrapper gates its read data with ``b_select_q``, its registered copy
of ``rd_bank_issued``, which is ``rd_bank`` delayed by one cycle. Data that
arrives two cycles after a request is therefore gated with the bank of the
request's cycle. The copy with ``b_select`` gates it with the bank of the
following cycle. The two differ only if ``rd_line`` changes in the cycle after
a request, and it never does. ``rd_line`` changes at a reload or at
``rd_done``. A reload waits for ``rd_en`` low and no line being read. The
packetizer raises ``rd_done`` after the last word of a line has arrived, or in
its plan step, where it requests no read, so ``rd_en`` and ``rd_done`` are
never high together. ``rd_data`` reaches only the packetizer's word slots,
which take it while ``rd_valid`` is high, so no port can tell the two apart.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - all 12 bench runs on the copy with ``b_select``
     - pass
   * - probe on the real RTL over the 12 runs: cycles where ``b_select``
       differs from ``b_select_q``
     - 7 to 69 a run, none with ``rd_valid`` high
   * - k-induction (SymbiYosys, depth 8): ``rd_valid`` implies
       ``rd_bank_issued`` unchanged from the cycle before
     - proved in 3 s
   * - the same property, packetizer raising ``rd_done`` one word early
     - fails in bounded model checking

The proof takes the line buffer and the packetizer on one clock, with every
synchronizer of the line buffer cut to a free input, so that any behaviour of
the write side is covered. The SRAMs are black boxes and the reset is free
after a first reset cycle. The line lengths and the video enable of the shadow
change only at the edge after a load, mode_b only in reset, and every other
shadow bit is free. Auxiliary invariants tie the packetizer's prefetch counters
to the reads in flight and the bytes still to send. The harness stays in
``build/h_mutants/fv`` and is not part of the repository.

The slip therefore needs a check inside the line buffer, which the bench must
not reach. An assertion there (``rd_valid`` implies ``rd_bank_issued``
unchanged from the cycle before) would catch it in every simulation, but it is
a change of the RTL and is not part of this record.

Sign-off
--------

``signoff run signoff/hazelnut_ldb.toml --only bench,mutants,coverage -j 3``
into ``build/h_mutants/signoff``, on the RTL of route_04:

.. list-table::
   :header-rows: 1

   * - figure
     - route_04
     - bench_02
   * - bench runs
     - 12 of 12 pass
     - 12 of 12 pass
   * - mutants over all modules
     - 28 of 30 (2 more proved equivalent)
     - 29 of 30 (2 more proved equivalent)
   * - mutants in control logic
     - 19 of 20 (2 more proved equivalent)
     - 19 of 20 (2 more proved equivalent)
   * - lines covered
     - 885 of 885
     - 885 of 885
   * - branches covered
     - 380 of 380
     - 380 of 380

Mutant 31 is caught by skew_lag. The twelve runs take 22.0 s of simulation
together. Two survivors are left, both already in the earlier bench record
(Bench record: RTL faults found, mutants and coverage, section Mutants and
coverage):

.. list-table::
   :header-rows: 1

   * - survivor
     - why no test shows it
   * - 23: ``u_packetizer.fill[0]`` stuck at 0 in ``fill >= lanes``
     - it matters only in mode_b at a fill of exactly 3 inside a burst, and
       after the 12-byte start level the ring never drains that far
   * - 109: ``PART_BODY`` match stuck at 1 in ``STEP_CMD``
     - command chunks are headers, and the header flag resets the CRC ahead of
       the body flag, so no output changes

The gate-level runs were not part of this sign-off. skew_lag, the only run
whose stimulus changed, passed on route_04's synthesized and final netlists
from all ones and from three random starts, built with sign-off's gate-level
commands in ``build/h_mutants``. The other gate-level runs were not repeated.
