Integration notes
=================

Hazelnut-LDB is delivered as a hard block for the bridge chip's top level. It
sits between the two LVDS receive front ends on its west edge, the D-PHY
transmitter on its east edge and the chip's control and test logic on its south
edge. The chip PLL sits in the north-east corner, inside the block's keep-out.
The block is a 4:3 rectangle of 2313.12 x 1735.02 um, with its origin at the
south-west corner.

These notes describe release 2.4. It mends two faults of release 2.3's RTL
(see Release 2.4) and is a new synthesis and layout with release 2.3's flow,
clock-tree plan, spare-cell rule, outline and pins, so the chip takes new
masks and new views. Figures named as release 2.4's come from the release
build, ``make signoff`` on commit 5d32378. The other figures of the layout in
these notes (tree tables, pin arrivals, view comparisons and the like) are
release 2.2's, from ``make signoff`` on commit be92266, and were not measured
again unless the Release 2.3 or Release 2.4 section gives them.

Release 2.4
-----------

Two faults of release 2.3's RTL are mended (design review, Review of release
2.4). What the chip sees:

* At a DESKEW_DEPTH from 16 to 24 or from 38 to 56 the deskew FIFO no longer
  drops link B's words of a line that meets its pointers' wrap. At the
  default depth of 64 nothing changes.
* After a loss of lock the link's pixels are right from the line after the
  one in which the lock was lost, also when a data lane slipped in the word
  before the relock.

Nothing at the ports changes otherwise. The mends add two flops. A bank gate
whose registers span more than 300 um now drives its leaf buffers through a
branch buffer (the merge word's two such gates), and the routed ECO takes
stages off padding chains that routed late (specification, Clock
distribution).

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.3 (``make signoff`` on commit 53ef61b)
     - release 2.4 (``make signoff`` on commit 5d32378)
   * - setup slack at slow, mode_a / mode_b / shift and capture (ns)
     - +0.724 / +0.316 / +1.449
     - +0.764 / +0.303 / +1.176
   * - hold slack at fast, every mode (ns)
     - +0.085
     - +0.100
   * - worst insertion at slow, own clock check (ns)
     - 2.474 (clk_la)
     - 2.589 (clk_la)
   * - worst skew at slow, own clock check (ns)
     - 0.300 (clk_core, mode_a)
     - 0.336 (clk_core, mode_a)
   * - PLL duty range at the pin (views)
     - 48.39% to 50.98%
     - 48.57% to 50.95%
   * - power on workload_a, typical (mW)
     - 47.394
     - 47.217
   * - scan_en tree, cells with the port buffer
     - 1,236 in 7 levels
     - 1,227 in 7 levels
   * - SE pins in capture, setup at slow / hold at fast (ns)
     - +5.320 / +0.835
     - +5.214 / +0.888
   * - timed mode switch at slow: shortest phases, longest switch (ns)
     - 4.117 / 4.093, 109.2
     - 4.111 / 4.089, 109.2

The PLL duty range is narrower at both ends than release 2.3's, so a PLL
held to release 2.3's range does not meet release 2.4's. Both ends are set by
spare flops of the core tree: ``spare_core_3_flop``, behind five
``sg13g2_buf_4`` pads that pass the fall early, sets the high phase that the
pin needs (4.047 ns at slow), and ``spare_core_18_flop`` the low phase
(4.088 ns). The pulse-width figures under Clocks are release 2.2's.

Release 2.3
-----------

Five faults of release 2.2's RTL are mended (design review, Review of
release 2.3). What the chip
sees:

* Link B may be skewed against link A by DESKEW_DEPTH/2 pixels either way at
  every bit phase of either link. The deskew FIFO has D + 6 entries and link
  A a delay of D/2 + 4 link cycles, one more than before, so output comes one
  link cycle later after HS at link A.
* A link locks 6.98 us after its reset once its clock picker has settled, and
  by 8.12 us in every case, within the 10 us that the switch to mode_a waits
  for link B. The pickers tolerate 1/8 bit of edge jitter (specification,
  Front-end interface).
* The host may start its next configuration group 2 link cycles after VS
  rises at link A, whatever ``ppi_ready`` does (interface, Programming
  sequence).
* In mode_b an rst_core_n pulse of any length sets no flag, and the flags can
  be cleared with link B running (see Mode switch).
* A lone link reset never sets a flag.
* The RGB bits of each link's unpacked pixel, the link A delay's pixels and
  the merge's word load only with DE high, so they hold the line's last
  pixel through blanking (specification, Power). Nothing at the ports
  changes.

The outline and the pins are release 2.2's. The mends add 227 flops and the
gates 126 clock gates, so the netlist fills the outline to 53.64%.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.2 (``make signoff`` on commit be92266)
     - release 2.3 (``make signoff`` on commit 53ef61b)
   * - setup slack at slow, mode_a / mode_b / shift and capture (ns)
     - +0.572 / +0.336 / +1.419
     - +0.724 / +0.316 / +1.449
   * - hold slack at fast, every mode (ns)
     - +0.093
     - +0.085
   * - worst insertion at slow, own clock check (ns)
     - 2.392 (clk_core, mode_a)
     - 2.474 (clk_la)
   * - worst skew at slow, own clock check (ns)
     - 0.296 (clk_tst)
     - 0.300 (clk_core, mode_a)
   * - PLL duty range at the pin (views)
     - 48.40% to 51.03%
     - 48.39% to 50.98%
   * - power on workload_a, typical (mW)
     - 51.395
     - 47.394
   * - scan flops on scan_en, bank gates
     - 7,504 and 466
     - 7,734 and 613
   * - scan_en tree, cells with the port buffer
     - 1,168 in 6 levels
     - 1,236 in 7 levels
   * - SE pins in capture, setup at slow / hold at fast (ns)
     - +4.552 / +1.007
     - +5.320 / +0.835
   * - timed mode switch at slow: shortest phase, longest switch (ns)
     - 4.111 / 4.094, 108.6
     - 4.117 / 4.093, 109.2

The high end of the PLL duty range is 0.05 points lower than release 2.2's,
so a PLL held to release 2.2's range does not meet release 2.3's, and one
held to release 2.1's 48.46% to 50.98% does (see Clocks, where the
pulse-width figures are release 2.2's). Each SRAM's read clock pin and its
read flops share second-level buffers of the clock tree (specification,
Clock distribution).

Release 2.2
-----------

In release 2.1 the flow left scan_en to the repairs, which grew a network of
1,464 buffers and inverters in up to 20 levels behind the pin. Its longest
branch took 6.88 ns at the slow corner, and the falling-edge flops kept
+1.558 ns of SE setup, against +2.951 ns on release 2.0's layout (run record
test_01). The synthesis tie cells carried 932 repair buffers of their own
(run record power_03), and the routes stopped on wall-clock limits, so a
slower or busier machine could build another layout.

Release 2.2 is therefore a new layout of release 2.1's RTL and synthesized
netlist, in the same outline of 2313.12 x 1735.02 um, with the same pins,
clock-tree plan, spare-cell rule and bank gates. The flow that made it
differs from release 2.1's in these points:

* scan_en gets a buffer tree in a stage of its own after the clock trees
  (the specification, section Scan, scan_en distribution). Test enables are
  grouped by place into leaves of at most eight, the upper levels group at
  most eight buffers each within span limits, and the port buffer drives the
  one root. Later repairs leave the tree alone and may pad a hold miss only in
  front of a single test enable.
* Constant pins share tie cells, one for each group of up to eight nearby
  pins. The tied SRAM pins still get one tie cell each from the placement
  repair.
* The main route stops after 64 iterations a start and each ECO round's route
  after 24, where release 2.1 cut them after an hour and after 15 minutes.
  Every layout stage runs at 8 threads. Two builds of commit be92266 from
  empty build folders, on 11 cores and on 4, gave equal final DEF, netlist
  and GDS (run record repeat_01).

