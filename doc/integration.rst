Integration notes
=================

Hazelnut-LDB is delivered as a hard block for the bridge chip's top level. It
sits between the two LVDS receive front ends on its west edge, the D-PHY
transmitter on its east edge and the chip's control and test logic on its south
edge. The chip PLL sits in the north-east corner, inside the block's keep-out.
The block is a 4:3 rectangle of 2342.40 x 1757.70 um, with its origin at the
south-west corner.

Every figure below comes from route run 6 (route_06), the signed-off layout
of release 1.1, which ``make signoff`` built with the flow of commit
ba1d603. The views and the chip-level timing were written from that layout by
the same run, and the pin table and the neighbours' outlines were generated
from it again. Release 1.2 changes only the wiring described next, and its
pins, outline, abstract and timing figures are those of release 1.1.

Release 1.2
-----------

Release 1.2 is release 1.1 with one change in the metal layers: link B's own
events set no error flag in mode_b (the specification, section Status, and
the host's order under Mode switch below). Four spare cells of release 1.1
carry it. A buffer of cluster spare_la_19 takes the mode register's branch
near the SRAM channel, an inverter, a NOR2 and a MUX2 of cluster spare_pll_0
mask the two change terms in front of sts_err[1] and sts_err[2], and the
used cells are renamed eco_* in the same place (run record eco_01). No cell
was added, removed, moved or resized, and ten nets were rerouted.

The masks to cut again from release 1.1's set are Metal1, Via1, Metal2, Via2
and Metal3. Every base layer, Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1,
TopVia2 and TopMetal2 are unchanged, which sign-off's comparison with
release 1.1's layout confirms.

The views of release 1.2 differ from release 1.1's only where the patch
reaches. The pin table and the constraints are the same, the abstract has
the same pins and obstructions (the supply pins come first in the file), and
the timing views differ by a few tenths of a picosecond on clk_pll's arcs.

Pins
----

The samples and codes of each link are on the west edge, link A in the north
half and link B in the south half, lane by lane (28 samples, then 5 codes).
Each link clock is the pin of its link nearest the middle of the edge, which
is the end of its run nearest the clock hub, so clk_la is the lowest pin of
link A and clk_lb the highest of link B, 39.90 um apart. The PPI pins run down
the east edge from 20 um below the keep-out. Resets, the mode strap, status and
the test ports are on the south edge, with clk_tst under the hub. The north
edge has no pins. Pins on the west and east edges are Metal3 rectangles of
0.72 x 0.20 um at the outline, and pins on the south edge are Metal2
rectangles of 0.20 x 0.72 um.

clk_pll is the one pin inside the outline. It is a Metal4 rectangle of 0.40 x
0.72 um whose top edge lies on the keep-out's south side, 10.08 um east of
the keep-out's south-west corner, so the PLL in the keep-out reaches it
straight down on Metal4 (see PLL keep-out).

The table is generated from route_06's DEF by ``scripts/chip_pin_map.py``
(``make views`` writes the same table beside the views). Positions are the
pin centres along the edge, north to south on the west and east edges and
west to east on the south edge and the keep-out's south side, and a range
such as ``la_smp[0:27]`` lists the bits in that order.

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
     - 1737.54
     - 1600.62
   * - west
     - Metal3
     - la_code[0:4]
     - 1595.16
     - 1575.00
   * - west
     - Metal3
     - la_smp[28:55]
     - 1569.96
     - 1432.62
   * - west
     - Metal3
     - la_code[5:9]
     - 1427.58
     - 1407.42
   * - west
     - Metal3
     - la_smp[56:83]
     - 1401.96
     - 1265.04
   * - west
     - Metal3
     - la_code[10:14]
     - 1260.00
     - 1239.42
   * - west
     - Metal3
     - la_smp[84:111]
     - 1234.38
     - 1097.04
   * - west
     - Metal3
     - la_code[15:19]
     - 1092.00
     - 1071.84
   * - west
     - Metal3
     - la_smp[112:139]
     - 1066.80
     - 929.46
   * - west
     - Metal3
     - la_code[20:24]
     - 924.42
     - 903.84
   * - west
     - Metal3
     - clk_la
     - 898.80
     - 898.80
   * - west
     - Metal3
     - clk_lb
     - 858.90
     - 858.90
   * - west
     - Metal3
     - lb_smp[0:27]
     - 853.86
     - 716.52
   * - west
     - Metal3
     - lb_code[0:4]
     - 711.48
     - 690.90
   * - west
     - Metal3
     - lb_smp[28:55]
     - 685.86
     - 548.52
   * - west
     - Metal3
     - lb_code[5:9]
     - 543.48
     - 523.32
   * - west
     - Metal3
     - lb_smp[56:83]
     - 518.28
     - 380.94
   * - west
     - Metal3
     - lb_code[10:14]
     - 375.90
     - 355.74
   * - west
     - Metal3
     - lb_smp[84:111]
     - 350.28
     - 213.36
   * - west
     - Metal3
     - lb_code[15:19]
     - 207.90
     - 187.74
   * - west
     - Metal3
     - lb_smp[112:139]
     - 182.70
     - 45.36
   * - west
     - Metal3
     - lb_code[20:24]
     - 40.32
     - 20.16
   * - east
     - Metal3
     - ppi_lane_en[3]
     - 1346.94
     - 1346.94
   * - east
     - Metal3
     - ppi_req[3]
     - 1341.90
     - 1341.90
   * - east
     - Metal3
     - ppi_data[31:24]
     - 1336.86
     - 1302.00
   * - east
     - Metal3
     - ppi_lane_en[2]
     - 1296.96
     - 1296.96
   * - east
     - Metal3
     - ppi_req[2]
     - 1291.92
     - 1291.92
   * - east
     - Metal3
     - ppi_data[23:16]
     - 1286.88
     - 1252.02
   * - east
     - Metal3
     - ppi_lane_en[1]
     - 1246.98
     - 1246.98
   * - east
     - Metal3
     - ppi_req[1]
     - 1241.94
     - 1241.94
   * - east
     - Metal3
     - ppi_data[15:8]
     - 1236.90
     - 1202.04
   * - east
     - Metal3
     - ppi_lane_en[0]
     - 1197.00
     - 1197.00
   * - east
     - Metal3
     - ppi_req[0]
     - 1191.96
     - 1191.96
   * - east
     - Metal3
     - ppi_data[7:0]
     - 1186.92
     - 1152.06
   * - east
     - Metal3
     - ppi_clk_req
     - 1147.02
     - 1147.02
   * - east
     - Metal3
     - ppi_ready
     - 1141.98
     - 1141.98
   * - south
     - Metal2
     - rst_la_n
     - 20.16
     - 20.16
   * - south
     - Metal2
     - rst_lb_n
     - 72.48
     - 72.48
   * - south
     - Metal2
     - scan_in[0:15]
     - 124.80
     - 909.60
   * - south
     - Metal2
     - test_mode
     - 961.92
     - 961.92
   * - south
     - Metal2
     - scan_en
     - 1014.24
     - 1014.24
   * - south
     - Metal2
     - mode_sel
     - 1066.56
     - 1066.56
   * - south
     - Metal2
     - rst_core_n
     - 1118.88
     - 1118.88
   * - south
     - Metal2
     - clk_tst
     - 1171.20
     - 1171.20
   * - south
     - Metal2
     - scan_out[0:15]
     - 1223.52
     - 2008.32
   * - south
     - Metal2
     - sts_lock[0:1]
     - 2060.64
     - 2112.96
   * - south
     - Metal2
     - sts_err[0:3]
     - 2165.28
     - 2322.24
   * - keep-out south
     - Metal4
     - clk_pll
     - 1961.76
     - 1961.76
   * - top
     - TopMetal1
     - VDD, 46 straps at 50.0 um
     - 60.08
     - 2310.08
   * - top
     - TopMetal1
     - VSS, 46 straps at 50.0 um
     - 35.08
     - 2285.08

Link B's pins do not repeat link A's. The two clocks sit at the facing ends of
their runs, so clk_la is the southmost pin of link A's front end and clk_lb
must be the northmost of link B's. Most of link B's samples and codes sit
884.10 um below their link A counterparts (half the edge and 5.25 um more), so
link B's front end reaches 5.25 um below the block's south edge. Each pin is
snapped to the Metal3 track on its own, so the other 66 of those 165 pins lie
one track (0.42 um) further north. A front end built for link A's pins
therefore needs its clock output at its north end, and a jog of one track on
those 66 pins, when it is placed against link B. The outline in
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
     - south pin under the hub, held low outside shift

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
carry as the clk_pll pin's ``min_pulse_width``: the pin needs a high phase of
at least 4.060 ns and a low phase of at least 4.019 ns at the slow corner
(4.012 ns and 4.022 ns at the fast corner), so the duty cycle at the pin, with
the PLL's own error, must lie between 48.7% and 51.7%. Release 1.0 needed
48.4% to 50.7%.

The breakdown by stage (``make duty-breakdown``, later edge arrivals without
derates) explains the range. At the switch cell's output, the point where the
requirements set the 4.0 ns bound, clk_pll could lie between 47.9% and 51.7%.
The test mux, the tree and the leaf's own edges shift that to 48.3% to 51.8%
at the register clock pins. The timed mode-switch test, run with an exact 50%,
saw no clk_core phase under 4.095 ns at a register clock pin at the slow
corner (4.146 ns at the fast corner).

The D-PHY's byte clock is not an output of the block. In mode_a it must be a
copy of clk_pll, and in mode_b a copy of link A's clock, so that it has the
same source as clk_core. The PPI budgets count from the block's mean clk_core
arrival, so the chip's tree must deliver the byte clock at that arrival: 2.23
ns at the slow corner and 0.92 ns at the fast corner in mode_a, and 2.29 ns
and 0.95 ns in mode_b, measured from clk_pll or clk_la at the block's pin.
Like clk_core, the byte clock must switch without a short pulse. The block
holds its core in reset and keeps ``ppi_req`` low during a switch.

clk_tst is used only in shift. The chip holds it low in the functional modes,
as the block's constraints assume.

Resets and mode strap
---------------------

Each domain has its own asynchronous active-low reset, asserted at once and
released through a two-stage synchronizer in its domain, so each domain's
clock must run for its reset to end.

.. list-table::
   :header-rows: 1

   * - reset
     - releases
   * - rst_core_n
     - the line buffer's read side, the packetizer, the register file, the
       mode control, the clock switch, the activity detectors and status
   * - rst_la_n
     - link A's receiver and delay, the deskew read side, the merge, the
       configuration receiver and the line buffer's write side
   * - rst_lb_n
     - link B's receiver and the deskew write side

For bring-up we use this order:

#. Hold all three resets low, start clk_pll and the link clocks, and set
   mode_sel (0 for mode_a, 1 for mode_b).
#. Release rst_core_n, then the link resets. The block starts in mode_a and
   switches to mode_b at once if mode_sel is high.
#. Wait for sts_lock. Output starts at the next frame start, built from the
   register defaults.
#. If the defaults do not suit the panel, send configuration packets on link
   A's reserved bit during VS. The writes may come in any order, and the group
   must end with a CTRL write that has bit 15 (COMMIT) set and carries CTRL's
   new value. The next frame start loads the whole set, and until then every
   frame keeps the set before it.

A write takes effect only from the first frame start after the next commit.
The host starts its next group only after the frame start that loaded the last
one (Hazelnut-LDB interface, Programming sequence), and repeats a group that
was in flight during rst_la_n, which can drop a write. rst_core_n and every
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

The timed mode-switch test on route_06's routed netlist (with the testbench of
commit 69cb999, run by the same ``make signoff``) passed at both corners with
these figures:

