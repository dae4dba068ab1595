Route run 7: a new clock tree for release 2.1
=============================================

With the kit's via resistance in its extraction, the own clock check found
the trees of releases 2.0 and 2.1 over the specification's 2.7 ns insertion
target at the slow corner (run record extract_01): clk_la 2.735 ns and
clk_core 2.785 ns in mode_b. This record finds why the trees end late, and
follows the layouts that the flow built to mend it, up to release 2.1's own.
The RTL, the netlist from synthesis, the outline, the pins, the tree plan,
the spare rule and the bank gates are release 2.0's throughout.

Cause
-----

Every tree is padded at the tree stage until its subtrees end within 0.2 ns
of the latest sink of all four trees, by placement estimates. On release
2.1's layout, read in shift at the slow corner with the kit's vias, the
probe below took the padding stages out of each sink's path:

.. list-table::
   :header-rows: 1

   * - tree
     - latest sink as built (ns)
     - latest sink without its padding (ns)
   * - la
     - 2.537
     - 2.048
   * - lb
     - 2.353
     - 1.989
   * - pll
     - 2.455
     - 2.055
   * - core
     - 2.566
     - 2.483

The core tree's latest unpadded subtree (``clknet_core_1_41``, the read-data
flops of ``u_sram_1_0``) sets the latency that every tree is padded to. Its
path crosses two long upper-level nets: ``clknet_core_4_2`` (1,339 um across,
fanout 7) and ``clknet_core_3_2`` (1,511 um, fanout 7). On the routed
layout their wires took 0.182 and 0.100 ns at slow where placement estimates
gave 0.077 and 0.063 ns, and the level-3 buffer behind the first took
0.297 ns against 0.233 ns. Over the core tree's 2,710 sinks the routed
arrivals came out 0.157 ns later than the placement estimates on average,
with a standard deviation of 0.038 ns and up to 0.344 ns, and over clk_la's
2,393 sinks 0.159 ns later (0.018 ns, up to 0.232 ns). Global-route
estimates were no closer on the core tree (0.137 ns later on average,
0.044 ns deviation). The padding can't follow an
error of that size: clk_la's latest sink sits behind three padding stages
(0.47 ns) on a subtree that was early by estimates and late once routed.

So the long nets themselves had to become faster. The trunks already run on
a double-width rule, and the roots' nets and levels two to five of the trees
now take it as well (``CLOCK_NDR_LEVEL``, commit 7096b58). With it every
stage of the flow reads the kit's via resistance (``flow/rc.tcl``, commit
e62f52b), and capture gets the repair passes and ECO round that shift has
(commit fd6dfe6, design review, Review of release 2.1, C4).

Layouts
-------

.. list-table::
   :header-rows: 1

   * - layout
     - commit
     - insertion at slow, worst (ns)
     - sign-off setup mode_a / mode_b / shift, hold (ns)
     - result
   * - release 2.0 and first 2.1
     - e016569, cbbc32f
     - 2.785 (clk_core, mode_b)
     - +0.404 / +0.217 / +1.004, +0.045
     - SIGNOFF PASS, own clock check fails
   * - attempt 1
     - fd6dfe6
     - 2.541 (clk_core, mode_b)
     - +0.502 / +0.247 / +1.229, +0.105
     - SIGNOFF FAIL on one DRC marker (NW.b1), every own check passes
   * - attempt 2 (flow to the ECO, not signed off)
     - 0b4e600
     - not measured
     - flow's own: +0.669 / +0.270 / +1.216, +0.109
     - nine hold buffers at the scan_en pin
   * - attempt 3 (not signed off)
     - d6880ad
     - 2.726 (clk_la)
     - flow's own: +0.617 / +0.269 / +1.003, +0.109
     - over the target after the ECO's padding trim
   * - attempt 4
     - e494a1e
     - 2.543 (clk_core, mode_a)
     - +0.650 / +0.262 / +0.919, +0.088
     - SIGNOFF PASS, shift setup 0.085 ns under release 2.0's
   * - release 2.1
     - 4e52c34
     - see the release record
     - see the release record
     - see the release record

Attempt 1 is ``make signoff SIGNOFF_FLAGS=--record`` on commit fd6dfe6 from
an empty build folder. The own clock check read clk_la 2.487 ns, clk_core
2.538 ns in mode_a and 2.541 ns in mode_b, clk_pll 2.435 ns and clk_lb
2.056 ns at slow, and skew of 0.298 ns at most (clk_core, mode_a). The ECO
trim now took one padding stage off clk_la's tree and two off the core tree.
Sign-off passed every check but DRC, which found one marker::

   FAIL  drc          3 of 4 items passed, 1370 s
           fail rule/NW.b1: 1 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um' at (1180.53, 923.14) in hazelnut_ldb