The first layout of release 2.2 to pass sign-off, from ``make signoff`` on
commit 1ba7d95, was not released. Its views gave clk_pll a duty range of
48.57% to 51.21% at the pin, 0.11 points short of release 2.1's 48.46% at
the low end. The 18 padding stages that the clock tree puts ahead of subtrees
with bank gates were ``sg13g2_buf_4``, which gives the falling edge 22 ps less
delay than the rising one at the slow corner. The routed ECO's clock stage now
swaps them for ``sg13g2_buf_2``, whose edges match within 1 ps, and the range
then covers release 2.1's at both ends (see Clocks).

Release 2.2's layout is therefore the one of commit be92266. Up to the
detailed route it is commit 1ba7d95's layout, and the ECO rounds and the final
layout differ. It was made by ``make signoff SIGNOFF_FLAGS=--record`` on
commit be92266 from an empty build folder. Sign-off passed with 29 checks in
mode_a, mode_b, shift and capture, and the run ended with
``12 passed, 0 failed`` over sign-off and the own checks. The scan_en tree has 1,168 cells
with the port buffer, every test enable sits six cells from the pin, and no
delay cell was needed. The repairs after the tree padded no test enable. The
cells' places, the trees, the repairs' buffers and the wires are new, so the
final netlist, DEF and GDS differ from release 2.1's. The main figures compare
as follows:

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1 (``make signoff`` on commit 4e52c34)
     - release 2.2 (``make signoff`` on commit be92266)
   * - setup slack at slow, mode_a / mode_b / shift and capture (ns)
     - +0.624 / +0.272 / +1.089
     - +0.572 / +0.336 / +1.419
   * - hold slack at fast, mode_a and mode_b / shift and capture (ns)
     - +0.103 / +0.043
     - +0.093 / +0.093
   * - scan_en network, cells with the port buffer
     - 1,464 in up to 20 levels
     - 1,168 in 6 levels
   * - scan_en delay from the pin at slow (ns)
     - 0.744 to 6.877
     - 2.518 to 3.985
   * - SE pins in capture, setup at slow / hold at fast (ns)
     - +1.558 / +0.085
     - +4.552 / +1.007
   * - worst insertion at slow, own clock check (ns)
     - 2.542 (clk_core, mode_a)
     - 2.392 (clk_core, mode_a)
   * - PLL duty range at the pin
     - 48.46% to 50.98%
     - 48.40% to 51.03%
   * - power on workload_a (mW)
     - 52.10
     - 51.40
   * - placed cells, cell area (um2)
     - 34,084, 793,272
     - 32,905, 802,313
   * - wire length (m)
     - 2.82
     - 2.54

For the chip this changes these things:

* The chip takes new masks, a new abstract and new timing views (see Views).
* The pins keep their layers and positions (see Pins), so the neighbours'
  outlines stand.
* Most port nets have other buffers, so the antenna areas on those pins
  change. The 280 samples now feed an ``sg13g2_buf_1`` with 0.1807 um2 of
  gate, against 0.3146 um2 in release 2.1 (see Fill, DRC and antenna).
* The mean clock arrivals are earlier, clk_core's by about 0.2 ns at the
  slow corner, so the byte clock's tree must be balanced to the new figures
  (see Clocks).
* The PLL's duty range is 48.40% to 51.03%, which contains release 2.1's
  48.46% to 50.98% (see Clocks).
* The tester's capture protocol does not change, and scan_en meets it with
  more margin (see Test and scan).

Release 2.1
-----------

Release 2.1 was at first release 2.0's layout, rebuilt unchanged, with the
capture mode added. When the own checks' extraction was given the kit's via
resistance (20 ohm a cut on Via1 to Via4, as sign-off takes it, where the
flow had written a tenth of that into the database), the own clock check
found the trees' insertion on that layout over the 2.7 ns target at the slow
corner, with 2.735 ns on clk_la and 2.785 ns on clk_core in mode_b (own
clock check, ``make signoff`` on commit cbbc32f, run record extract_01). The
trees had been balanced against the lighter vias, so a new extraction alone
could not close it.

Release 2.1 is therefore a new layout of the same RTL and the same synthesized
netlist, in the same outline of 2313.12 x 1735.02 um, with the same pins,
clock-tree plan, spare-cell rule and bank gates. The flow that made it
differs from release 2.0's in these points:

* Every stage takes the kit's via resistance, so the tree's balancing, the
  repairs and the ECO read the vias as sign-off does.
* The clock trees' root nets and levels two to five take the trunks'
  double-width routing rule, which halves the resistance of the long nets
  across the SRAM channels.
* Capture is repaired wherever shift is. The repair passes after the tree and
  after global routing run in mode_a, shift, capture, mode_b and mode_a, and
  the routed ECO runs its rounds in the same order.
* A hold miss on scan_en in capture is padded in front of its own test
  enable, not at the scan_en pin, because padding at the pin would slow every
  test enable behind it.
* Rows stop 2.4 um short of an SRAM's side, to keep the p-well between a
  cell's n-well and the SRAM's at least 1.8 um wide (NW.b1).
* An ECO round's detailed route is cut after 15 minutes, and the nets left in
  its markers are routed again.
* The ECO keeps the trees' padding and trims only the hub registers' delay
  chains, and the repair after global routing starts from a full global
  route.

The cells' places, the trees, the repairs' buffers and the wires are new, so
the final netlist, DEF and GDS differ from release 2.0's. On the new layout
the own clock check reads at most 2.542 ns of insertion at the slow corner
(clk_core in mode_a, ``make signoff`` on commit 4e52c34), under the target.
For the chip this changes these things:

* The chip takes new masks, a new abstract and new timing views (see Views).
* The pins keep their layers and positions (see Pins), so the neighbours'
  outlines stand.
* Some port nets have other buffers, so the antenna areas on those pins
  change (see Fill, DRC and antenna).
* The tester follows the capture protocol in Test and scan, in place of
  release 2.0's rule of settling scan_en half a period ahead of the capture
  edge.
* The timing views and the hand-off constraints have a capture set (see
  Views).
* The chip-level timing times scan_en in capture (see Chip-level timing).

The capture mode times scan_en from its pin to the SE pins of the 7,508 scan
and head flops and to the test enables of the 466 bank gates, and the gates'
enables with scan_en low, while every tree runs on clk_tst. Release 2.0's
layout met it at the slow and fast corners as it stood (run record test_01).
In release 2.1 the flow repaired it like the other modes, which left the SE
pins +1.558 ns of setup at the slow corner and +0.085 ns of hold at the fast
corner (``make timing-classes`` in ``make signoff`` on commit 4e52c34).

Release 2.0
-----------

Release 2.0 has release 1.2's ports and function. It was synthesized and laid
out again from its own netlist, so the chip takes a new set of masks and new
views. These things change for the chip:

* The outline is smaller, 2313.12 x 1735.02 um against 2342.40 x 1757.70 um
  in release 1.1, because the gated banks need no hold muxes and the outline
  is derived from the netlist's area at the same starting utilization.
* Every pin keeps its edge and its place in the order along that edge, and
  the positions move with the shorter edges (see Pins).
* clk_pll keeps its place on the keep-out's south side, 10.08 um east of the
  keep-out's south-west corner.
* The keep-out is 385.92 um square, one sixth of the block width rounded up to
  the placement site (390.72 um in release 1.1).
* The supply straps keep their pitch of 50 um.

The clock gates are ``sg13g2_slgcp_1`` cells, each in the place of a buffer of
the clock tree, on these banks:

.. list-table::
   :header-rows: 1

   * - bank
     - clock
     - gates
     - a gate is open on
   * - register file, main registers
     - clk_core
     - 97, one for each byte that holds settings
     - the register's write, or the core domain in reset
   * - register file, shadow copy
     - clk_core
     - 97, as the main registers
     - the shadow load, or the core domain in reset
   * - register file, burst copy of registers 0 to 7
     - clk_core
     - 13, one for each byte of registers 0 to 7 that holds settings
     - the packetizer's take of a line event, or the core domain in reset
   * - deskew FIFO, 70 entries of 25 bits
     - clk_lb
     - 280, four for each entry
     - the entry's write
   * - link A delay, 36 stages of 24 pixel bits
     - clk_la
     - 108, three for each stage
     - a valid pixel with DE high in the stage before
   * - pixel merge, 96-bit word
     - clk_la
     - 12
     - a valid pixel with DE high
   * - link aligners, 24 RGB bits each
     - clk_la, clk_lb
     - 3 on each link
     - DE high in the aligned word