.. list-table::
   :header-rows: 1

   * - switch
     - longest at slow (ns)
     - longest at fast (ns)
     - limit (ns)
   * - to mode_a, both clocks running
     - 108.6
     - 107.8
     - 215.5
   * - to mode_b, both clocks running
     - 105.9
     - 100.8
     - 215.5
   * - to mode_a with clk_la stopped
     - 49.4
     - 49.3
     - 133.3

In release 1.2 link B's own events set no error flag in mode_b, so link B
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
#. Hold rst_lb_n low, or stop link B's source, as the chip needs. Holding
   rst_lb_n low is the safer choice, because the flags can then be cleared in
   mode_b (see below).

To mode_a:

#. With the block still in mode_b and link A carrying the mode_b video,
   release rst_lb_n and start link B's source with idle words (clock running,
   DE low). The host cannot see link B's lock in mode_b, so it waits at least
   10 us (link B locks about 7 us after its reset ends).
#. In link A's vertical blanking, at least one line before the first active
   line, set mode_sel to 0 and change both links to the mode_a video.
#. Wait until sts_lock[1] rises, within 18 clk_pll cycles of the change when
   link B is locked. A bit that never rises means link B is not locked.

A link B that carries the mode_a video while the block is still in mode_b
makes line events that a mode_b line cannot take, and sts_err[3] is set, so
the video must not change before the mode_sel change.

