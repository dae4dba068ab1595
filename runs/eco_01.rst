ECO 1: link B's events masked in mode_b (release 1.2)
=====================================================

Release 1.2 gates link B's lock, lane range and write-side FIFO events with
the clk_pll mode register, so that they set no flag in mode_b (specification,
Status). The change is made on release 1.1's final database (route run 6) with
four of its spare cells, by ``make eco-layout`` (eco/link_b_error_mask). The
run took 82 s from the start database to the patched one.

Patch
-----

The script finds the two OR gates in front of sts_err[1] and sts_err[2] from
the registers' names, and the change terms among their inputs from the
toggles' last-value registers. It picks the cluster nearest to those gates
(spare_pll_0, 30.4 um away) and, for the mode, follows the mode register's
net through its buffers to the load nearest the gates (u_sync_mode_la.stage1
on net10860) and takes the nearest spare buffer there. The nearest one,
spare_pll_1_buf at 12.1 um, has its output under fixed wires of the SRAM
channel (eco_try_2), so the script takes spare_la_19_buf at 43.5 um.

.. list-table::
   :header-rows: 1

   * - used spare, now
     - cell
     - place (um)
     - function
   * - eco_la_19_buf
     - sg13g2_buf_4
     - 1163.52, 576.45
     - the mode register's branch (net10860) to the new net link_b_mask_mode
   * - eco_pll_0_inv1
     - sg13g2_inv_2
     - 1188.96, 247.59
     - change[3] (net _13938_) to link_b_mask_link_change_low
   * - eco_pll_0_nor
     - sg13g2_nor2_2
     - 1185.60, 243.81
     - link_b_mask_link_change = change[3] and not mode_b, into sts_err[1]'s OR
   * - eco_pll_0_mux
     - sg13g2_mux2_1
     - 1172.64, 247.59
     - link_b_mask_fifo_change = mode_b ? 0 (its own tie) : change[4] (net
       _13940_), into sts_err[2]'s OR

Ten nets changed: the four new ones, the two change nets, the three tie nets
that lost the used inputs (spare_pll_0_low1, spare_pll_0_low2,
spare_la_19_low3) and net10860. net10860 keeps its wires, three Metal4
segments among them, and gets only a stub to the buffer. Destroying and
rerouting it, as the ECO recipe does for every touched net, would have
redrawn 430 um of a net with Metal4 wire (eco_try_1).

The router moves neighbours to clear the shorts of new wires (eco_try_1), and
a dont_touch mark does not stop it (eco_try_2). The touched nets are
therefore routed in a session of their own (``route.tcl``) that reads a DEF in
which each of the other 40,210 nets is a special net with its wires as
special wires, on Metal2 and Metal3 for the nine nets routed anew. The router
left 24 violations there (15 below the minimum width, 9 spacing faults), all
between held wires and none on a changed net, which ``hold_nets.py
violations`` checks. The same wires are clean in release 1.1's layout, so we
take them for traces of drawing the held wires as special wires. The routed
nets are spliced into the patched DEF, and the last session reads it with the
start database's firm placements and dont_touch marks. There the router's own
check finds no violation in the whole layout, no antenna violation and no
wiring fault::

   eco_route: 10 nets, 9 routed anew on Metal2 and Metal3
   hold_nets: 24 violations left in the scratch layout, 0 on changed nets
   eco_finish: router violations 0, wiring faults 0

.. image:: eco_01_patch.png
   :width: 30%

The picture (``make eco-pictures``) shows the patch over the placement in the
gap between the two SRAM columns: the used spares in magenta and the changed
nets' wires, with the buffer at the top and the cluster at the foot.

Frozen
------

Sign-off's [frozen] check compares the patched layout with release 1.1's
final DEF. Its ``layers`` list holds the layers to be compared, so it names
every layer that the patch must leave alone, Via3 to TopMetal2. With the
patch's own layers listed instead, as a first configuration had them, the
check failed on exactly the ten nets' new wires and vias
(``fail layer/Metal1: 8 changes: _13938_ (Via1_YY new at 1172.22 261.66)
...``). In the release 1.2 run of ``make signoff`` (commit 63869bf):