A gated register of the register file or the FIFO loads in the same cycles as
it did through release 1.2's hold mux, and a gated pixel register holds its
last pixel through blanking, where nothing reads it, so nothing changes at the
ports. Equivalence proves the register file
equal to release 1.2's RTL, and the deskew FIFO equal to release 1.2's FIFO at
a depth two larger, which has the same entries and link A delay (``make
equiv-release``). Every gate takes scan_en on its test enable, so scan_en high
opens all of them. For the chip the gates matter in three places: the
duty-cycle range of clk_pll (see Clocks), the timing of scan_en ahead of a
capture edge (see Test and scan) and the power (see Power).

Release 1.2's change, by which link B's own events set no error flag in mode_b
(the specification, section Status), was made in the metal layers of release
1.1 with four spare cells. In release 2.0 it is part of the RTL and is
synthesized with the rest of the block. Release 1.2 and release 1.1 are built
from commit 536b61a.

Pins
----

The samples and codes of each link are on the west edge, link A in the north
half and link B in the south half, lane by lane (28 samples, then 5 codes).
Each link clock is the pin of its link nearest the middle of the edge, which
is the end of its run nearest the clock hub, so clk_la is the lowest pin of
link A and clk_lb the highest of link B, 39.90 um apart.
The PPI pins run down the east edge from 20 um below the keep-out. Resets, the
mode strap, status and the test ports are on the south edge, with clk_tst
under the hub. The north edge has no pins. Pins on the west and east edges are Metal3 rectangles of
0.72 x 0.20 um at the outline, and pins on the south edge are Metal2
rectangles of 0.20 x 0.72 um.

clk_pll is the one pin inside the outline. It is a Metal4 rectangle of 0.40 x
0.72 um whose top edge lies on the keep-out's south side, 10.08 um east of
the keep-out's south-west corner, so the PLL in the keep-out reaches it
straight down on Metal4 (see PLL keep-out).

The table is generated from the release's DEF by ``scripts/chip_pin_map.py``
(``make views`` writes the same table beside the views). Positions are the
pin centres along the edge, north to south on the west and east edges and
west to east on the south edge and the keep-out's south side, and a range
such as ``la_smp[0:27]`` lists the bits in that order. The table that
``make views`` wrote from release 2.3's final DEF (``make signoff`` on commit
53ef61b) equals release 2.2's, release 2.1's and release 2.0's line for line,
so no pin moved.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins, in order along the edge
     - from (um)
     - to (um)
   * - west
     - Metal3
     - la_smp[0:27]
     - 1714.86
     - 1579.62
   * - west
     - Metal3
     - la_code[0:4]
     - 1574.58
     - 1554.42
   * - west
     - Metal3
     - la_smp[28:55]
     - 1549.38
     - 1414.14
   * - west
     - Metal3
     - la_code[5:9]
     - 1409.10
     - 1388.94
   * - west
     - Metal3
     - la_smp[56:83]
     - 1383.90
     - 1248.66
   * - west
     - Metal3
     - la_code[10:14]
     - 1243.62
     - 1223.46
   * - west
     - Metal3
     - la_smp[84:111]
     - 1218.42
     - 1083.18
   * - west
     - Metal3
     - la_code[15:19]
     - 1078.14
     - 1057.98
   * - west
     - Metal3
     - la_smp[112:139]
     - 1052.94
     - 917.70
   * - west
     - Metal3
     - la_code[20:24]
     - 912.66
     - 892.50
   * - west
     - Metal3
     - clk_la
     - 887.46
     - 887.46
   * - west
     - Metal3
     - clk_lb
     - 847.56
     - 847.56
   * - west
     - Metal3
     - lb_smp[0:27]
     - 842.52
     - 707.28
   * - west
     - Metal3
     - lb_code[0:4]
     - 702.24
     - 682.08
   * - west
     - Metal3
     - lb_smp[28:55]
     - 677.04
     - 541.38
   * - west
     - Metal3
     - lb_code[5:9]
     - 536.76
     - 516.60
   * - west
     - Metal3
     - lb_smp[56:83]
     - 511.56
     - 375.90
   * - west
     - Metal3
     - lb_code[10:14]
     - 370.86
     - 351.12
   * - west
     - Metal3
     - lb_smp[84:111]
     - 346.08
     - 210.42
   * - west
     - Metal3
     - lb_code[15:19]
     - 205.38
     - 185.64
   * - west
     - Metal3
     - lb_smp[112:139]
     - 180.60
     - 44.94
   * - west
     - Metal3
     - lb_code[20:24]
     - 39.90
     - 20.16
   * - east
     - Metal3
     - ppi_lane_en[3]
     - 1329.30
     - 1329.30
   * - east
     - Metal3
     - ppi_req[3]
     - 1324.26
     - 1324.26
   * - east
     - Metal3
     - ppi_data[31:24]
     - 1319.22
     - 1283.94
   * - east
     - Metal3
     - ppi_lane_en[2]
     - 1278.90
     - 1278.90
   * - east
     - Metal3
     - ppi_req[2]
     - 1274.28
     - 1274.28
   * - east
     - Metal3
     - ppi_data[23:16]
     - 1269.24
     - 1233.96
   * - east
     - Metal3
     - ppi_lane_en[1]
     - 1228.92
     - 1228.92
   * - east
     - Metal3
     - ppi_req[1]
     - 1224.30
     - 1224.30
   * - east
     - Metal3
     - ppi_data[15:8]
     - 1219.26
     - 1183.98
   * - east
     - Metal3
     - ppi_lane_en[0]
     - 1178.94
     - 1178.94
   * - east
     - Metal3
     - ppi_req[0]
     - 1173.90
     - 1173.90
   * - east
     - Metal3
     - ppi_data[7:0]
     - 1169.28
     - 1134.00
   * - east
     - Metal3
     - ppi_clk_req
     - 1128.96
     - 1128.96
   * - east
     - Metal3
     - ppi_ready
     - 1123.92
     - 1123.92
   * - south
     - Metal2
     - rst_la_n
     - 20.16
     - 20.16
   * - south
     - Metal2
     - rst_lb_n
     - 71.52
     - 71.52
   * - south
     - Metal2
     - scan_in[0:15]
     - 123.36
     - 898.08
   * - south
     - Metal2
     - test_mode
     - 949.92
     - 949.92
   * - south
     - Metal2
     - scan_en
     - 1001.76
     - 1001.76
   * - south
     - Metal2
     - mode_sel
     - 1053.12
     - 1053.12
   * - south
     - Metal2
     - rst_core_n
     - 1104.96
     - 1104.96
   * - south
     - Metal2
     - clk_tst
     - 1156.32
     - 1156.32
   * - south
     - Metal2
     - scan_out[0:15]
     - 1208.16
     - 1983.36
   * - south
     - Metal2
     - sts_lock[0:1]
     - 2034.72
     - 2086.56
   * - south
     - Metal2
     - sts_err[0:3]
     - 2137.92
     - 2292.96
   * - keep-out south
     - Metal4
     - clk_pll
     - 1937.28
     - 1937.28
   * - top
     - TopMetal1
     - VDD, 45 straps at 50.0 um
     - 60.08
     - 2260.08
   * - top
     - TopMetal1
     - VSS, 46 straps at 50.0 um
     - 35.08
     - 2285.08

Link B's pins do not repeat link A's. The two clocks sit at the facing ends of
their runs, so clk_la is the southmost pin of link A's front end and clk_lb
must be the northmost of link B's. Most of link B's samples and codes sit
872.34 um below their link A counterparts (half the edge and 4.83 um more), so
link B's front end reaches 4.83 um below the block's south edge. Each pin is
snapped to the Metal3 track on its own, so the other 78 of those 165 pins lie
one track (0.42 um) further south. A front end built for link A's pins
therefore needs its clock output at its north end, and a jog of one track on
those 78 pins, when it is placed against link B. The outline in
``neighbours/`` is link A's, and ``make chip-outlines`` reports the offset and
the pins that lie off it.

Clocks
------