sts_err clears only with rst_core_n, which also restarts the mode control and
the registers. The host therefore reads sts_err before it changes mode_sel and
again after the last step, and takes a bit that is newly set as an event. An
rst_core_n pulse in mode_b runs the block in mode_a for about 15 clk_pll
cycles until the mode control has switched back, and if link B is out of reset
then, a link A line start in that window can find the deskew FIFO empty and
set sts_err[2]. Clear the flags in mode_a, or in mode_b with rst_lb_n held low.

Cases that still set a flag in release 1.2:

* A switch to mode_a inside an active line can flush the first pixel of a
  link B line before the delayed link A has started that line, which then
  loses its odd pixels and sets sts_err[2] once.
* A switch to mode_a made while clk_la has stopped and link B sends video
  sets sts_err[2], because the deskew FIFO has filled.
* A link B that is stopped or reset before the switch to mode_b, or started
  only after the switch to mode_a, sets sts_err[1] or sts_err[2] as in
  release 1.1.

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
0, which pattern generation must assume, and sts_err[1] and sts_err[2] capture
link B's change terms as in mode_a. In route_06, 7,508 flops sit on scan_en (7,504 scan
flops and four head flops), and the 39 flops of the hub and the 83 spare flops
are not scanned.

Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``. A rising-edge flop
ahead of a falling-edge flop would pass its bit on before it is shifted out,
so the falling-edge flops (sample capture and SRAM inputs) come first in
their chains, behind one scan-only head flop (``scan_head_i``) that takes
scan_in. The head flop holds its own value outside shift and adds no shift
cycle, because the falling-edge flop behind it takes the same bit half a cycle
later. The chains then fill tree by tree (clk_la, clk_lb, clk_core, clk_pll),
with a lockup latch (``sg13g2_dllrq_1``, named ``scan_lockup_*``) wherever a
chain passes from one tree to the next. The chain report of route_06's netlist
reads:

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

