Clock run 2: trees built bottom-up by the flow's own script
===========================================================

With the hub reduced to two cells ahead of the test mux (clk_la, clk_pll and
the core root) or none (clk_lb, clk_tst), the builder's trees were replaced by
a script (flow/clock_tree.tcl) that places every clock buffer itself. The
first family of attempts grouped the sinks bottom-up: sinks into leaf groups
of at most 8, leaf buffers into groups, and so on, with the same number of
levels under every root, and buffered trunks from the pins. Each attempt was
judged at the tree stage of the placed database of commit 6df7d6c's RTL, with
placement estimates at the slow corner and no derates (scripts/clock_breakdown.tcl).

.. list-table::
   :header-rows: 1

   * - attempt
     - grouping
     - clk_la latest (ns)
     - clk_core latest (ns)
     - shift spread (ns)
   * - 2a
     - 4 levels, even counts by bisection, root beside the test mux
     - 3.054
     - 2.973
     - 1.22
   * - 2b
     - as 2a, cuts moved into gaps, root at the centre of its children
     - 3.210
     - 3.100
     - 1.24
   * - 2c
     - fanouts 8, 8, 4, 4 and 2 from the leaves, gaps on the two lower levels
     - 2.668
     - 2.478
     - 0.78

Why they failed:

- 2a: a leaf group of 6 sinks held read flops of two SRAM rows 450 um apart,
  because an even split by count cut through a row. The leaf buffer then
  drove 0.36 ns of wire, and upper levels took 0.25 to 0.38 ns a stage.
- 2b: the test mux, a size 2 cell, drove the long wire to a root placed at
  the centre of the top level (0.5 ns), and the root drove eight branches
  across the die (0.59 ns).
- 2c: grouping the buffers of a level by count, whatever their place, gave
  zigzag branches: one path ran from the hub to (721, 1482), back to
  (967, 1021), east to (1574, 1021) and north to (1477, 1550) um.

Grouping from the bottom can't see where a group's parent will go. The next
design (clock run 3) splits the sinks from the top instead, so that each
buffer's part of the die lies inside its parent's.