The block has four clock pins and no clock output. Every port budget below
counts either from the edge at a clock pin (the link ports) or from the mean
arrival of that clock at the block's registers (the PPI, status and scan
ports). The mean arrivals are given with the timing views.

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period (ns)
     - delivery
   * - clk_la, clk_lb
     - link A and link B front ends
     - 13.468
     - forwarded with the samples, on the same edge as them
   * - clk_pll
     - chip PLL
     - 8.333
     - from the PLL in the keep-out straight down to the pin on the keep-out's
       south side (see PLL keep-out)
   * - clk_tst
     - test pad
     - 40.0
     - south pin under the hub, held low outside shift and capture

Each front end forwards its link clock with the samples, so the sample budget
(valid from 5.4 ns to 14.1 ns after the rising edge at the clock pin) and the
code budget (required 6.1 ns before the edge at the clock pin) count from the
block's clock pins. A front end applies a new code three words after it was
driven. The chip should run each link clock beside its samples with matched
wires, because only a difference between the two wires eats into these
budgets.

clk_pll must arrive with a duty cycle close to 50%, because clk_core, which is
clk_pll in mode_a, may have no phase under 4.0 ns. The range that binds the
chip is the one of the block's own pulse-width check, which the timing views
carry as the clk_pll pin's ``min_pulse_width``. It is measured again for
release 2.0, because the bank gates pass the falling edge earlier than the
rising one and shorten the high phase at a gated register by 0.03 to 0.07 ns
at the slow corner. On release 2.2's layout (views of ``make signoff`` on
commit be92266) the pin needs a high phase of at least 4.033 ns and a low
phase of at least 4.081 ns at the slow corner (4.002 ns and 4.043 ns at the
fast corner), so the duty cycle at the pin, with the PLL's own error, must lie
between 48.40% and 51.03%. Release 2.1's layout gave 48.46% to 50.98% (views
of ``make signoff`` on commit 4e52c34). Release 1.1 needed 48.7% to 51.7%, and
release 1.0 48.4% to 50.7%. The range is about 2.6 points wide against
release 1.1's 3.0. Its low end lies 0.30 points below release 1.1's and its
high end 0.67 points under it, and both ends are set at the slow corner.
Against release 2.1 the low end is 0.06 points lower and the high end 0.05
points higher, so a PLL that meets release 2.1's range meets this one too.
The low end came down from 48.57% with the pad swap described under Release
2.2.

The breakdown by stage (``make duty-breakdown``, later edge arrivals without
derates) explains the range. It gives the range of clk_pll at the switch
cell's output, the point where the requirements set the 4.0 ns bound, and at
the register clock pins, where the test mux, the tree, the bank gates and the
leaf's own edges have shifted it. On release 2.2's layout (``make
duty-breakdown`` on the build of ``make signoff`` on commit be92266) it gives
these ranges of clk_pll's duty cycle in mode_a:

.. list-table::
   :header-rows: 1

   * - point
     - slow
     - fast
   * - switch cell's output
     - 47.70% to 51.69%
     - 47.88% to 51.87%
   * - test mux output
     - 47.24% to 51.24%
     - 47.65% to 51.65%
   * - register clock pins
     - 48.02% to 51.17%
     - 47.92% to 51.57%

Both corners together allow 47.88% to 51.69% at the switch cell's output and
48.02% to 51.17% at the register clock pins, against 47.87% to 51.68% and
48.14% to 51.13% on release 2.1's layout, and 47.9% to 51.7% and 48.3% to
51.8% on release 1.1's.

The timed mode-switch test, run with an exact 50% and with a probe on a
register behind every leaf, gated ones included, saw no clk_core high phase
under 4.111 ns and no low phase under 4.094 ns at a register clock pin at the
slow corner (4.150 ns and 4.130 ns at the fast corner), with the SDF of
``make signoff`` on commit be92266.

The D-PHY's byte clock is not an output of the block. In mode_a it must be a
copy of clk_pll, and in mode_b a copy of link A's clock, so that it has the
same source as clk_core. The PPI budgets count from the block's mean clk_core
arrival, so the chip's tree must deliver the byte clock at that arrival, which
is 2.15 ns at the slow corner and 0.95 ns at the fast corner in mode_a, and
2.17 ns and 0.94 ns in mode_b, measured from clk_pll or clk_la at the block's
pin (views of ``make signoff`` on commit be92266). Release 2.1's layout gave
2.32, 1.04, 2.37 and 1.05 ns (views of ``make signoff`` on commit 4e52c34), so
the byte clock's tree must be balanced to release 2.2's figures.
Like clk_core, the byte clock must switch without a short pulse. The block
holds its core in reset and keeps ``ppi_req`` low during a switch.

The trees' insertion from each clock pin to its registers reaches 2.306 ns
on clk_la and 2.392 ns on clk_core in mode_a at the slow corner, and 1.093 ns
and 1.186 ns at the fast corner (own clock check, ``make signoff`` on commit
be92266). In mode_b, where the hub passes clk_la, clk_core reaches 2.360 ns
and 1.156 ns. All are under the specification's 2.7 ns target. Release 2.1's
layout reached 2.532 ns on clk_la and 2.542 ns on clk_core at the slow corner
(own clock check, ``make signoff`` on commit 4e52c34). The port budgets count
from the mean arrivals given with the timing views, not from the insertion.

clk_tst is used only in shift and capture. The chip holds it low in the
functional modes, as the block's constraints assume. In both test modes every
tree root takes clk_tst, so the two modes have the same trees, with 2.060 ns
of insertion and 0.296 ns of skew at the slow corner and 1.035 ns and
0.207 ns at the fast corner (own clock check, ``make signoff`` on commit
be92266). The mean arrival of clk_tst is 1.831 ns and 0.807 ns (views of the
same run), and the scan ports' budgets count from it. In capture, clk_la,
clk_lb and clk_pll must be held still, because the hub's unscanned flops run
on them and reach the status flops there (see Test and scan).

Resets and mode strap
---------------------

Each domain has its own asynchronous active-low reset, asserted at once and
released through a two-stage synchronizer in its domain, so each domain's
clock must run for its reset to end. Each reset pin also has a synchronizer
on clk_pll for the status flops that watch that domain's errors, so a link
reset never sets a flag.

.. list-table::
   :header-rows: 1

   * - reset
     - releases
   * - rst_core_n
     - the line buffer's read side, the packetizer, the register file, the
       mode control, the clock switch, the activity detectors and status
   * - rst_la_n
     - link A's receiver and delay, the deskew read side, the merge, the
       configuration receiver and the line buffer's write side, and on
       clk_pll the status flops of their error toggles
   * - rst_lb_n
     - link B's receiver and the deskew write side, and on clk_pll the status
       flops of their error toggles

For bring-up we use this order:

#. Hold all three resets low, start clk_pll and the link clocks, and set
   mode_sel (0 for mode_a, 1 for mode_b).
#. Release rst_core_n, then the link resets. The block takes the mode from
   mode_sel before its core leaves reset, so with mode_sel high the core
   starts on clk_la and never runs in mode_a.
#. Wait for sts_lock. Output starts at the next frame start, built from the
   register defaults.
#. If the defaults do not suit the panel, send configuration packets on link
   A's reserved bit during VS, the first at least ten link cycles after
   sts_lock[0] rises. The writes may come in any order, and the group
   must end with a CTRL write that has bit 15 (COMMIT) set and carries CTRL's
   new value. The next frame start loads the whole set, and until then every
   frame keeps the set before it.

A write takes effect only from the first frame start after the next commit.
The frame start loads the set at its commit point, a fixed time after VS rises
at link A's pins, whatever the D-PHY does with ``ppi_ready``. The host may
start its next group 2 link cycles after VS rises at link A, or later
(Hazelnut-LDB interface, Programming sequence), and repeats a group that was
in flight during rst_la_n, which can drop a write. rst_core_n and every
mode switch return the registers to their defaults and clear a pending commit,
so the host writes and commits its whole set again after either.

mode_sel, the resets and the status outputs are asynchronous to the chip's
logic. The block synchronizes mode_sel and the resets itself, and the chip
should synchronize the status outputs before it uses them.