Every chain shifts in 469 clk_tst cycles (the head flop adds none), and the 16
chains hold the 7,504 scan flops. route_06's scan shift test passed on every
chain, without delays and with the routed delays at the slow and fast
corners. In a capture cycle the SRAMs are disabled, so the 288 read data flops
capture an unknown value and must be masked by pattern generation.

In shift the block captures nothing from the front ends or the D-PHY, because
scan_en selects every flop's scan input, and its codes and PPI outputs toggle
with the chains. The neighbours must ignore them while test_mode is high. The
block's shift constraints time the sample pins against clk_tst for a tester
that drives them. A chip that tests the block in capture mode must either
drive the sample pins in step with clk_tst or mask their flops, since the
front ends run on their own link clocks.

Power
-----

The block's grid ends on TopMetal1, and TopMetal2 is left to the chip. VDD and
VSS each have 46 TopMetal1 straps, 3 um wide at a pitch of 50 um, running
north-south across the block. The straps under the keep-out stop short of it.
They are the supply pins of the LEF abstract. The chip connects to them from a
TopMetal2 grid by TopVia2 on every strap.

The block's share of the drop budget is 3% on each rail, counted from its
TopMetal1 straps. route_06's sign-off found a static drop of 0.171% (2.05 mV)
on VDD and 0.155% (1.86 mV) on VSS, fed at every one of the 46 pin shapes of
each rail, so the chip must feed every strap to keep that figure. The rest of
the chip's budget is left to the chip's grid above the straps.

