Route run 1: scan chains, clock trees, routing and the first full sign-off
==========================================================================

This run takes the DESKEW_DEPTH 64 netlist from placement to GDS. After the
first global placement the 7,497 scan flops are stitched into 16 chains, and
every port gets a buffer. The clock trees are built from the hub, and each
later stage repairs setup and hold at the slow and fast corners in mode_a,
shift, mode_b and mode_a again. Global routing, detailed routing with fill,
one ECO round in mode_a and the GDS merge follow. Each stage is timed in all
three modes at both corners. The whole flow from the netlist to the GDS takes
about six minutes on 8 threads, and the full sign-off 25.

.. image:: route_01.png
   :alt: routed hazelnut_ldb, with the grid's straps left out of the picture

Scan chains
-----------

The chains hold 468 or 469 flops each. The falling-edge flops (sample
capture on both links and the SRAM input flops on clk_la and the core clock)
fill four chains from their start, each behind a rising-edge head flop on the
same tree. Each of these chains ends on rising flops of its own tree, because
scan_out is timed from the rising edge, and a chain that ended on a
falling-edge flop missed its shift output budget by 2.5 ns. The rising flops
then fill the chains tree by tree (clk_la, clk_lb, core, clk_pll), which
costs three lockup latches. The head flop takes scan_in only through its scan
input and holds its value outside shift. With scan_in on its data input as
well, sign-off's crossing check saw an asynchronous input reach three clock
domains.