Mode switch
~~~~~~~~~~~

mode_sel may change at any time. The block synchronizes it into clk_pll, holds
its core in reset, moves its glitch-free clock switch to the new source and
releases the core. The switch starts within four clk_pll cycles of the pin
change, and the first edge of the new clock reaches clk_core within 16 cycles
of the slower clock (215 ns), or of clk_pll (133 ns) when clk_la has stopped.
The frame in flight is lost, ``ppi_req`` drops with the core reset, and output
restarts at the next frame start in the new mode, from the register defaults
until the host commits its set again. A switch to mode_b while clk_la is dead
waits, with the core held, until clk_la runs.

The timed mode-switch test on release 2.3's routed netlist passed at both
corners with these figures (``make signoff`` on commit 2290864):

.. list-table::
   :header-rows: 1

   * - switch
     - longest at slow (ns)
     - longest at fast (ns)
     - limit (ns)
   * - to mode_a, both clocks running
     - 114.1
     - 108.9
     - 215.5
   * - to mode_b, both clocks running
     - 100.0
     - 100.0
     - 215.5
   * - to mode_a with clk_la stopped
     - 50.6
     - 50.4
     - 133.3

From release 1.2 link B's own events set no error flag in mode_b, so link B
may stop, reset or start there without a flag (the specification, section
Status). The status register takes the new mode 13 to 15 clk_pll cycles after
mode_sel changes, 7 on a switch to mode_a with clk_la stopped, and by the 16th
cycle at the latest. sts_lock[1] follows it, because it is held low in mode_b.
The video on both links changes format at the mode_sel change, in link A's
vertical blanking, as in the bench's own switches. We use this order.

To mode_b:

#. Keep link B running and rst_lb_n high.
#. In link A's vertical blanking, at least one line before the first active
   line, set mode_sel to 1 and change link A's video to the mode_b format.
#. Wait until sts_lock[1] falls, or for 18 clk_pll cycles (150 ns).
#. Hold rst_lb_n low, or stop link B's source, as the chip needs.

To mode_a:

#. With the block still in mode_b and link A carrying the mode_b video,
   release rst_lb_n and start link B's source with idle words (clock running,
   DE low). The host cannot see link B's lock in mode_b, so it waits at least
   10 us (link B locks 7.0 to 8.2 us after its reset ends, from any phase of
   its clock lane and with up to 1/8 bit of edge jitter).
#. In link A's vertical blanking, at least one line before the first active
   line, set mode_sel to 0 and change both links to the mode_a video.
#. Wait until sts_lock[1] rises, within 18 clk_pll cycles of the change when
   link B is locked. A bit that never rises means link B is not locked.

A link B that carries the mode_a video while the block is still in mode_b
makes line events that a mode_b line cannot take, and sts_err[3] is set, so
the video must not change before the mode_sel change.

sts_err clears only with rst_core_n, which also restarts the mode control and
the registers. The host therefore reads sts_err before it changes mode_sel and
again after the last step, and takes a bit that is newly set as an event. The
flags can be cleared in either mode. In mode_b an rst_core_n pulse of any
length sets no flag, with link B held in reset or running, because link A's
side and the status keep mode_b across it (specification, Mode switch). The
core then leaves reset once clk_core runs from clk_la, and its first cycle
came 175 to 182 ns after rst_core_n rose in the bench run core_reset_b.
sts_lock and sts_err stay in reset until the mode control is ready, 150 to
165 ns after the rise.

Cases that still set a flag:

* A switch to mode_a inside an active line can flush the first pixel of a
  link B line before the delayed link A has started that line, which then
  loses its odd pixels and sets sts_err[2] once.
* A switch to mode_a made while clk_la has stopped and link B sends video
  sets sts_err[2], because the deskew FIFO has filled.
* A link B that is stopped or reset before the switch to mode_b, or started
  only after the switch to mode_a, sets sts_err[2]. Its stopped clock sets no
  sts_err[1], because its lock bit falls instead.

The order above avoids all three.

Test and scan
-------------

In shift mode (test_mode and scan_en high) every register except those of the
clock hub shifts on clk_tst through 16 chains, the synchronized resets are
held inactive and the SRAMs are disabled. test_mode and scan_en must be static
in the functional modes. The hub's flops are not scanned and keep the values
they had when test_mode rose, since test_mode holds their resets off. Enter
test from a functional reset: rst_core_n low with test_mode low and mode_sel
low, then test_mode high with mode_sel held low. The mode register then reads
0, which pattern generation must assume, and the edge detectors of link B's
error toggles (behind sts_err[1] and sts_err[2]) capture their changes as in
mode_a. In release 2.2's netlist 7,508 flops sit
on scan_en (7,504 scan flops and four head flops), besides the test enables
of the 466 bank gates, and the 39 flops of the hub and the 81 spare flops are
not scanned (floorplan check, ``make signoff`` on commit be92266). The spare
rule is release 2.0's. On release 2.2's placement it gives 81 clusters of one
flop each, as on release 2.0's layout, where release 2.1's had 86.

Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``. A rising-edge flop
ahead of a falling-edge flop would pass its bit on before it is shifted out,
so the falling-edge flops (sample capture and SRAM inputs) come first in
their chains, behind one scan-only head flop (``scan_head_i``) that takes
scan_in. The head flop holds its own value outside shift and adds no shift
cycle, because the falling-edge flop behind it takes the same bit half a cycle
later. The chains then fill tree by tree (clk_la, clk_lb, clk_core, clk_pll),
with a lockup latch (``sg13g2_dllrq_1``, named ``scan_lockup_*``) wherever a
chain passes from one tree to the next. A register behind a bank gate counts
as part of its gate's tree. The chain report of release 2.2's netlist
(``make signoff`` on commit be92266) reads:

.. list-table::
   :header-rows: 1

   * - chains
     - scan flops each
     - head flop
     - falling-edge flops first
     - lockup latches
   * - 0 and 1
     - 469
     - yes
     - 468 and 50, on clk_la
     - none
   * - 2
     - 469
     - yes
     - 140, on clk_lb
     - none
   * - 3
     - 469
     - yes
     - 90, on clk_core
     - none
   * - 4 to 15
     - 469
     - no
     - none
     - one each in chains 7, 11 and 15

Every chain shifts in 469 clk_tst cycles, as many as it has scan flops,
because the head flop adds none, and the 16 chains hold the 7,504 scan flops.
The scan shift test passes on every chain, without delays and with the
routed delays at the slow and fast corners (``make signoff`` on commit
be92266). In a capture cycle the SRAMs are disabled, so the 288 read data
flops capture an unknown value and must be masked by pattern generation.

The bank gates take scan_en on their test enable (SCE). In shift every gate is
open, so every gated register takes each shift clock and the chains pass
through the banks as through ungated registers. In capture, with scan_en low,
the banks load under their own enables (the register's write, the shadow load,
the burst copy's load and the FIFO entry's write). Each gate's latch takes its
enable and scan_en while the clock is low, and pattern generation must model
it like any other clock gate.

The register file's gates are also open while the core domain's reset is
asserted, so that every gated register sees clock edges in reset. test_mode
holds the synchronized reset inactive, so the inputs of that reset term are
constant in test mode and their stuck-at faults at the constant value cannot
be tested. They are the reset term of the 207 register-file gate enables, 97
on the main registers, 97 on the shadow copy and 13 on the burst copy, and
pattern generation should class those faults as untestable.

The capture mode (test_mode high, scan_en low) times the change between
shift and capture. The tester must keep to this protocol, which is what the
constraints time:

* scan_en changes within 10 ns after a rising edge of clk_tst, counted from
  the block's mean clk_tst arrival (1.83 ns at the slow corner, see Views);
* the 748 falling-edge scan flops capture at the next falling edge;
* the rising-edge flops and the bank gates capture at the next rising edge.

The falling-edge flops set the 10 ns, because they capture only half a period
after scan_en may change. Each gate's latch takes scan_en while clk_tst is
low, so a scan_en that is still high then keeps the gate open and a gated
register that should hold takes the capture edge. On release 2.2's layout,
with sign-off's parasitics, the capture mode gives these worst slacks in ns
(``make timing-classes`` in ``make signoff`` on commit be92266):

