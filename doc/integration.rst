Integration notes
=================

Hazelnut-LDB is delivered as a hard block for the bridge chip's top level. It
sits between the two LVDS receive front ends on its west edge, the D-PHY
transmitter on its east edge and the chip's control and test logic on its south
edge. The chip PLL sits in the north-east corner, inside the block's keep-out.

Placement and power
-------------------

The block is a 4:3 rectangle. The north-east keep-out, a square of one sixth of
the block width, holds no cells, no signal routes and no block grid, so the
PLL can be placed there. The block's grid ends on TopMetal1, and the chip
connects VDD and VSS to it from TopMetal2, which the block leaves free. The
block uses at most 3% static IR drop on each rail, counted from its TopMetal1
straps, so the chip's own grid must keep its share of the total budget.

Pins
----

The samples and codes of each link are on the west edge, link A in the north
half and link B in the south half, in lane order. The PPI pins are on the east
edge, with clk_pll just below the keep-out. Resets, mode_sel, status and the
test ports are on the south edge.

The front ends must forward their link clock with the samples, so the sample
budget (valid from 5.4 ns to 14.1 ns after the rising edge at the clock pin)
and the code budget (required 6.1 ns before the edge at the clock pin) count
from the block's clock pins. A front end applies a new code three words after
it was driven.

Bring-up
--------

#. Hold all three resets low, start clk_pll and the link clocks, and set
   mode_sel.
#. Release rst_core_n, then the link resets. The block starts in mode_a and
   switches to mode_b at once if mode_sel is high.
#. Wait for sts_lock. Output starts at the next frame start.
#. Send configuration packets on link A's reserved bit during VS, if the
   defaults do not suit the panel.

A change of mode_sel is allowed at any time. The frame in flight is lost and
output restarts at the next frame start in the new mode. mode_sel, the resets
and the status outputs are asynchronous to the chip's logic and should be
synchronized or held static there.

Test
----

In shift mode (test_mode and scan_en high) every register except the clock
switch and the activity detectors shifts on clk_tst through 16 chains, the
resets are held inactive and the SRAMs are disabled. test_mode and scan_en must
be static in functional modes.

Views
-----

The block is handed over as GDS, LEF, Liberty for the slow, typical and fast
corners, the netlist, SPEF and the SDC of each mode. These views are built by
``make views`` and are not yet produced.