.. list-table::
   :header-rows: 1

   * - item or figure
     - result
   * - ports, pins, pin order, outline, base layers, clock tree
     - 0 changes each
   * - placement
     - 0 changes, with the four renamed spares listed under ``except``
   * - Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1, TopVia2, TopMetal2
     - 0 changes each
   * - cells_added, cells_removed
     - 4 and 4, the four spares under their new names
   * - cells_resized, cells_moved
     - 0 and 0
   * - nets_rerouted
     - 10
   * - layers changed
     - Metal1, Via1, Metal2, Via2, Metal3 (wire length +612 um, vias +36)

Bench
-----

The bench patch puts the new checks into the existing run clock_stop, since
sign-off takes at most twelve runs. In mode_a, with both links locked, link
B's clock lane is broken and sts_err[1] must be set, and link B writes DE
words while clk_la stands for 136 link cycles, so the FIFO fills and
sts_err[2] must be set. A mask that is always on fails there. After
rst_core_n the run switches to mode_b in the host's order, stops link B's
source (idle lanes, then a stopped clock), fills the FIFO the same way,
holds rst_lb_n low with clk_lb stopped, and switches back in the host's order.
No flag may be set, and across each switch every bit of sts_err must stay as
it was. While clk_la runs in mode_b the read side holds the FIFO flushed, so
link B's DE words alone never fill it. The fill needs the stopped reader.

On release 1.1's RTL with the patched bench the run fails at the first link
B event in mode_b::

   BENCH FAIL at 149324.378 ns (clock_stop): sts_err[1] is set with no cause

A status that sets sts_err[2] one clk_pll cycle after a switch to mode_a
fails the held flags::

   BENCH FAIL at 242840.192 ns (clock_stop): sts_err changed from 0000 to 0100 across a switch in the host's order

On the patched RTL the bench passes (18 of 18 items, 22.9 s of simulation),
with mutants 29 of 30 and 19 of 20 and 100% of lines and branches, as in
release 1.1. The only mutant drawn in the patched status logic was caught.
Link B's lane-range events were not stimulated. They share the toggle of
its lock loss.

Paths through the patch
-----------------------

``make eco-patch-paths`` reports the worst path through each used spare's
output, setup at the slow corner and hold at the fast one, on nominal
extraction. In mode_a and mode_b the new paths are single-cycle clk_pll paths
from the mode register (on the clk_pll pin) and the toggles' registers to
sts_err[1] and sts_err[2] (on the clk_pll tree). In shift the mode register's
paths are clk_pll to clk_tst, under the shift constraints' existing
exceptions between those clocks, and the hold check through the buffer is
left to them.

.. list-table::
   :header-rows: 1

   * - through
     - mode_a / mode_b setup (ns)
     - shift setup (ns)
     - hold, every mode (ns)
   * - eco_la_19_buf/X
     - 5.424
     - 5.927
     - 0.573 (mode_a, mode_b), excepted in shift
   * - eco_pll_0_nor/Y
     - 5.744
     - 6.245
     - 0.325
   * - eco_pll_0_mux/X
     - 5.424
     - 5.927
     - 0.364
   * - eco_pll_0_inv1/Y
     - 6.813
     - 37.530
     - 0.325

Before and after
----------------

Sign-off figures of the two releases from the same ``make signoff`` run
(commit 63869bf, clean build folder):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - setup slack at slow (mode_a, mode_b, shift)
     - 0.430, 0.261, 1.184 ns
     - 0.430, 0.261, 1.184 ns
   * - hold slack, worst (shift, fast)
     - 0.021666 ns
     - 0.021664 ns
   * - static IR drop (VDD)
     - 0.171%
     - 0.171%
   * - power on workload_a
     - 65.122 mW
     - 65.123 mW
   * - wire length, vias
     - 2,879,664 um, 310,294
     - 2,880,276 um, 310,330
   * - excepted endpoints
     - 2,190
     - 2,194 (sts_err[1] and sts_err[2] under the shift exceptions between
       clk_pll and clk_tst)
   * - cell area
     - 834,192 um2
     - 834,192 um2

What was not done or is weak: the used buffer leaves cluster spare_la_19
without its buffer. No timed simulation exercises
the patched gates at a switch. The mode-switch test runs at slow and fast on
the patched netlist, but its switches are not made in the host's order and it
does not look at sts_err.