The floorplan check now follows every chain from scan_in to scan_out through
the buffers and inverter pairs that repair adds. It was seen to fail on a copy
of the placed database with one lockup latch bypassed ("scan chains: 3
faults"). The placed netlist, with the chains stitched, is proved equal to
the RTL with scan_en held at 0.

Clock trees
-----------

The trees are built with the shift constraints, in which clk_tst reaches all
four roots through the test muxes. The tree builder then balances the four
trees against each other as branches of one clock, and in mode_b the direct
clk_la tree and the core tree agree because both start from matched hub
cells. Sinks are clustered by 8 within 200 um, and the tree's skew is bounded
at 0.3 ns. Each falling-edge register gets its own copy of the clock
inverter before the tree is built.

On the first try the hub was placed where the placer put it, near the south
edge (1153, 268 um). The clk_la pin is 2,200 um away from there, and the
slowest clk_la sink was reached 2.91 ns after the pin edge (placement
estimate, with derates), of which 0.73 ns was the trunk to the hub and 1.46 ns
the tree. The hub is now held in a region at the crossing of the middle
channel and the column gap, the point from which the longest branch is
shortest.

The routed trees were then read without derates, as the tree's own delay.
After the RTL of this run gained 48 flops, the falling-edge SRAM input flops
on clk_la hung on one synthesized inverter, whose subtree started behind one
leaf of the rising tree and reached the SRAM channels 0.6 ns after the rest.
Copying the inverter to each register fixed that. Two other settings were
tried and dropped, because global routing lengthened the clk_la branches
round the SRAM array in both.

.. list-table::
   :header-rows: 1

   * - tree
     - clk_la insertion, mode_a (ns)
     - clk_la skew, mode_a (ns)
     - clk_tst insertion, shift (ns)
   * - hub placed freely (placement estimate, derated)
     - 2.91
     -
     -
   * - one inverter per falling-edge group
     - 3.19
     - 0.72
     -
   * - inverter copies, clusters of 200 um (final)
     - 2.64
     - 0.51
     - 2.79
   * - inverter copies, clusters of 300 um
     - 2.94
     - 0.63
     -
   * - clocks on Metal4 and Metal5 only
     - 3.00
     - 0.81
     -

The latest sinks in shift are flops next to the hub (u_merge.word[50] at
2.787 ns and u_line_buffer.u_sram_2_2.b_addr_q[7] at 2.791 ns). Their
branches leave the hub and come back round the SRAMs, which the tree
builder's straight-line estimate does not see.

Timing repair in several modes
------------------------------

The first repair pass works in mode_a without restriction. The later passes
may only add and enlarge cells, because a full setup repair in shift removed
847 buffers and downsized 455 cells that mode_a needed. No pass may move
clock arrivals, since the router's setup repair otherwise delays registers
near a miss and spends the skew and insertion delay that the trees were built
to.

Two conflicts came up. Padding hold in shift put four to seven buffers on
each link B sample input, and mode_b then missed setup on those inputs by up
to 0.42 ns (TNS -50.4 ns at global route). In shift the samples were held
from the falling edge of clk_tst, whose mean arrival at the fast corner came
0.14 ns before the sample flops. The shift constraints now take the samples'
hold from the rising edge, since the tester changes them just after it, while
their setup still counts from the falling edge. A hold margin of 0.1 ns added
the rest of the pads, and the margin is now 0.03 ns, since the SRAM inputs
are launched on the falling edge.

The second conflict was at the ports. The first sign-off found 307 ports
that met logic without a buffer. The flow now runs buffer_ports after
stitching and inserts a buffer on each case-analysis input that it skips. The
buffer on mode_sel was then taken out again by the mode_a repair, because the
net is constant in that mode, so it is now set dont_touch. The same long,
unbuffered mode_sel net was the one antenna violation after routing.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - mode_a WNS (ns)
     - mode_b WNS (ns)
     - shift WNS (ns)
     - hold WNS slow / fast (ns)
     - design area (um2)
   * - placement
     - 0.454
     - 0.454
     - 2.646
     - 0.200 / 0.058
     - 2,108,758
   * - clock tree
     - 0.739
     - 0.204
     - 1.537
     - 0.169 / 0.038
     - 2,128,998
   * - global route
     - 0.682
     - 0.151
     - 0.916
     - 0.226 / 0.063
     - 2,134,200
   * - detailed route, extracted
     - 0.681
     - 0.147
     - 1.411
     - 0.215 / 0.061
     - 2,134,200
   * - ECO
     - 0.677
     - 0.147
     - 1.410
     - 0.218 / 0.062
     - 2,134,200

Setup is shown at the slow corner, and TNS is 0 in every mode and corner at
every stage. Global routing leaves no overflow against the real tracks. It
is 2,852 gcell edges over the adjusted capacity, and the tightest area is the
column gap just below the hub (129%). The detailed route took 72 s and ends
with 0 violations and 0 antenna violations. The design area counts cells and
macros without fill, before the ECO round added its six buffers.

The routed trees, read without derates by ``make check-clocks``:

.. list-table::
   :header-rows: 1

   * - mode
     - clock
     - insertion, slow (ns)
     - skew, slow (ns)
     - skew, fast (ns)
   * - mode_a
     - clk_la
     - 2.642
     - 0.512
     - 0.265
   * - mode_a
     - clk_lb
     - 2.594
     - 0.380
     - 0.189
   * - mode_a
     - clk_pll
     - 2.465
     - 0.117
     - 0.118
   * - mode_a
     - clk_core
     - 2.497
     - 0.177
     - 0.139
   * - mode_b
     - clk_core
     - 2.683
     - 0.178
     - 0.139
   * - shift
     - clk_tst
     - 2.791
     - 0.518
     - 0.293

Skew meets 0.6 ns in every domain and mode. Insertion meets 2.7 ns in mode_a
and mode_b and misses by 0.091 ns on clk_tst in shift. The check was seen to
fail on a copy of the routed database with twelve buffers added ahead of one
register (insertion 3.382 ns).

ECO round
---------

Sign-off reads the slow corner with 12% more capacitance than the flow's
nominal extraction. On that reading the second full sign-off found two pins
over the slew limit (u_clock_hub.u_switch.pll_stage D, 2.646 ns against
2.507) and three over the load limit (rebuffer3885, 322.5 fF against 300).
These nets run through the column gap below the hub, where the router
detoured them: the net from a nor2 to pll_stage, whose pins are 50 um apart,
has 1,441 um of wire. The ECO round now repairs slew and load with 15% in
hand. It found 2 slew and 18 load violations on that reading, resized 15
cells and added 6 buffers, and the incremental route ended clean.

Sign-off
--------

The third full sign-off, on the final layout, gave SIGNOFF PASS with 29
checks passed, among them drc and lvs (the kit's decks without the extra
rules, and the SRAMs as the kit's black boxes), slack in every mode and
corner, electrical, clocks, crossings, equiv and rtl. It wrote the figures to
runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow (ns)
     - setup fast (ns)
     - hold slow (ns)
     - hold fast (ns)
   * - mode_a
     - 0.675
     - 1.718
     - 0.209
     - 0.055
   * - mode_b
     - 0.172
     - 0.625
     - 0.209
     - 0.055
   * - shift
     - 1.356
     - 2.884
     - 0.209
     - 0.055

Its clock figures were a latency of 2.678 ns, a skew of 0.549 ns, a port
skew of 0.192 ns and a clock slew of 59.8 ps. These include the 5% derates,
so they differ from the tree delays above.

The two earlier runs each found a fault that the fixes above mend. The
first, on the layout before the port buffers, failed electrical on 307 ports
with no buffer. The second failed crossings on scan_in, which then drove the
head flops' data inputs, electrical on the mode_sel port, and, after those
were fixed, electrical on the detoured nets below the hub::

   fail port_buffers: 1 ports meet logic with no buffer or pad between: mode_sel
   fail unlisted/mode_a: 4 crossings with no [[crossing]] entry: scan_in[1] (asynchronous) to scan_head_1 (clk_la), ...

The block is not signed off, because its own clock check still misses the
insertion target in shift. That miss stands in signoff/pending.

Not checked
-----------

The chains were traced by the floorplan check but not shifted in
simulation. The kit's extra DRC rules and its density rules were not run. Hold was repaired with both corners in one session, where each
port budget counts from one reference register for both, while sign-off
picks one for each corner.