.. list-table::
   :header-rows: 1

   * - pins
     - setup slow
     - hold fast
   * - scan flops' SE pins, 7,508
     - +4.552
     - +1.007
   * - bank gates' test enables, 466
     - +24.627
     - +1.215
   * - bank gates' enables, 466
     - +31.461
     - +0.450

SE setup at the falling-edge flops is +4.552 ns, against +1.558 ns on
release 2.1's layout and +2.951 ns on release 2.0's (run record test_01),
and the tester's budget does not change.

scan_en reaches its 7,974 test enables through a buffer tree that the flow
builds in a stage of its own after the clock trees (the specification,
section Scan, scan_en distribution). The port buffer at the pin drives the
root, and every level below it takes loads grouped by place, at most eight to
a buffer. The tree stage's log of ``make signoff`` on commit be92266 gives
these levels:

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - loads
   * - port buffer
     - 1 ``sg13g2_buf_4``
     - the root
   * - 5, the root
     - 1 ``sg13g2_buf_16``
     - the 4 buffers of level 4
   * - 4
     - 4 ``sg13g2_buf_16``
     - the 18 buffers of level 3
   * - 3
     - 18 ``sg13g2_buf_16``
     - the 131 buffers of level 2
   * - 2
     - 131 ``sg13g2_buf_8``
     - the 1,013 leaves
   * - 1, the leaves
     - 1,013 ``sg13g2_buf_4``
     - the 7,974 test enables

Every test enable therefore sits six cells from the pin, port buffer
included, where release 2.1's repair network took up to 20. The tree needed
no delay cell, and the repairs after it padded no test enable (the capture
passes after the tree, after global routing and in the ECO each report 0
pins padded). With sign-off's parasitics the tree gives these delays from the
pin to the test enables (``make timing-classes`` in the same run):

.. list-table::
   :header-rows: 1

   * - analysis
     - release 2.2 (ns)
     - release 2.1 (ns)
   * - slow corner, setup
     - 2.518 to 3.985
     - 0.744 to 6.877
   * - fast corner, hold
     - 1.085 to 1.863
     - 0.216 to 2.376

The shortest path at the fast corner is well over the 0.39 ns that the
specification asks for hold, and the longest at the slow corner well under
its 5.3 ns. The timed capture test drops scan_en at the latest point of the
budget, shifts out and compares every scan flop, every gate's enable and the
unloaded chains with a run of the same netlist without delays, and passes at
both corners (``make scan-capture-timed`` in ``make signoff`` on commit
be92266). With scan_en
dropped after the falling edge instead, the falling-edge flops shift rather
than capture, and the test fails.

In capture the hub's flops keep clk_la, clk_lb and clk_pll, and the status
flops take ``la_dead``, ``lb_dead`` and the mode register on clk_tst
(``sts_lock[1:0]`` and the edge detector flops of link B's two error toggles,
``g_toggle[3].hit`` and ``g_toggle[4].hit``). That crossing is
listed for the capture mode alone, with the test entry above and functional
clocks held still as its reason, so the mode register reads 0 and the dead
flags stay as they were when test_mode rose. Pattern generation need not mask
those four flops, but it must model the dead flags and the mode register as
constants with those values. No reset crosses in capture, because every reset
synchronizer takes test_mode into its clear and its output, and the status
register's reset (the mode control's ready flag) is ORed with it.

In shift the block captures nothing from the front ends or the D-PHY, because
scan_en selects every flop's scan input, and its codes and PPI outputs toggle
with the chains. The neighbours must ignore them while test_mode is high. The
block's shift constraints time the sample pins against clk_tst for a tester
that drives them. A chip that tests the block in capture mode must either
drive the sample pins in step with clk_tst or mask their flops, since the
front ends run on their own link clocks.

Power
-----

On release 2.2's layout sign-off's power check gives 51.4 mW in mode_a
(sign-off in ``make signoff`` on commit be92266), against 52.1 mW on release
2.1's layout. Every unit lies inside its budget in the specification
(Power), the group of merge, spares, hub, configuration and status by only
0.005 mW (run record power_03). The same check in mode_b
(``signoff/hazelnut_ldb_power_b.toml``, run with ``--only power`` on the
release build of commit be92266) gives 38.8 mW, against 39.4 mW on release
2.1's layout and 52.7 mW for release 1.2. The mode_a figure is computed on the bench's workload_a run
at the typical corner, from the final netlist, its extracted parasitics and
the activity of that run, and it is held to the target of 55.0 mW (release
1.2 took 65.1 mW).
The mode_b figure is the same analysis on the bench's stream_b run, an
estimate with no target. The bench's workload has DE high about 59% of the
time, against about 84% in a real 1080p60 frame, so both figures understate
the SRAM and data power of real video (the specification, section Power).
The chip's power budget should allow for that.

The block's grid ends on TopMetal1, and TopMetal2 is left to the chip. VDD has
45 TopMetal1 straps and VSS 46, each 3 um wide at a pitch of 50 um, running
north-south across the block. Their centres lie from x = 60.08 um to 2260.08
um on VDD and from 35.08 um to 2285.08 um on VSS. The straps under the
keep-out stop short of it. They are the supply pins of the LEF abstract. The
chip connects to them from a TopMetal2 grid by TopVia2 on every strap.

The block's share of the drop budget is 3% on each rail, counted from its
TopMetal1 straps. Release 2.2's sign-off found a static drop of 0.1006%
(1.21 mV) on VDD and 0.1201% (1.44 mV) on VSS, fed at every one of the 45 and
46 pin shapes of the two rails (sign-off in ``make signoff`` on commit
be92266), so the chip must feed every strap to keep that figure. The rest of
the chip's budget is left to the chip's grid above the straps.

PLL keep-out
------------

The keep-out is a square of one sixth of the block width, rounded up to the
placement site, 385.92 um, in the north-east corner (x from 1927.20 to
2313.12 um, y from 1349.10 to 1735.02 um). It holds no cells, no signal
routes and no block grid, on any layer up to TopMetal1. The LEF abstract
leaves it free of obstructions and gives the block's L-shaped outline on the
OVERLAP layer, so the chip's placer can put the PLL inside the block's
rectangle.

The PLL's output meets the block at the clk_pll pin, whose top edge lies on
the keep-out's south side. The outline of the PLL in ``neighbours/`` fills the
keep-out and has its output pin on its own south edge, right above the block's
pin, so the two pins abut and the chip draws no wire between them. The
block's own Metal4 obstruction over the keep-out leaves a notch of one spacing
(0.21 um) round the pin's top edge, because the router reads a pin that
touches an obstruction as a short. The notch holds no wire. The LEF abstract
leaves the whole keep-out open, so the chip's router reaches the pin from
inside it on Metal4, or from Metal5 by a via inside the keep-out.

