Pin run 1: clk_pll on the keep-out's south side
===============================================

Before the 1.1 floorplan we tried the new clk_pll pin on route run 4's routed
database (commit a17bea8's layout). The pin was moved onto the keep-out's
south side, 10.08 um from its south-west corner, as a Metal4 rectangle of
0.40 x 0.72 um, its net's wire was destroyed and the router ran again
incrementally. The trunk buffer stayed at the east edge, so the trial's
clk_pll net ran about 590 um back east unbuffered. Only the pin's access and
the layout checks were judged, not timing.

With the pin's top edge on the keep-out, the router reported a short between
the pin and the keep-out's Metal4 obstruction, which it reads as metal that
touches the pin::

   Violations left: 1 Short on Metal4.
     1 at ( 1961.08 1366.98 ) - ( 1961.48 1366.98 ): an obstruction takes the tracks

Lowering the pin by one spacing (0.21 um) or more cleared it, but then the
pin would no longer meet the keep-out, and the chip's wire would have to
cross a strip of the block. Instead the floorplan now leaves a notch in the
Metal4 obstruction, one spacing deep and one spacing wider than the pin on
each side, and the pin's top edge stays on the keep-out's side. The router
then reported no violation, and sign-off's layout checks on the trial's DEF
and GDS passed (``signoff run --only routing,lvs``)::

   PASS  routing      6 of 6 items passed, 420 s
   PASS  lvs          10 of 10 items passed, 930 s

The LEF abstract written from the trial kept the whole keep-out open and cut
the pin out of the Metal4 obstruction, and the neighbours' outlines put the
PLL's output right above the pin. Sign-off's DRC, antenna and timing checks
were not run on the trial. They ran on route run 5.

The floorplan check (``scripts/check_floorplan.tcl``) now holds clk_pll to the
keep-out's south side, with its layer, size and inset, and checks the keep-out
over the placed square, notch included. It failed once on route_04's
placement, as it should::

   floorplan MISS pins on the wrong edge: clk_pll (east)

and once on a copy of a 1.1 trial floorplan with a 0.2 um Metal4 shape put into
the notch::

   floorplan MISS keep-out holds 0 cells and 1 wires, and is open on