PLL keep-out
------------

The keep-out is a square of one sixth of the block width, rounded up to the
placement site, 390.72 um, in the north-east corner (x from 1951.68 to
2342.40 um, y from 1366.98 to 1757.70 um). It holds no cells, no signal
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
wire of the chip's from there to the D-PHY, about 380 um east along the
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
own density was not checked. route_06 passed sign-off's DRC (590 rules of the
kit's KLayout deck, 0 markers) and LVS. The sign-off configuration leaves
out the kit's extra rules, which take over two hours on one core on this die,
so they run on their own with ``make drc-extra``.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - the kit's extra DRC rules on route_01's layout
     - passed: 862 rules, 0 markers, 8,060 s
   * - the kit's extra DRC rules on route_04's layout (release 1.0)
     - passed: 862 rules, 0 markers, 8,329 s
   * - the kit's extra DRC rules on route_06's layout
     - passed: 862 rules, 0 markers, 8,179 s
   * - metal density over the block after the chip's fill
     - not run yet; to be taken from the chip's fill and density run

route_06 passed sign-off's antenna check (0 nets break an antenna rule). Its
layout has no antenna diode, so nothing inside the block protects a port net,
and the chip's wires to the block's pins are the chip's to protect. The LEF
abstract gives each signal pin the gate area that it feeds (0.1807 um2 on most
inputs, the input of an ``sg13g2_buf_1``, and 1.4508 um2 on the clock pins),
the diffusion area that drives it (0.7086 um2 on most outputs, again an
``sg13g2_buf_1``), and the block's own metal and cut areas on the net.
``make views`` compares the gate and diffusion areas with the layout and
stops on a difference, so the chip's antenna check can take them as they are.

Views
-----

``make views`` writes the views from the final database of the last
``make signoff`` and never rebuilds the layout: release 1.1's into
``build/views`` and release 1.2's into ``build/eco/link_b_error_mask/views``,
with the same files. None of them is committed.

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
     - one cell for each of mode_a, mode_b and shift at the slow and fast
       corners; read the file of the chip's mode and corner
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

Each timing view is written in a session that loads only its own corner,
because with both corners loaded the fast view takes the slow corner's
clock-to-output times and hides hold misses at the top. The session reads the
mode's constraints without their ``set_driving_cell`` line, since the writer
would otherwise count the port driver into every arc. The views' arcs carry
the block's 5% derates, so the chip should add no derate on the block's cell.
They include the block's clock tree delays, which also stand in the view as
clock tree paths on each clock pin.

The writer adds the tree's spread of rising and falling edges to the pulse
width that a clock pin needs, without the reconvergence credit that the
block's own check takes. On clk_pll in mode_a that asked for a 4.31 ns high
phase and a 4.25 ns low phase at the slow corner, both more than the half
period. ``make views`` therefore measures each clock pin's shortest high and
low phase with the block's own check and writes them into the view's
pulse-width tables.