In mode_a the D-PHY's byte clock must branch from the PLL's output at that
pin, so that the PLL's own delay is common to both. The branch still needs a
wire of the chip's from there to the D-PHY, about 375 um east along the
keep-out's south side, and it cannot run in the block's layers outside the
keep-out. The PLL outline in ``neighbours/`` leaves TopMetal1 free over the
keep-out for it (or TopMetal2 between the chip's straps). That wire is part of
the byte clock's tree, whose delay must bring the byte clock to the block's
mean clk_core arrival given under Clocks, so it needs no budget of its own,
but it must be built and balanced as a clock. The chip-level timing joins the
PLL's output to the block's pin with no wire, which is what the chip builds
for clk_pll itself.

Fill, DRC and antenna
---------------------

The block is delivered without metal fill, and the chip's fill step covers
it. Standard-cell fill is in place, and decap cells are not used. The block's
own density was not checked. Release 2.2's layout passed sign-off's DRC (590
rules of the kit's KLayout deck, 0 markers) and LVS (sign-off in ``make
signoff`` on commit be92266). The sign-off configuration leaves out the kit's
extra rules, which take about an hour on this die, so they run on their own
with ``make drc-extra``. On release 2.2's GDS that run found no marker in
862 rules (``make drc-extra`` on the build of ``make signoff`` on commit
be92266).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - the kit's extra DRC rules on release 2.0's layout
     - 862 rules, no marker, 3,823 s (``make drc-extra`` on a byte-identical copy of the release layout)
   * - the kit's extra DRC rules on release 2.1's layout
     - no result recorded (``make drc-extra`` on the build of ``make
       signoff`` on commit 4e52c34 had not finished when release 2.1 was
       recorded)
   * - the kit's extra DRC rules on release 2.2's layout
     - 862 rules, no marker, 3,373 s (``make drc-extra`` on the build of
       ``make signoff`` on commit be92266)
   * - metal density over the block after the chip's fill
     - not run yet; to be taken from the chip's fill and density run

Release 2.2's layout passed sign-off's antenna check (0 nets break an
antenna rule, sign-off in ``make signoff`` on commit be92266). The layout has
no antenna diode (``sg13g2_antennanp``), so nothing inside the block protects
a port net, and the chip's wires to the block's pins are the chip's to
protect. The LEF abstract gives each signal pin the gate area that it feeds,
the diffusion area that drives it, and the block's own metal and cut areas on
the net. On release 2.2's layout most port nets have another buffer than in
release 2.1. The 280 samples, which fed an ``sg13g2_buf_4`` in releases 2.0
and 2.1, now feed an ``sg13g2_buf_1`` with 0.1807 um2 of gate against
0.3146 um2, so a chip wire on a sample pin has 1.74 times the antenna ratio
that it had on release 2.1's abstract. rst_la_n now feeds an
``sg13g2_buf_8``, rst_core_n an ``sg13g2_buf_2``, and most scan inputs a
buffer of another size. On the outputs, 24 of link B's codes are now driven
by an ``sg13g2_buf_2``, and the 11 scan outputs that had an
``sg13g2_buf_4`` now have an ``sg13g2_buf_1`` with half its diffusion area.
The chip's antenna check must therefore take the new abstract. The cells and
areas below come from the final DEF and the views' LEF of ``make signoff`` on
commit be92266:

.. list-table::
   :header-rows: 1

   * - pins
     - cell on the pin's net
     - area (um2)
   * - the 280 samples, ppi_ready, scan_in[0], scan_in[2], scan_in[3],
       scan_in[8] and scan_in[9]
     - ``sg13g2_buf_1`` input
     - gate 0.1807
   * - rst_core_n, scan_in[10], scan_in[12] and scan_in[14]
     - ``sg13g2_buf_2`` input
     - gate 0.2132
   * - rst_lb_n, mode_sel, test_mode, scan_en, scan_in[4] to scan_in[6],
       scan_in[11] and scan_in[13]
     - ``sg13g2_buf_4`` input
     - gate 0.3146
   * - rst_la_n
     - ``sg13g2_buf_8`` input
     - gate 0.7254
   * - clk_la, clk_lb, clk_pll, clk_tst, scan_in[1], scan_in[7] and
       scan_in[15]
     - ``sg13g2_buf_16`` input
     - gate 1.4508
   * - the 41 PPI outputs, link A's 25 codes, lb_code[8], sts_lock, sts_err
       and the 16 scan outputs
     - ``sg13g2_buf_1`` output
     - diffusion 0.7086
   * - the other 24 codes of link B
     - ``sg13g2_buf_2`` output
     - diffusion 0.7068

``make views`` compares the gate and diffusion areas with the layout and
stops on a difference, so the chip's antenna check can take them as they are.

Views
-----

``make views`` writes release 2.2's views into ``build/views`` from the final
database of the last ``make signoff`` and never rebuilds the layout. None of
them is committed.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - how to read it
   * - layout
     - ``hazelnut_ldb.gds``
     - a copy of the signed-off GDS, without metal fill
   * - abstract
     - ``hazelnut_ldb.lef``
     - pins on their layers, obstructions on Metal1 to TopMetal1 over the
       L-shaped outline with each pin cut out, the keep-out free, VDD and VSS
       on their TopMetal1 straps, nothing on TopMetal2, antenna values on
       every signal pin
   * - timing
     - ``lib/hazelnut_ldb_MODE_CORNER.lib``
     - one cell for each of mode_a, mode_b, shift and capture at the slow and
       fast corners; read the file of the chip's mode and corner
   * - clock arrivals
     - ``lib/hazelnut_ldb_MODE_CORNER.arrival``
     - the mean arrival of each clock at the block's rising-edge registers,
       from which the PPI, status and scan budgets count
   * - view checks
     - ``lib/hazelnut_ldb_MODE_CORNER.pulse``, ``.outputs``
     - each clock pin's shortest phases and each output's earliest and latest
       time, as the block's own check gives them and as the writer wrote them
   * - netlist
     - ``hazelnut_ldb.v``, ``hazelnut_ldb_logic.v``
     - the final netlist, and the same without fill, decap, tap and antenna
       cells
   * - parasitics
     - ``hazelnut_ldb_slow.spef``, ``hazelnut_ldb_fast.spef``
     - max RC for the slow corner and min RC for the fast corner
   * - constraints
     - ``sdc/hazelnut_ldb_MODE.sdc``
     - each mode's constraints flattened into one file, with the reason above
       each exception
   * - pin map
     - ``hazelnut_ldb_pins.rst``
     - the pin table above, from the final DEF

Each timing view is written in a session of its own for each mode and corner
(``mk/views.mk``). With several corners loaded, a fast view would take the
slow corner's delays and hide hold misses at the chip level. The session reads
the mode's constraints without their ``set_driving_cell`` line, since the
writer would otherwise count the port driver into every arc. The views' arcs carry
the block's 5% derates, so the chip should add no derate on the block's cell.
They include the block's clock tree delays, which also stand in the view as
clock tree paths on each clock pin.

The writer adds the tree's spread of rising and falling edges to the pulse
width that a clock pin needs, without the reconvergence credit that the
block's own check takes. On release 1.1's layout (route_06) that asked for a
4.31 ns high phase and a 4.25 ns low phase on clk_pll in mode_a at the slow
corner, both more than the half period. ``make views`` therefore measures each
clock pin's shortest high and low phase with the block's own check and writes
them into the view's pulse-width tables. On release 2.2's layout the two differ
as follows on the pin that feeds clk_core (in ns, as written / as measured,
views of ``make signoff`` on commit be92266):

.. list-table::
   :header-rows: 1

   * - clock pin
     - mode
     - corner
     - high phase
     - low phase
   * - clk_pll
     - mode_a
     - slow
     - 4.266 / 4.033
     - 4.313 / 4.081
   * - clk_pll
     - mode_a
     - fast
     - 4.103 / 4.002
     - 4.149 / 4.043
   * - clk_la
     - mode_b
     - slow
     - 4.273 / 4.050
     - 4.256 / 4.029
   * - clk_la
     - mode_b
     - fast
     - 4.105 / 4.008
     - 4.123 / 4.022

Every other clock pin needs at most 0.637 ns as written and 0.420 ns as
measured, in every mode and at both corners.

The writer also leaves the block's 5% derates out of the clock-to-output arcs,
whose early and late times then differ by a few ps. Against the block's own
paths, release 1.1's written views gave the earliest output up to 0.18 ns late
and the latest up to 0.19 ns early at the slow corner (up to 0.08 ns at the
fast corner), which would hide that much at the chip on both hold and setup.
The views of ``make signoff`` on commit be92266 are off by about as much (in
ns):

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - earliest output late by up to
     - latest output early by up to
   * - mode_a, mode_b
     - slow
     - 0.191
     - 0.198, and 0.210 on scan_out
   * - mode_a, mode_b
     - fast
     - 0.080
     - 0.082, and 0.084 on scan_out
   * - shift, capture
     - slow
     - 0.185
     - 0.196
   * - shift, capture
     - fast
     - 0.075
     - 0.078

scan_out gives the largest figures in shift and capture. In mode_a and mode_b
it has a latest time only, since it is bounded there without a hold check.
``make views`` moves each output's early and late tables to the block's own
earliest and latest arrival at the constraints' load of 20 fF. They are read
where a chip's timer reads them, with the view's own pin capacitance added to
the load. The ``.outputs`` file beside each view lists both figures for every
port.

The writer leaves out exceptions given with ``-to`` or ``-through`` as well.
Of those in these constraints, only the bound and the hold exception on
``scan_out`` outside shift touch a port, and the chip's own constraints must
set them again. The rest lie between the block's own clocks, inside the view.

The kit's extraction rules hold one nominal model. As sign-off does, the slow
SPEF has 12% more capacitance and the fast SPEF 12% less, set through the
SPEF's capacitance unit, and resistance stays as extracted. As in sign-off
and in every stage of the flow (``flow/rc.tcl``), each via layer takes its
resistance from the kit's technology LEF (20 ohm a cut on Via1 to Via4), not
the tenth of it that the platform's RC settings write into the database
(``flow/cut_resistance.tcl``). The kit also carries min and max rule files in
its LibreLane set-up, which that set-up leaves commented out, and they are
not used here either.

The constraints keep ``source /opt/signoff/sdc.tcl``, sign-off's procedure
that finds the register nearest each clock's mean arrival. A chip team without
it can set the same budgets from the arrivals above.

Chip-level timing
-----------------

``make chip-timing`` times the views against black boxes of the neighbours in
``neighbours/``: the 7:1 LVDS front end (used for both links), the chip PLL
and the D-PHY transmitter, each as a Verilog module, a Liberty view with the
specification's budgets and a LEF outline. The LEF outlines are generated
from the block's abstract by ``neighbours/make_lef.py`` (``make
chip-outlines``), and were generated again from release 2.0's abstract,
because the pins moved with the outline. Release 2.2's pins are release
2.1's and release 2.0's, so the outlines stand. The chip netlist
(``scripts/chip_top.v``) joins them with the block's LEF and Liberty views,
and each mode is timed at each corner in a session of its own. The run
fails on any negative slack and on any endpoint that no constraint reaches,
other than those a mode leaves untimed for a stated reason.

