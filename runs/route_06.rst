Route run 6: release 1.1's layout
================================

This run takes route run 5's placement (the same database, since nothing
ahead of the trees changed) with three changes from commit 4d42bd7 to ba1d603:
each spare flop gets a leaf buffer of its own, the ECO stage first trims the
hub's delay chains on the routed database, and global routing keeps route
run 4's adjustments (0.65 on Metal2, 0.5 on Metal3). ``make signoff
SIGNOFF_FLAGS=--record`` on commit ba1d603 gave SIGNOFF PASS with 29 checks
passed, DRC, LVS and antenna among them. Excerpts are in
route_06_reports.txt.

.. image:: route_06_clocks.png
   :alt: placement after the clock trees, cells coloured by clock domain, spare clusters in black, with the tree wires, the hub, the SRAMs, the PLL keep-out and clk_pll at its south-west corner

Clock trees
-----------

Route run 5 failed sign-off's clock slew limit at two spare flops, hung on
leaf nets with room 400 to 513 um away. Each spare now has a leaf buffer
beside it. The worst spare's clock slew is now 29 ps at slow (the worst of
all clock pins is 164 ps at slow, on a register), and sign-off's clock check
passed (33 of 33, worst clock slew 124 ps at the typical corner, against 150
ps).

The leaf buffers hang on the nearest buffer of the level above with room
under the fanout limit. Few such buffers have room, so some of those nets now
reach up to 934 um to a spare's leaf buffer, which delays that buffer's other
leaves. Two other ways were tried on the same placement and dropped:

.. list-table::
   :header-rows: 1

   * - spare flops' clock
     - worst insertion at slow (ns)
     - spare clock slew at slow (ps)
   * - nearest leaf with room (route run 5)
     - 2.591
     - 194
   * - own leaf buffer on the level above (this run)
     - 2.617 (clk_la)
     - 29
   * - a subtree of their own under the root buffer
     - 2.632 (clk_core, mode_b)
     - 164
   * - own leaf buffers under a subtree of their own
     - 2.732 (clk_la), over the target
     - 39

With route run 5's lower global-routing adjustments the same trees gave
clk_core 2.601 ns in mode_a and 2.660 ns in mode_b. With 0.65 and 0.5 they
gave 2.431 and 2.480 ns, and the detailed router still left no violation (44
s), so the adjustments went back.

The ECO stage's first step took one inverter pair off the hub registers'
chain on clk_la and three off clk_lb's::

   eco_clock: hub registers on clk_la at 2.526 ns against 2.460, pair 0.082 ns, 1 pairs off
   eco_clock: hub registers on clk_lb at 2.359 ns against 2.127, pair 0.085 ns, 3 pairs off
   eco_clock: hub registers on clk_pll at 2.521 ns against 2.482, pair 0.081 ns, 0 pairs off

Own clock check, extracted, slow corner:

.. list-table::
   :header-rows: 1

   * - clock
     - insertion (ns)
     - skew (ns)
   * - clk_la
     - 2.617
     - 0.394
   * - clk_lb
     - 2.133
     - 0.218
   * - clk_pll
     - 2.460
     - 0.076
   * - clk_core, mode_a / mode_b
     - 2.431 / 2.480
     - 0.268 / 0.260
   * - clk_tst, shift
     - 2.305
     - 0.394

clk_la's latest sinks are the SRAM input flops in the middle channel
(``u_line_buffer.u_sram_1_2.a_din_q[13]``, 1.778 ns in the tree), 0.067 ns over
the specification's latency budget and 0.083 ns under the 2.7 ns target.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - route_04 (release 1.0)
     - route_06
   * - setup slack at slow, mode_a / mode_b / shift (ns)
     - 0.445 / 0.279 / 1.338
     - 0.430 / 0.261 / 1.184
   * - hold slack, fast (ns)
     - 0.028
     - 0.022 (shift)
   * - worst insertion and skew at slow, own check (ns)
     - 2.402, 0.370
     - 2.617, 0.394
   * - sign-off's clock_skew figure, with its 5% derates (ns)
     - 0.609
     - 0.545
   * - static IR drop, VDD / VSS
     - 0.118% / 0.104%
     - 0.171% / 0.155%
   * - power on workload_a, typical (mW)
     - 63.9
     - 65.1
   * - cells after synthesis, cell area after routing
     - 27,970, 804,852 um2
     - 27,958 (and 1,079 spare and tie cells), 834,192 um2
   * - outline
     - 2341.92 x 1757.70 um
     - 2342.40 x 1757.70 um
   * - mutants
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20

Not run on this layout: metal fill and the density rules. The kit's extra
DRC rules ran on its GDS in a run of their own and passed (862 rules, 0
markers, 8,179 s).