An ``sg13g2_o21ai_1`` at the end of a row beside ``u_sram_1_2`` left 1.76 um
of p-well between its n-well and the SRAM's. The rows stopped 2.0 um short of
the macros, and this cell's n-well reaches 0.29 um past its side (most cells
reach 0.24 um, which leaves 1.81 um). Release 2.0's layout had no such cell
at a row's end beside an SRAM. The rows now stop 2.4 um short of an SRAM's
sides (``MACRO_ROW_HALO_X``, commit 0b4e600).

Attempt 2 ran the flow of commit 0b4e600 to the ECO in a build of its own.
Its capture pass after global routing found two head flops' test enables
short of hold (``scan_head_2`` -0.075 ns and ``scan_head_0`` -0.038 ns by
estimates), and the repair padded them with nine buffers at the scan_en pin,
ahead of all 7,974 test enables. The falling-edge flops' SE setup fell to
+1.07 ns at slow by the flow's own report, where release 2.0 had +2.95 ns.
``flow/scan_enable_hold.tcl`` (commit c3456a1) pads such a miss in front of
its own pin and holds the scan_en network untouched while the repair pads
the rest. On the same global-route database it put two and three buffers in
front of the two head flops and none at the pin.

In attempt 1 the router spent 8 minutes of one ECO round on a single Metal5
spacing marker over an SRAM, where Metal5 is the only routing layer, and in
a trial of commit c3456a1 it circled on two such markers for over 9 minutes
before the trial was stopped. An ECO round now routes for at most
15 minutes, and the nets in the markers left are routed again from scratch,
up to twice (``flow/eco_route.tcl``, commit d6880ad). On a routed database of
that trial, a mend of two of the reported nets routed them again without a
marker.

Attempt 3 was ``make signoff`` on commit d6880ad from an empty build
folder, stopped once the clock breakdown on its routed database read clk_la
at 2.726 ns in mode_a and mode_b, over the target. Before the ECO (own clock
check on ``5_route.odb``) clk_la was at 2.463 ns, clk_core 2.420 ns, clk_lb
2.034 ns and clk_pll's hub registers 2.633 ns. The ECO's first step then took
eight padding stages off clk_la's tree, four of them whole chains ahead of
leaf buffers, for a latest sink of 2.137 ns in shift by its own estimate::

   eco_clock: la tree, 8 padding stages off, latest sink 2.137 ns by estimate

and the own clock check read clk_la at 2.703 ns right after that step. Each
cut joins the subtree's buffer to the chain's parent net again and reroutes
that net, so every sibling branch on it moves, which the estimate leaves out.
The latest sink, ``u_line_buffer.u_sram_1_0.a_din_q[10]``, has no padding of
its own and sits behind ``clknet_la_3_8`` and ``clknet_la_2_51``, whose
rerouted wires took 0.227 and 0.195 ns at slow. In attempt 1 the same step
took only three stages off, and no harm showed. From commit e494a1e the ECO
keeps the trees' padding as the tree stage set it and trims only the hub
registers' chains, whose head nets drive the chain alone.

Attempt 4 was ``make signoff SIGNOFF_FLAGS=--record`` on commit e494a1e
from an empty build folder. It gave SIGNOFF PASS with 29 checks, and the
own clock check read clk_la 2.520 ns, clk_core 2.543 ns in mode_a and
2.526 ns in mode_b, clk_pll's hub registers 2.489 ns and clk_lb 2.009 ns at
slow, all inside the 2.55 ns latency budget. Its first ECO round reached
the 15-minute limit, and the eight nets in its markers were routed again
without a marker left. Shift's setup slack, though,
was +0.919 ns against release 2.0's +1.004 ns, on the same path from the
switch's ``pll_enable`` flop to the enable of its clk_pll gate::

   0.4338    7.1860 ^ u_clock_hub.u_switch.pll_enable$_DFF_NP0_/Q (sg13g2_dfrbpq_1)
   0.2420    7.4280 ^ rebuffer13424/X (sg13g2_buf_1)
   0.0009    7.4290 ^ u_clock_hub.u_switch.u_gate_pll.u_cell/GATE (sg13g2_lgcp_1)
                      0.9190   slack (MET)

Release 2.0 had no buffer there (+1.0042 ns). The buffer came from the last
mode_a repair pass after global routing, which read pll_enable's path to the
mode register at -0.749 ns. The pass started the router's incremental mode
on a database without global routes, and one net of the path came out at
0.258 pF where a full global route gives 0.031 pF and the path +1.788 ns.
The repair passes after global routing now route in full before the
incremental start (commit 4e52c34).

Unchecked
---------

- Attempts 2 and 3 were stopped and never signed off. Attempt 4's layout
  passed sign-off but was not released, and its own checks were not read.
- The probes above (padding taken out of each sink's path, and estimates
  against extraction) were scripts of their own, run once on release 2.1's
  first layout, and are not part of the flow.