The run assumes:

* Wires between the block and its neighbours are zero. The front ends and the
  D-PHY abut the block, the link budgets count at the block's pins, and a
  link's clock runs beside its samples.
* The D-PHY's byte clock and the chip logic on the south edge are clocked at
  the block's mean arrival of their clock, with the block's 5% derate on that
  arrival.
* The PLL gives a 50% duty cycle. The neighbours' figures hold at every
  corner, and the specification gives no hold figure for the codes or the PPI
  inputs, nor an earliest ``ppi_ready``, so these are 0.
* In shift the block captures nothing from its neighbours, so the link and
  PPI ports are not timed there. In capture the flops behind the samples and
  ppi_ready do capture, but the front ends and the D-PHY launch on their own
  clocks, not in step with clk_tst, so the chip masks those flops in its
  capture patterns and these ports are not timed there either.

On release 2.2's views (``make chip-timing`` in ``make signoff`` on commit
be92266) every mode passed at both corners with no miss and no unconstrained
endpoint. Worst slack in ns, given as setup / hold:

.. list-table::
   :header-rows: 1

   * - interface
     - mode_a slow
     - mode_a fast
     - mode_b slow
     - mode_b fast
     - shift slow
     - shift fast
   * - link A samples
     - 2.483 / 5.300
     - 1.604 / 6.451
     - 2.483 / 5.300
     - 1.604 / 6.451
     - not timed
     - not timed
   * - link A codes
     - 2.746 / 3.577
     - 5.211 / 1.462
     - 2.746 / 3.577
     - 5.211 / 1.462
     - not timed
     - not timed
   * - link B samples
     - 2.308 / 5.525
     - 1.591 / 6.472
     - 2.308 / 5.525
     - 1.591 / 6.472
     - not timed
     - not timed
   * - link B codes
     - 4.055 / 2.279
     - 5.668 / 1.005
     - 4.055 / 2.279
     - 5.668 / 1.005
     - not timed
     - not timed
   * - PPI outputs
     - 2.242 / 1.063
     - 3.502 / 0.405
     - 4.857 / 1.123
     - 6.136 / 0.445
     - not timed
     - not timed
   * - ppi_ready
     - 1.591 / 0.560
     - 2.964 / 0.186
     - 4.041 / 0.502
     - 5.396 / 0.148
     - not timed
     - not timed
   * - status
     - 1.976 / 0.954
     - 3.205 / 0.325
     - 1.976 / 0.954
     - 3.205 / 0.325
     - 16.873 / 1.013
     - 18.104 / 0.339
   * - resets
     - 7.320 / no hold
     - 8.043 / no hold
     - 7.394 / no hold
     - 8.076 / no hold
     - 8.307 / no hold
     - 8.324 / no hold
   * - scan inputs
     - 8.509 / no hold
     - 8.320 / no hold
     - 13.644 / no hold
     - 13.367 / no hold
     - 17.235 / 0.327
     - 18.096 / 0.129
   * - scan outputs
     - 3.861 / no hold
     - 6.531 / no hold
     - 8.996 / no hold
     - 11.666 / no hold
     - 16.422 / 0.651
     - 17.924 / 0.245
   * - mode strap
     - constant
     - constant
     - constant
     - constant
     - 9.657 / no hold
     - 8.949 / no hold

The tightest setup, 1.591 ns, is reached both on link B's samples at the fast
corner and on ppi_ready in mode_a at the slow corner. The tightest hold is on
the scan inputs in shift and capture at the fast corner, with ppi_ready in
mode_b at the fast corner next.

In capture every row and every clock pin's figure equals shift's, and
scan_en is timed in addition. The chip-level constraints give it the block's
budget of 0 to 10 ns after the rising edge of clk_tst, moved by the block's
mean clk_tst arrival with its 5% derate, as for the other south-edge ports
(worst slack in ns, given as setup / hold):

.. list-table::
   :header-rows: 1

   * - interface
     - capture slow
     - capture fast
   * - scan enable
     - 4.521 / 2.082
     - 6.594 / 1.003

The block's own worst scan_en slacks in capture, on sign-off's parasitics,
are +4.552 ns for setup at the slow corner and +1.007 ns for hold at the fast
corner (``make timing-classes`` in ``make signoff`` on commit be92266). The
view reads 0.031 ns less for setup and 0.004 ns less for hold. On release
2.1's layout it read 0.073 ns less for setup but 0.018 ns more for hold.
Release 2.1's first views, on release 2.0's layout and extracted with a tenth
of the kit's via resistance, read up to 0.105 ns more. With sign-off's own
SPEF in their place they read within 0.016 ns, which placed the difference in
the extraction (run record extract_01). What remains lies between the view's
extraction and sign-off's, which differ in their build, and its sign has
changed between layouts, so a chip that takes the block's scan_en hold from
the view should still keep 0.02 ns in hand.

Resets, and outside shift the scan ports, are bounded by one period with no
hold check, and in shift the block's view has no check on the reset pins, so
that row only bounds the wire to the block's pin. The mode strap is constant
in mode_a and mode_b.

At each clock pin, the run also checks the pulse width and period that the
view asks for against the clock that its neighbour delivers (slack in ns,
given as pulse width / period):

.. list-table::
   :header-rows: 1

   * - clock pin
     - mode_a slow
     - mode_a fast
     - mode_b slow
     - mode_b fast
     - shift slow
     - shift fast
   * - clk_la
     - 6.305 / 5.484
     - 6.585 / 9.761
     - 2.675 / 5.484
     - 2.709 / 9.761
     - 6.353 / 7.697
     - 6.585 / 10.572
   * - clk_lb
     - 6.354 / 5.622
     - 6.581 / 10.101
     - 6.354 / 5.622
     - 6.581 / 10.101
     - 6.487 / 12.366
     - 6.647 / 12.803
   * - clk_pll
     - 0.086 / 2.731
     - 0.123 / 5.686
     - 3.791 / 2.731
     - 4.016 / 5.686
     - 3.791 / 2.731
     - 4.016 / 5.686
   * - clk_tst
     - held low
     - held low
     - held low
     - held low
     - 19.580 / 30.458
     - 19.837 / 34.719

clk_pll's pulse width in mode_a is the tight one. Its slack at a 50% duty
cycle is the margin of the tighter phase at each corner, which is where the
duty-cycle range under Clocks comes from.
