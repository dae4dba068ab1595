Clock run 3: trees split from the top, padded, and balanced hub registers
=========================================================================

This is the distribution that the flow now builds (flow/clock_tree.tcl,
settings under "clock distribution" in flow/settings.tcl). Each clock pin sits
at the end of its pin run nearest the hub, and a trunk of two
``sg13g2_buf_16`` (one beside the pin, one at the hub) carries it there on a
double-width rule. Under each root a root buffer beside the test mux drives a
tree of five levels. The tree is split from the top: the root's sinks are
halved, each half halved again, then split in four and in up to eight twice,
always by bisecting the longer side of the part's area into even counts, and
each cut moves into the widest gap (such as an SRAM channel) where both sides
still fit. Every sink sees the same six buffers below the hub. The limits per
level from the root down are 2, 2, 4, 8, 8 and 8 sinks at the leaves, so the
long wires at the top carry few loads.

After the build, at the slow corner with placement estimates:

- Roots that end early as a whole get delay buffers between test mux and root
  buffer (the clk_pll tree, with 28 sinks, took 4).
- Subtrees whose latest sink ends more than 0.2 ns before the latest sink of
  all trees get buffers ahead of their own buffer, level by level from the top
  (82 stages in all on the run below).
- The hub registers on each pin clock get a chain that brings them to the
  middle of their domain's spread.

Attempts inside this design
---------------------------

Each was taken through detailed routing and the ECO rounds with the RTL of
commit 2e18f96 and checked with extracted parasitics (``make check-clocks``).

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - tree stage estimate, worst
     - routed, worst
   * - 3a
     - fanout even over five levels, trunk buffers every 800 um, padding after
       each subtree's buffer
     - clk_la 2.658 ns, skew 0.576 ns
     - clk_core 2.815 ns (miss), shift skew 0.792 ns (miss)
   * - 3b
     - limits 2, 2, 4, 8, 8, 8 from the root, one trunk buffer at each end,
       padding ahead of the subtree's buffer
     - clk_la 2.476 ns, skew 0.518 ns
     - clk_la 2.588 ns, skew 0.619 ns (miss)
   * - 3c
     - hub registers' chains of inverter pairs instead of buffers
     - clk_la 2.478 ns, skew 0.335 ns
     - every clock met: clk_core 2.402 ns in mode_b, shift skew 0.370 ns

3a missed for two reasons. The root drove four branches across the die, and
with extracted wires that stage took 0.58 ns. A padded subtree drove its old
wire from a size 4 buffer, which took 0.32 ns where the estimate had 0.1.

3b met insertion everywhere, but the clk_la skew read 0.619 ns in the table of
falling source edges only. The hub registers sat behind a dozen size 4
buffers, whose falling delay is shorter than their rising one, so they ended
0.34 ns earlier on the falling edge than on the rising::

   fall -> fall
     1.904         network latency u_clock_hub.la_toggle$_DFF_PP0_/CLK
             2.523 network latency u_line_buffer.wr_addr[0]$_DFFE_PP0P_/CLK
   rise -> rise
     2.244         network latency u_clock_hub.la_toggle$_DFF_PP0_/CLK
             2.496 network latency u_line_buffer.wr_addr[0]$_DFFE_PP0P_/CLK

Pairs of equal inverters keep both edges equal, which 3c uses.

Result
------

3c is the layout of commit 04b47f4 (RTL with the commit flag, the per-SRAM
bank select and the two-cell hub). ``make check-clocks`` on its routed
database, extracted, without derates::

   clocks ok   mode_a slow  clk_la   insertion 2.395 ns  skew 0.231 ns
   clocks ok   mode_a slow  clk_lb   insertion 2.011 ns  skew 0.346 ns
   clocks ok   mode_a slow  clk_pll  insertion 2.314 ns  skew 0.127 ns
   clocks ok   mode_a slow  clk_core insertion 2.401 ns  skew 0.264 ns
   clocks ok   mode_b slow  clk_core insertion 2.402 ns  skew 0.211 ns
   clocks ok   shift  slow  clk_tst  insertion 2.081 ns  skew 0.370 ns
   clocks ok   mode_a fast  clk_core insertion 1.154 ns  skew 0.206 ns

The breakdown (``make clock-breakdown``) against the budget in the
specification, at the slow corner::

   mode   clock    sink       trunk     hub    tree   total  stages
   mode_a clk_la   earliest   0.341   0.532   1.240   2.113  2+3+7
   mode_a clk_la   latest     0.341   0.532   1.500   2.373  2+3+7  u_line_buffer.u_sram_2_1.a_addr_q[5]
   mode_a clk_lb   latest     0.346   0.163   1.502   2.011  2+1+12 scan_lockup_11_116
   mode_a clk_pll  latest     0.332   0.489   1.492   2.314  2+3+12 u_status.u_sync_lock_a.stage2
   mode_b clk_core latest     0.341   0.494   1.539   2.374  2+3+8  u_line_buffer.u_sram_2_0.b_en_q
   shift  clk_tst  earliest   0.336   0.163   1.156   1.655  2+1+7
   shift  clk_tst  latest     0.336   0.193   1.539   2.068  2+1+8  u_line_buffer.u_sram_2_0.b_en_q

Trunks took 0.33 to 0.35 ns of the 0.45 budgeted, the hub 0.16 to 0.53 ns of
0.55, and the trees up to 1.54 ns of the 1.55 for distribution and local tree
together. The clk_lb and clk_pll paths with 12 tree stages are padded
branches. The worst insertion is 0.30 ns under the 2.7 ns target and the worst
skew 0.23 ns under 0.6.

Compared with the builder's trees of route_03, the worst insertion fell from
3.036 to 2.402 ns and the worst skew from 0.615 to 0.370 ns (route_03's own
clock check, which read both corners in one session).

Slews and the ECO
-----------------

From this run on, placement and the first repair pass of each stage bound
slews at 0.8 ns with 15% of load in hand, as the ECO did before. The ECO's
share of the work fell accordingly:

.. list-table::
   :header-rows: 1

   * - run
     - first ECO round
     - second ECO round
   * - route_03 (bound in the ECO only)
     - 827 nets over the bound, 433 cells resized, 502 buffers
     - 26 violations, 28 resized, 4 buffers
   * - this run (bound from placement on)
     - 197 slew and 7 load violations, 184 resized, 86 buffers
     - 26 slew violations, 31 resized, 3 buffers

Not checked here: the estimate at the tree stage reads up to 0.19 ns below the
extracted figure (clk_la 2.478 against 2.588 in 3b), so the tree stage is
judged with that margin in mind.

Not tried: moving the SRAM array or the hub region, or re-deriving the
floorplan from the data flow (the south-east corner is still empty in the
clock picture of route_04). With the targets met by 0.30 ns of insertion and
0.23 ns of skew, the floorplan was left as it was frozen.
