Placement run 1: first full RTL
===============================

This is the first placement of the whole block from the RTL as it stood at
the first synthesis (``DESKEW_DEPTH`` 32). The netlist was synthesized at the
slow corner against the mode_a constraints, every flop outside the clock hub
was swapped for ``sg13g2_sdfrbp_1``, and the floorplan, pins, SRAM array,
keep-out and grid were built by script. Placement was timing driven in
mode_a, followed by slew, load and fanout repair and legalization. Timing was
then read in each mode at slow_1p08V_125C with ideal clocks, estimated wires,
5% early and late derates and the specification's uncertainty.

Size and floorplan
------------------

Synthesis gave 23,595 logic cells, or 21,833 without buffers (macros and tie
cells left out), with 6,229 flops. After the scan swap the cells cover
586,204 um2 and the nine SRAMs 1,355,851 um2. At 53% this needs 3.66 mm2 of
core outside the keep-out. A 4:3 die of width W loses a square of W/6 to the
keep-out, so the core area is about 0.75 W\ :sup:`2` less W\ :sup:`2`/36,
which gives W = 2274.72 um once the 10 um core margin and the site and row
grid are taken in.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 2274.72 x 1708.56 um
   * - core
     - 2254.56 x 1685.88 um
   * - PLL keep-out
     - 379.20 um square, north-east corner
   * - SRAM array
     - 1410.98 x 1278.85 um, lower left at (432.00, 173.88)
   * - utilization, floorplan
     - 53.0%
   * - utilization, placed
     - 54.1%

.. image:: place_01.png
   :alt: placed hazelnut_ldb, with the grid's straps left out of the picture

The floorplan check passed on both databases::

   floorplan ok   keep-out 379.12 um square is empty and blocked
   floorplan ok   every pin on its edge, clk_pll just below the keep-out
   floorplan ok   9 SRAMs turn their pins to an open channel of 80.0 um
   floorplan ok   6190 scan flops on scan_en, 39 hub flops unscanned; chains not yet stitched

Timing at placement
-------------------

.. list-table::
   :header-rows: 1

   * - mode
     - period (ns)
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
   * - mode_a
     - 8.333 (clk_core, clk_pll)
     - 0.197
     - 0
     - 0.206
   * - mode_b
     - 13.468 (clk_core, clk_la)
     - 0.561
     - 0
     - 0.206
   * - shift
     - 40.0 (clk_tst)
     - 2.782
     - 0
     - 0.182

Worst paths::

   mode_a  clk_core  0.197 ns  u_packetizer.step[3]$_DFFE_PP0P_/Q -> u_packetizer.chunk_data[21]$_DFFE_PP_/D
   mode_a  clk_la    0.561 ns  la_smp[28] -> u_link_a.u_picker_1.captured[0]$_DFF_N_/D
   mode_a  clk_pll   1.937 ns  u_status.sts_err[0]$_DFF_PP0_/Q -> sts_err[0]
   mode_b  clk_la    0.561 ns  la_smp[28] -> u_link_a.u_picker_1.captured[0]$_DFF_N_/D
   mode_b  clk_core  4.094 ns  ppi_ready -> u_packetizer.tail$_DFFE_PP0P_/D
   shift   clk_pll   2.782 ns  u_clock_hub.u_switch.pll_enable$_DFF_NP0_/Q -> u_clock_hub.u_mode_ctrl.mode_b$_DFFE_PP0P_/D
   shift   clk_tst   7.053 ns  u_clock_hub.u_mode_ctrl.mode_b$_DFFE_PP0P_/Q -> u_status.sts_lock[1]$_DFF_PP0_/D

The mode_a worst path is in the DSI packetizer (``ldb_dsi_packetizer``). It
runs through 17 cells and ends in a chain of nand4, nor3 and nand3 gates of
the smallest size that each drive a long wire (1.0 to 1.2 ns each). This is
the path to watch once the clock tree adds its skew.

Changes and why
---------------

The router's first placements rebuilt some logic cones during timing-driven
placement. On the RTL of those trials (24,487 logic cells) the equivalence
checker gave no answer on the placed netlist: it found no relation between
the registers, and its random runs made 240 register inputs differ without
any port showing it. The synthesized and the floorplanned netlists of the
same RTL were each proved equal in about a minute, and so was a placement
that kept the synthesized logic and only sized and buffered it. Placement
now keeps the logic. On this run's RTL both placements were proved equal,
and the one that keeps the logic also meets mode_a on the same floorplan:

.. list-table::
   :header-rows: 1

   * - placement
     - mode_a WNS (ns)
     - mode_b WNS (ns)
     - shift WNS (ns)
     - design area (um2)
   * - logic rebuilt
     - -0.366
     - 0.561
     - 2.747
     - 1,980,460
   * - logic kept
     - 0.197
     - 0.561
     - 2.782
     - 1,981,426

Sign-off could not read the first placed DEF, because it reads the cell and
technology views from the flow's copy of the kit, whose TopMetal1 via rule
has another name. The flow now reads the same copy.

The floorplan check first failed on every scan flop, since repair had put a
buffer and inverter tree on ``scan_en``. The check now follows the enable
through buffers and an even number of inverters. It also failed once on a
keep-out that the floorplan had rounded down to the site grid, which it now
rounds up.

Not checked
-----------

Hold at the fast corner, clock latency and skew (there is no clock tree yet),
routing and the scan chains, which are not stitched. Each scan flop's scan
input still takes its own output. Sign-off's crossings, structure and
equivalence checks need the final netlist and were not run. Sign-off's early
run on the placed DEF gave SIGNOFF PARTIAL with lock, constrained, exceptions
and sdc passing.
