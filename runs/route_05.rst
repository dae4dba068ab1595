Route run 5: clk_pll at the keep-out and spare cells
====================================================

This is the first layout of release 1.1 (commit 15d7b86): clk_pll's pin on
the keep-out's south side, 83 spare-cell clusters, the smaller AND-OR switch
cell and a column gap of 50 um. ``make signoff SIGNOFF_FLAGS=--record`` failed
one sign-off check, and route run 6 followed from it::

   FAIL  clocks       30 of 33 items passed
         fail slew/mode_a/typ_1p20V_25C: 165.75 ps (at most 150), spare_core_7_flop/CLK; 2 of 7633 pins over
   SIGNOFF FAIL hazelnut_ldb (not signed off): 28 passed; failed: clocks

Every other check passed, DRC, LVS and antenna among them, so the pin inside
the outline and its notch passed the full deck.

Global routing
--------------

The first placements of the new netlist stopped in global routing with gcell
edges short of tracks next to the hub, in the gap between the SRAM columns.
The gap's edges took 17 tracks against an adjusted capacity of 9 along its
whole length, as in route_04, which had passed with every edge still short of
its real track count. We tried each change alone to find the cause:

.. list-table::
   :header-rows: 1

   * - placement
     - edges short of tracks
   * - spares also in the column gap beside the hub
     - 63
   * - spares kept 100 um from the hub region
     - 35
   * - no spares, new pin, column gap 40 um
     - 49
   * - spares, old pin, column gap 40 um
     - 16 (with the lower adjustments below)
   * - spares and new pin, column gap 50 um
     - 15
   * - the same with channels of 90 um
     - 20
   * - column gap 50 um, adjustments of 0.5 on Metal2 and 0.4 on Metal3
     - 13 (overflow over the adjusted capacity 1,328 tracks, against 3,702)

No single change caused it. route_04 had passed at the edge, and the new
netlist (27,958 cells, die 0.48 um wider) tipped it. We kept the 50 um gap,
the lower adjustments and the hub clearance for spares, and let the global
router go on past the last short edges. The detailed router then finished
with no violation in 33 s, and sign-off's routing and DRC checks passed.

Clock trees
-----------

In the tree-stage trial the spare flops took part in the trees' splits, and
several hung at the far end of leaf nets that then spanned up to 807 um, so
every tree's latest sink moved later and the padding grew from 82 to 143
stages. In this run the tree builder left them out of the splits and hung
each on the nearest leaf buffer with room under the fanout limit. Most leaves
were full, so some spares ended 400 to 513 um from their leaf buffer, and two
clock pins broke sign-off's 150 ps slew limit (194 ps at slow). Route run 6
gives each spare flop a leaf buffer of its own beside it.

The own clock check passed, but the hub's registers on clk_pll came out
0.12 ns after the end of their domain's tree (2.591 ns against a tree ending
at 2.473 ns), above the 2.55 ns of the latency budget, because their delay
chains are set from placement estimates. Route run 6 measures the chains again
on the routed database and takes whole inverter pairs off.

.. list-table::
   :header-rows: 1

   * - figure
     - route_04 (release 1.0)
     - route_05
   * - setup slack at slow, mode_a / mode_b / shift (ns)
     - 0.445 / 0.279 / 1.338
     - 0.574 / 0.263 / 1.020
   * - hold slack, fast (ns)
     - 0.028
     - 0.046
   * - worst insertion at slow, own check (ns)
     - 2.402
     - 2.591 (hub registers on clk_pll)
   * - cells after synthesis, cell area after routing
     - 27,970, 804,852 um2
     - 27,958, 829,493 um2
   * - static IR drop
     - 0.118%
     - 0.122%
