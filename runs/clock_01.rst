Clock run 1: where the insertion delay of the builder's trees goes
==================================================================

The clock check of route_03 (commit 765c5f6) missed 2.7 ns of insertion at the
slow corner on four clocks, and route_01 (commit 05a7aed) on clk_tst. The
route_03 database was not kept, so we traced the latest and the earliest sink
of each clock back to its pin on the routed database of route_01, whose trees
were built the same way, with extracted parasitics and no derates, and split
each path at the hub (scripts/clock_breakdown.tcl, ``make clock-breakdown``).
The stages column counts cells in trunk, hub and tree::

   mode   clock    sink       trunk     hub    tree   total  stages
   mode_a clk_la   earliest   0.436   0.560   1.085   2.080  3+4+7  u_link_a.u_picker_1.captured[27]
   mode_a clk_la   latest     0.436   0.560   1.647   2.642  3+4+7  u_merge.word[50]
   mode_a clk_lb   latest     0.521   0.658   1.415   2.594  3+4+8  scan_lockup_11_119
   mode_a clk_core latest     0.498   0.497   1.411   2.406  3+3+8  u_line_buffer.u_sram_2_2.b_addr_q[7]
   mode_b clk_core latest     0.572   0.627   1.411   2.611  4+4+8  u_line_buffer.u_sram_2_2.b_addr_q[7]
   shift  clk_tst  earliest   0.267   0.444   1.513   2.223  1+3+10 u_link_a.u_picker_1.captured[27]
   shift  clk_tst  latest     0.267   0.444   2.028   2.738  1+3+12 u_line_buffer.u_sram_2_2.b_addr_q[7]

Three things stand out.

- The hub costs 0.44 to 0.66 ns. Every root passed a clock gate, an AND, an OR
  and the test mux, all of drive strength 1 except the mux, and clk_tst passed
  a matched copy of the first three before its test mux, although in shift
  mode all four roots see clk_tst through the same cell anyway.
- The trees under the hub have 7 to 12 stages. The builder splits each level
  in two, and it put a buffer on most of the binary levels. Leaf buffers of
  size 2 and 4 drove clusters up to 200 um across, at 0.25 to 0.3 ns a stage.
- The hub's own registers on the pin clocks sat behind a chain of 13 to 16
  buffers of size 2 (up to 2.59 ns), which the builder added to balance them
  against the trees. That is needed for the skew target, but the chain was
  built from the weakest buffer.

The pins were 1.1 to 1.3 mm from the hub, and the trunks took 3 or 4 stages
(0.27 to 0.57 ns), which is less than the hub or the trees. The hub cells and
the tree structure were therefore changed first (clock runs 2 and 3), and the
pins were moved to the ends of their runs nearest the hub at the same time.

Not measured: the breakdown reads the routed database with the flow's
extraction, not sign-off's, which reads about 12% more capacitance at the
slow corner.