The writer also leaves the block's 5% derates out of the clock-to-output arcs,
whose early and late times then differ by a few ps. Against the block's own
paths, route_06's written views gave the earliest output up to 0.18 ns late
and the latest up to 0.19 ns early at the slow corner (up to 0.08 ns at the
fast corner), which hides that much at the chip on both hold and setup.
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
SPEF's capacitance unit, and resistance stays as extracted. The kit also
carries min and max rule files in its LibreLane set-up, which that set-up
leaves commented out, and they are not used here either.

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
chip-outlines``), and were generated again from route_06's abstract. The chip
netlist (``scripts/chip_top.v``) joins them with the block's LEF and Liberty
views, and each mode is timed at each corner in a session of its own. The run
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
  PPI ports are not timed there.

On route_06's views every mode passed at both corners with no miss and no
unconstrained endpoint. Worst slack in ns, given as setup / hold:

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
     - 2.636 / 5.112
     - 1.655 / 6.384
     - 2.636 / 5.112
     - 1.655 / 6.384
     - not timed
     - not timed
   * - link A codes
     - 3.374 / 3.013
     - 5.486 / 1.220
     - 3.374 / 3.013
     - 5.486 / 1.220
     - not timed
     - not timed
   * - link B samples
     - 2.375 / 5.500
     - 1.572 / 6.521
     - 2.375 / 5.500
     - 1.572 / 6.521
     - not timed
     - not timed
   * - link B codes
     - 3.701 / 2.624
     - 5.609 / 1.087
     - 3.701 / 2.624
     - 5.609 / 1.087
     - not timed
     - not timed
   * - PPI outputs
     - 2.843 / 0.606
     - 3.736 / 0.226
     - 5.454 / 0.662
     - 6.366 / 0.264
     - not timed
     - not timed
   * - ppi_ready
     - 1.492 / 0.527
     - 2.915 / 0.180
     - 3.938 / 0.465
     - 5.344 / 0.138
     - not timed
     - not timed
   * - status
     - 2.181 / 0.710
     - 3.264 / 0.225
     - 2.181 / 0.710
     - 3.264 / 0.225
     - 17.043 / 0.800
     - 18.125 / 0.276
   * - resets
     - 7.957 / no hold
     - 8.241 / no hold
     - 8.039 / no hold
     - 8.301 / no hold
     - 8.308 / no hold
     - 8.324 / no hold
   * - scan inputs
     - 8.393 / no hold
     - 8.286 / no hold
     - 13.528 / no hold
     - 13.345 / no hold
     - 16.818 / 0.225
     - 18.038 / 0.056
   * - scan outputs
     - 4.107 / no hold
     - 6.567 / no hold
     - 9.242 / no hold
     - 11.702 / no hold
     - 16.855 / 0.706
     - 18.008 / 0.250
   * - mode strap
     - constant
     - constant
     - constant
     - constant
     - 9.463 / no hold
     - 8.806 / no hold

The link samples are tightest at the fast corner, because their budget counts
from the clock pin and the block's shorter tree there brings the capturing
edge earlier. The tightest hold is on the scan inputs in shift at the fast
corner. Resets, and outside shift the scan ports, are bounded by one period
with no hold check, and in shift the block's view has no check on the reset
pins, so that row only bounds the wire to the block's pin. The mode strap is
constant in mode_a and mode_b.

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
     - 6.276 / 3.162
     - 6.584 / 8.768
     - 2.649 / 3.162
     - 2.711 / 8.768
     - 6.333 / 7.378
     - 6.584 / 10.412
   * - clk_lb
     - 6.474 / 5.083
     - 6.644 / 9.958
     - 6.474 / 5.083
     - 6.644 / 9.958
     - 6.474 / 12.508
     - 6.646 / 12.843
   * - clk_pll
     - 0.107 / 2.281
     - 0.144 / 5.504
     - 3.793 / 2.281
     - 4.023 / 5.504
     - 3.793 / 2.281
     - 4.023 / 5.504
   * - clk_tst
     - held low
     - held low
     - held low
     - held low
     - 19.551 / 30.509
     - 19.865 / 34.823

clk_pll's pulse width in mode_a is the tight one. Its slack is the margin of
the high phase at the slow corner and of the low phase at the fast corner at a
50% duty cycle, which is where the duty-cycle range under Clocks comes from.
