Gating 01: clock trees with the bank gates
==========================================

Release 2.0's RTL puts 466 clock gates (``sg13g2_slgcp_1``, drive strength
1) on the register file and the deskew FIFO entries, each on up to eight
registers. The tree builder (``flow/clock_tree.tcl``) was changed to take
them, and five trees were built on the same placement before one met every
target. Each tree was routed or judged at the tree stage as the table says,
and the routed ones went through sign-off with an output folder of their
own (runs try1 to try4). The figures are sign-off's, except where the
table names the own clock check or the tree stage's log.

Trees
-----

1. Gates in place of leaf buffers, under second-level buffers, with leaf
   groups of exactly eight. The gate's delay into its registers (0.26 to
   0.33 ns at slow into 23 to 39 fF, against 0.14 to 0.15 ns for a buf_8)
   and long groups made the gated registers the latest sinks, and padding
   brought everything else up to them: 450 stages against 2.474 ns. The
   registers of one byte's gate lay 100 um apart on average and up to
   278 um. Pooling the registers of gates with one enable and splitting them
   again by place first found nothing to pool, because repairs buffer the
   enables, and then moved 330 registers once the enables were compared at
   their source, with hardly any effect on the tree.
2. Gates hung on the third level, beside the second-level buffers, with the
   upper levels fanning out 2, 4 and 8. The latest sinks were now SRAM read
   flops on one leaf net that joined two SRAM rows, 470 um long and 0.3 ns
   slow. With leaf groups of seven on average instead of eight, padding fell
   to 250 stages against 2.221 ns. Routed, the gated registers came out up to
   0.4 ns early (clk_lb's earliest sink a gated one at 1.608 ns, its latest at
   2.074 ns), and the own clock check failed on clk_tst's skew in shift
   (0.637 ns against 0.6 ns). Sign-off (try1, stopped before DRC) failed the
   crossings (names of the new registers and gate pins) and one removal check
   (-0.021 ns at fast, ``core_hold`` to the core reset synchronizer), and the
   power table summed to 51.7 mW.
3. Gates in clusters of their own under an ``sg13g2_buf_4`` on the second
   level, upper fanouts 2, 2 and 4 as in release 1.2. Padding took 255
   stages against 2.322 ns, and routed the own clock check passed (insertion
   2.594 ns, skew 0.488 ns). Sign-off (try2) failed the clocks check: the
   gates drove their registers' clock pins at up to 275.0 ps at typical
   against 150 ps, 1,847 of 7,631 pins over.
4. Each gate in place of a second-level buffer on the third level, driving a
   leaf buffer of its own, upper fanouts 2, 4 and 8 for room. Padding took
   258 stages against 2.300 ns. Routed, clk_la reached 2.734 ns in mode_a: a
   subtree padded by two stages at the tree stage came out latest. Sign-off
   (try3) failed the clocks check on one pin (195.9 ps at typical), a leaf
   group of seven that joined the clock pins of two SRAMs 460 um apart.
5. As tree 4, with every leaf group over 150 um split at its widest gap, and
   a step on the routed database that takes padding stages off the chain
   above a tree's latest sink while no sink of that chain falls below the
   tree's earliest. Padding took 174 stages against 2.409 ns, and the routed
   step took 13 off clk_core's tree and 1 off clk_lb's. The own clock check
   passed in every mode at slow and fast, and sign-off (try4) passed every
   check but the record of release 1.2's figures, with hold at 0.0199 ns
   (scan path between two SRAM address flops, fast), 2 ps short of
   release 1.2's +0.022 ns.

The last hold repair then took a margin of 0.08 ns instead of 0.03 ns,
because sign-off read that path 0.05 ns tighter than the flow. That is the
flow of the release run (runs/release_2_0.rst).

Results
-------

.. list-table::
   :header-rows: 1

   * - tree
     - padding stages
     - worst insertion, slow (ns)
     - worst skew (ns)
     - clock-pin slew, typical (ps)
     - setup / hold (ns)
     - power (mW)
     - verdict
   * - release 1.2
     - 127
     - 2.617 (clk_la)
     - 0.394
     - 124.0
     - +0.261 / +0.022
     - 65.1
     - SIGNOFF PASS
   * - 1
     - 450
     - not routed
     -
     -
     -
     -
     - tree stage only
   * - 2
     - 250
     - 2.589 (clk_la)
     - 0.637 (clk_tst, shift)
     - not read
     - not read / -0.021 removal
     - 51.7 (table sum)
     - own clock check fails
   * - 3
     - 255
     - 2.594 (clk_core, mode_b)
     - 0.488 (clk_tst, shift)
     - 275.0
     - +0.248 / +0.065
     - 51.1
     - clocks fails
   * - 4
     - 258
     - 2.734 (clk_la)
     - 0.584 (clk_la)
     - 195.9
     - +0.253 / +0.068
     - 51.7
     - clocks fails, own check fails
   * - 5
     - 174, 14 off routed
     - 2.637 (clk_la)
     - 0.310 (clk_tst, shift)
     - 75.4
     - +0.216 / +0.020
     - 51.8
     - only the record fails

Insertion and skew are the own clock check's, without derates, on the routed
layout. Sign-off's ``clock_skew_ns`` keeps the derates and reads 0.402 ns on
tree 5. Tree 1 was not routed, because its padding alone showed that gated
registers late by a gate's delay set the whole block's latency.

Not checked
-----------

The timed simulations and the views were run on tree 5 only. The removal
check that failed on tree 2 passes on trees 3 to 5. No tree was tried with
gates on a wider group than the RTL's, since the kit's gate has no larger
drive strength.
