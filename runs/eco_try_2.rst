ECO try 2: neighbours marked dont_touch
=======================================

Try 2 repeated try 1 (same spares, same session) with every other net of the
layout, 40,210 of them, marked dont_touch before the incremental global route
and the detailed route, and released again afterwards::

   eco: 40210 nets held

The result was the same layout as try 1, file for file: 69 nets rerouted and
wires changed on Metal1 to Metal5. The detailed router moves wires of
dont_touch nets to make way, so the mark holds cells and repairs, not wires.

The final run (eco_01) holds the other nets as special nets instead, in a
routing session of its own, and splices the routed nets back into the
patched DEF. In that session spare_pll_1_buf's output could not be reached
at all, because fixed wires of the SRAM channel cover it::

   [ERROR DRT-0073] No access point for eco_pll_1_buf/X (sg13g2_buf_4). 1 pins have none

so the mode branch takes the next nearest buffer, spare_la_19_buf, 43.5 um
from its nearest load, and the ECO script lists spare_pll_1_buf as shut in.
