Bench record: RTL faults found, mutants and coverage
=====================================================

The top-level bench was written from the specification and the top's ports,
without the unit RTL. Its first full run against the RTL failed five of its
eleven runs on three RTL faults, each fixed at its cause:

.. list-table::
   :header-rows: 1

   * - run
     - failure
     - cause and fix
   * - clock_stop, mode_switch, cut_frame
     - ``ppi_lane_en is 1111`` for two core cycles after a switch into mode_b
     - the mode reaches the core through a synchronizer reset with the core;
       the lane enables now stay 0000 until the first frame start
   * - skew_lag
     - a burst held by ``ppi_ready`` carried frame 2 line 1 up to pixel 504 and
       line 2 after it
     - a frame start reloaded the reader inside the line; the reload now waits
       for the line's end
   * - config
     - CMD_COUNT 45 sent 13 commands instead of 28
     - only five bits were stored; the register keeps 16 bits and the count is
       clamped to 28

A later run of ``wander`` with a nine-word break of the clock pattern found a
fourth: a lock on the edge after the clock picker wrapped its select from 27 to
24 loaded the data pickers with the new select but the old rotation, one bit
off. The aligner now waits one edge for that slip.

Mutants and coverage
--------------------

Sign-off's last draw (route_03) caught 27 of 30 mutants over all modules and
19 of 20 in control logic, with two more proved equivalent. Lines and branches
are both covered at 100% (875 and 374), with no exclusion. Directed checks were
added for the survivors of earlier draws (the aligner's pattern hit at rotation
0 and its candidate wrap, a first word on every FIFO entry, the end of a burst
held by ``ppi_ready``, the reload during a held line, the picker's hysteresis
at a load). The survivors of the last draw are:

.. list-table::
   :header-rows: 1

   * - survivor
     - why no test shows it
   * - ``u_deskew.head_wait`` without reset
     - the read side flushes on the first edge after its reset, which clears
       it before anything reads it
   * - ``u_line_buffer.g_sync_wr_line[2].u_sync.stage2`` without reset
     - after a core reset the stale bit lasts one cycle, and a line only
       counts as available after two cycles and a frame start
   * - ``u_packetizer.fill[0]`` stuck at 0 in ``fill >= lanes``
     - it matters only in mode_b at a fill of exactly 3 inside a burst, and
       after the 12-byte start level the ring never drains that far
   * - ``PART_BODY`` match stuck at 1 in ``STEP_CMD``
     - command chunks are headers, and the header flag resets the CRC ahead of
       the body flag, so no output changes

These are listed as weaknesses of the bench. They are not removed by changing
the design.
