Route run 3: ECO on long slews, full sign-off passes
=====================================================

This run keeps the RTL and the flow of route_02 up to the routed database, so
the layout through detailed routing is the same, and changes only the ECO.
``make signoff SIGNOFF_FLAGS=--record`` on commit 765c5f6 gave SIGNOFF PASS
with 29 checks passed, drc and lvs among them. The project's own clock check
still misses its insertion target, which stands in signoff/pending. The
excerpts are in route_03_reports.txt, and the figures in signoff.csv.

.. image:: route_03.png
   :alt: routed hazelnut_ldb, with the grid's straps left out of the picture

ECO
---

A first try repaired setup to a margin of 0.6 ns, to cover the gap between
the flow's nominal extraction and sign-off's. It changed nothing, because the
repair spent its effort on the SRAM read flops (the read access is 6.62 ns
and no buffer shortens it) and took its own steps back. The failing path of
route_02 was slow for another reason: the bank select drives nets of up to
498 fF with slews of 1.2 to 1.6 ns. The ECO now bounds slew at 0.8 ns for its
own repair, which found 827 nets over it, resized 433 cells and added 502
buffers. Sign-off then passed setup and failed one load::

   fail capacitance/mode_a/slow_1p08V_125C: 1 pins over; worst rebuffer3937/X 324.5 fF (at most 300)

That buffer was placed by the first round, so its wire was only estimated. A
second round on the routed result found it and 25 slews, resized 28 cells and
added 4 buffers, and the incremental route ended with no violation.

.. list-table::
   :header-rows: 1

   * - run
     - ECO
     - mode_a setup, slow (ns)
     - electrical
     - sign-off
   * - route_02
     - one round, slew and load margin 15%
     - -0.112
     - pass
     - FAIL (slack)
   * - route_03, first try
     - one round, slews bounded at 0.8 ns
     - pass
     - 1 pin over 300 fF
     - FAIL (electrical)
   * - route_03
     - two rounds, slews bounded at 0.8 ns
     - 0.165
     - pass
     - PASS

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow (ns)
     - setup fast (ns)
     - hold slow (ns)
     - hold fast (ns)
   * - mode_a
     - 0.165
     - 1.691
     - 0.219
     - 0.059
   * - mode_b
     - 0.218
     - 0.651
     - 0.219
     - 0.059
   * - shift
     - 0.933
     - 2.756
     - 0.168
     - 0.058

Sign-off also gave no router violation, 2,750,655 um of signal wire, a power
of 59.4 mW on the mode_a workload at the typical corner, and a static drop of
0.15% (1.8 mV) fed over the 46 TopMetal1 pin shapes of each rail. Its clock
figures, which include the 5% derates, were a latency of 2.776 ns, a skew of
0.839 ns and a port skew of 0.683 ns.

Own checks
----------

The floorplan and scan check passed (die 2341.44 x 1757.70 um, 4:3,
utilization 55.4% after routing, 16 chains of 468 and 469 flops), the scan
shift simulation passed on every chain, and the mode-switch test passed on the
RTL and on the routed netlist (shortest phase 4.166 ns, longest switch
108.1 ns against 215.5 ns, 49.9 ns with clk_la stopped against 133.3 ns). The
clock check, which reads the tree delay without derates, missed::

   clocks MISS mode_a slow  clk_la   insertion 2.768 ns  skew 0.594 ns
   clocks MISS mode_a slow  clk_pll  insertion 2.746 ns  skew 0.362 ns
   clocks MISS mode_b slow  clk_core insertion 2.821 ns  skew 0.495 ns
   clocks MISS shift  slow  clk_tst  insertion 3.036 ns  skew 0.615 ns

These are worse than route_01, where only clk_tst missed (2.791 ns). The
layout of route_02 was rebuilt from the changed RTL and placed its hub
branches differently. The misses come from the distance from the edge pins to
the hub (1,100 um or more) and from branches that detour round the SRAM
columns.

Not checked
-----------

The kit's extra DRC rules and its density rules were not run. The scan and
mode-switch simulations are zero-delay. Hold was repaired with both corners
loaded in one session.
