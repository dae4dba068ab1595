Hazelnut-LDB specification
==========================

Hazelnut-LDB is the digital core of a dual-link LVDS to MIPI DSI display bridge.
It takes oversampled words from two 7:1 LVDS receive front ends, recovers each
lane's bits, aligns the words to the link clock pattern, merges the two links
into one pixel stream, stores it in a three-line buffer and sends it to the
D-PHY transmitter as DSI video packets over the PPI. It is built in IHP SG13G2
as one flat block, ``hazelnut_ldb``, with nine two-port 512 x 32 SRAMs.

Ports, registers and the packet formats that the block sees or produces are in
the interface description (``doc/interface.rst``). This document gives the
behaviour, the clocking, the floorplan and the derived sizes.

Operating modes
---------------

.. list-table::
   :header-rows: 1

   * - mode
     - video
     - links
     - DSI
     - clk_core
   * - mode_a
     - 1920 x 1080p60, 148.5 MHz pixel rate
     - A and B, 74.25 MHz each
     - four lanes at 960 Mbps, burst
     - clk_pll, 120 MHz
   * - mode_b
     - 1280 x 720p60, 74.25 MHz pixel rate
     - A only, B idle
     - three lanes at 594 Mbps, non-burst, pixel-locked
     - clk_la, 74.25 MHz
   * - shift
     - none
     - none
     - none
     - clk_tst, 25 MHz
   * - capture
     - none
     - none
     - none
     - clk_tst, 25 MHz

The functional mode is chosen by ``mode_sel`` (0 for mode_a, 1 for mode_b).
Scan shift is entered with ``test_mode`` and ``scan_en`` both high, and scan
capture with ``test_mode`` high and ``scan_en`` low. The
capture mode is timed: ``scan_en`` changes within 10 ns after a rising edge of
clk_tst, the falling-edge scan flops capture at the next falling edge, and the
rising-edge flops and the bank gates at the next rising edge. In mode_a
link A carries the even pixels of each line (0, 2, 4 and so on) and link B the
odd pixels, so each link cycle brings one pixel pair. In mode_b link A carries
every pixel.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period (ns)
     - modes
   * - clk_la
     - west pin, link A front end
     - 13.468
     - mode_a, mode_b
   * - clk_lb
     - west pin, link B front end
     - 13.468
     - mode_a
   * - clk_pll
     - pin on the keep-out's south side, chip PLL
     - 8.333
     - all
   * - clk_core
     - glitch-free mux in the clock hub
     - 8.333 (mode_a), 13.468 (mode_b)
     - mode_a, mode_b
   * - clk_tst
     - south pin, test pad
     - 40.0
     - shift, capture

clk_la, clk_lb and clk_pll are asynchronous to each other. clk_core is a copy
of clk_pll in mode_a and of clk_la in mode_b, so in mode_b the link A to core
crossings are timed as one clock. Setup uncertainty is 3% of each period and
hold uncertainty 0.05 ns. No high or low phase of clk_core may be shorter than
4.0 ns.

Clock hub
~~~~~~~~~

The clock hub (``ldb_clock_hub``) holds the glitch-free mux
(``ldb_clock_switch``), the clock activity detectors, the mode control and one
test clock mux for each tree root. The core root passes the switch's clock
gate and its AND-OR output cell. The clk_la and clk_pll roots pass a matched
copy of those two cells with their other inputs tied to pass the clock, so that
each of them matches the core root in the mode where clk_core is taken from its
pin (clk_la in mode_b, clk_pll in mode_a). The clk_lb root needs no copy,
because clk_lb is asynchronous to every other clock. Each root then passes a
test mux that selects clk_tst when ``test_mode`` is high, and clk_tst reaches
the four muxes directly, because in shift mode every root sees it through the
same cell. The hub is placed at the crossing of the middle channel of the SRAM
array and the gap between its two columns, the point from which the longest
branch is shortest.

Clock distribution
~~~~~~~~~~~~~~~~~~

clk_la and clk_lb sit at the inner ends of their links' pin runs and clk_tst
on the south edge under the hub, the points of their edge regions nearest the
hub. clk_pll sits where the PLL meets the block, on the keep-out's own south
side, 10 um from its south-west corner (see Floorplan). From each pin a trunk of
``sg13g2_buf_16`` cells at most 1,300 um apart carries the clock to the hub on
Metal4 and Metal5 with a double-width rule. Under each root a root buffer beside the
test mux drives a tree of five levels. The registers without a clock gate
are grouped by place into leaf groups of seven on average and eight at most,
each behind an ``sg13g2_buf_8``, and a group that still spans more than
150 um is split at its widest gap, so that no leaf net crosses an SRAM row.
The leaf groups are clustered the same way under second-level
``sg13g2_buf_16`` cells, and a cluster that spans more than 300 um is split
at its widest gap too, because a wider cluster routes slower than placement
estimates and the padding, which is set from those estimates, cannot see it.
Each bank clock gate (see Power) stands in place of
such a second-level buffer and drives a leaf buffer of its own, which takes
the clock only while the gate is open. A gate whose registers span more than
300 um drives, through a branch buffer beside it, one leaf buffer at the
centre of each part, split at the widest gaps, so its registers see one stage
more than the rest (two of the merge word's gates). The second-level clusters and the
gates are the units of the three upper levels, which split them into even
counts by bisecting the longer side of their area, with a split moved into a
wide gap (such as the channel between two SRAM rows) where both sides still
fit. Every sink therefore sees the same number of stages, but for a split
gate's. The upper levels
fan out at most 2, 4 and 8 from the root down, are routed on Metal4 and
Metal5, and every driver keeps Liberty's fanout limit of 8. The root nets
and the nets of levels two to five run 500 to 1,900 um across the SRAM
array's channels, so they take the trunks' double-width rule, which halves
their resistance. After the trees
are built, roots and subtrees that end early are delayed with buffers until
they fall within 0.2 ns of the latest sink, and the hub's own registers on
the pin clocks sit behind a delay chain that brings them to the middle of
their domain's latencies. Padding and chains are set by placement estimates,
so the first step on the routed layout measures the trees again with
extracted parasitics and takes whole inverter pairs off any hub chain whose
registers came out more than half a pair late. A padded branch whose latest
sink ends past every unpadded sink of the four trees, because the upper
levels' nets routed slower than estimated, loses whole stages from the
subtree's end of its chain, down to the chain's first stage. No chain is
taken off whole, because that reroutes the chain's parent net and moves that
net's other branches as well. The
padding stages are ``sg13g2_buf_4``, which gives the falling edge 22 ps less
delay than the rising one at slow and so offsets the late fall of the clock
switch and the test mux. Ahead of a subtree with bank gates, which pass the
fall early as well, the same step swaps them in place for ``sg13g2_buf_2``,
whose edges match, to keep clk_pll's duty range wide at its low end.

An SRAM's read path, from its clock pin through B_DOUT to the read flop in
the channel, has no logic to repair, so its slack at slow is what the
clock leaves between the SRAM and its read flops. Each SRAM's read clock
pin and its 32 read flops therefore form leaf groups (of 150 um at most)
under second-level buffers of their own, and share the tree down to them,
so that an SRAM's clock cannot come late against its read flops through a
wide cluster of other sinks. Every step of the flow takes the vias at the technology LEF's resistance, as
sign-off does.

The insertion delay is budgeted at the slow corner as follows, which leaves
0.15 ns below the 2.7 ns target. The skew budget is 0.55 ns, 0.05 ns below the
0.6 ns target: 0.2 ns inside each tree after padding, 0.15 ns between trees in
shift mode and 0.2 ns for the hub registers' delay chains. The tree's part
includes the bank gate of a gated register, which stands in place of a
second-level buffer. The last column gives the worst of each part over the
domains and modes at the slow corner, from ``make clock-breakdown`` with the
kit's via resistance on the release build (``make signoff`` on commit
5d32378).

.. list-table::
   :header-rows: 1

   * - part
     - from, to
     - budget (ns)
     - result (ns)
   * - trunk
     - clock pin to the first hub cell
     - 0.35
     - 0.363 (clk_core from clk_pll, mode_a)
   * - hub
     - clock gate and AND-OR cell (clk_la, clk_pll, core), test mux
     - 0.55
     - 0.527 (clk_la)
   * - tree
     - root buffer, five levels with a bank gate in place of a second-level
       buffer where there is one, padding and the inverter of a falling-edge
       register
     - 1.65
     - 1.709 (clk_core); 1.659 behind a gate (clk_la, 1.451 and 0.208 in
       the gate)
   * - total
     - 
     - 2.55
     - 2.586 (clk_la)

The trunk and the tree each run over their own share by up to 0.059 ns, and
the trees are balanced to their latest subtree rather than to the sum of the
shares, so clk_la's latest sinks, the SRAM input flops in a channel, end at
2.586 ns and clk_core's at 2.545 ns in mode_a and 2.580 ns in mode_b, 0.036
ns past the 2.55 ns total and 0.114 ns under the 2.7 ns target. The hub
registers on clk_pll end at 2.492 ns behind their delay chain, and clk_lb's
sinks at 2.184 ns. The own clock check, which takes the later of each pin's
two edges from the timer's latency report, reads at most 2.589 ns (clk_la).

Skew and insertion delay are measured on the routed layout as the tree's own
delay, without the on-chip variation derates, from each clock pin to every
register and SRAM clock pin of the domain, at the slow and fast corners.

The switch has one enable chain for each source. Each chain is a rising-edge
flop followed by a falling-edge flop on its own clock. The chain's input is the
source's select ANDed with the inverse of the other chain's output, taken
through a two-stage synchronizer on this chain's clock. The chain output drives
the enable of an ``sg13g2_lgcp_1`` clock gate (behind ``ldb_clock_gate``) on
its source. The two gated clocks are joined into clk_core by one AND-OR cell
(``sg13g2_a21o_1``). The smaller cell is used because the larger one's clk_pll
input falls 0.084 ns later than it rises at the slow corner, against 0.050 ns
for the smaller one, and that difference comes off clk_core's low phase (see
Duty cycle).

The clk_la branch enters the AND input of that cell, whose other AND input is
the clk_la chain's falling-edge flop. The clk_la dead flag
clears both flops of the clk_la chain asynchronously, so a clk_la that stops
while high is cut at the AND input, and the clk_pll chain may then start. When
clk_la starts again, the branch reopens only through its chain, on a falling
edge of clk_la and only if clk_la is still selected, so no short pulse reaches
clk_core. The high phase that the dead flag cuts short has already lasted at
least four clk_pll cycles (33 ns).

Duty cycle
~~~~~~~~~~

The requirements bound clk_core's high and low phases at 4.0 ns at the mux
output, which by itself would let a clk_pll of 48% to 52% duty cycle through a
path without distortion. Every stage between the pin and a register passes
the rising and the falling edge with slightly different delays, so the phases
at the registers differ from those at the pin. ``scripts/duty_breakdown.tcl``
(``make duty-breakdown``) splits that distortion into the pin trunk, the switch
cells (clock gate and AND-OR cell), the test mux and the tree, from the later
arrival of each edge without derates, and gives the duty-cycle range of
clk_pll that keeps every phase at 4.0 ns or more at the mux output and at the
register clock pins.

On route run 4's layout the AND-OR cell (``sg13g2_a21o_2``) was the largest
stage. Its clk_pll input fell 0.084 ns later than it rose at the slow corner
while clk_la was stopped high, which is the state that the timer takes as the
worst, and 0.040 ns later in the ordinary state. The test mux added 0.049 ns,
the clock gate took 0.025 ns off, the trunk did almost nothing, and the tree's
buffers took 0.014 to 0.093 ns off again, depending on the sink. The spread
of that last figure over the sinks sets the width of the range at the
register pins at about three points of duty cycle, so a change of cells can
move the range but hardly widen it. On route run 4's database with the cell
swapped, both at placement parasitics, ``sg13g2_a21o_1`` cut the AND-OR
cell's share to 0.050 ns and moved the range at the register pins from 47.7%
to 50.8% to 48.2% to 51.3%. The switch and the matched copies on the clk_la
and clk_pll roots therefore use the smaller cell. A two-NAND form of the
switch gave a little more (48.4% to 51.5%), but it moves the constraints'
case settings to other pins, so it was not taken.

Route run 6, extracted, slow corner, clk_core in mode_a:

.. list-table::
   :header-rows: 1

   * - stage
     - fall minus rise delay (ns)
   * - pin trunk
     - -0.003
   * - clock gate
     - -0.025
   * - AND-OR cell
     - +0.050
   * - test mux
     - +0.044
   * - tree, by sink
     - -0.094 to -0.053

The clk_pll duty-cycle range that keeps every clk_core phase at 4.0 ns or
more is then 47.9% to 51.7% at the switch cell's output and 48.3% to 51.8% at
the register clock pins (both corners). The block's own pulse-width check,
which adds the derates and which the timing views carry, gives the range at
the pin.

The bank gates (see Power) pass the falling edge 0.03 to 0.07 ns earlier than
the rising one at the slow corner, which shortens the high phase at a gated
register, so the range is measured on each routed release. The integration
notes (section Clocks) give the chip the range of the current release.

Clock activity detectors
~~~~~~~~~~~~~~~~~~~~~~~~

A toggle flop on each link clock is synchronized into clk_pll. A link clock is
dead when its synchronized toggle has not changed for four clk_pll cycles, and
from reset until the first change. The flag clears on the first change. The
dead flag clears the clk_la enable chain through a reset synchronizer on
clk_la, so the chain is cleared at once and released two clk_la edges after the
flag clears. The toggle flops are reset by rst_core_n, not
by the link resets, so a link reset alone never stops clk_core in mode_b.

Mode switch
~~~~~~~~~~~

``mode_sel`` is synchronized into clk_pll by two stages. When the synchronized
value differs from the current mode, the mode control raises ``core_hold``,
which resets the core domain asynchronously, and changes the switch's select in
the next clk_pll cycle. When the new source's enable chain is on (seen in the
clk_pll domain), the mode is updated, and ``core_hold`` is released one clk_pll
cycle later. The core leaves reset two clk_core cycles after that.

A switch therefore starts within four clk_pll cycles of the pin change, and the
first edge of the new clock reaches clk_core within 16 cycles of the slower
clock (215 ns), or of clk_pll (133 ns) when clk_la has stopped. The frame in
flight is lost, ``ppi_req`` drops with the core reset, and output restarts at
the next frame start in the new mode. A switch to mode_b while clk_la is dead
waits, with the core held, until clk_la runs.

rst_core_n clears the mode register to mode_a and raises ``core_hold``. The
``mode_sel`` synchronizer has no reset, so it already holds the strap on the
first clk_pll cycle after the reset. In mode_a the mode control then releases
``core_hold`` and the core starts on clk_pll as it would without the hold. In
mode_b it makes a switch to clk_la first, with the core held, so the core never
runs on clk_pll. In the bench run core_reset_b its first cycle, on clk_la,
comes 175 to 182 ns after rst_core_n rises.

The mode control is ready once it finds the mode equal to ``mode_sel`` with
the core released, and its ready flag stays high until the next rst_core_n.
That takes one clk_pll cycle after the reset in mode_a and 150 to 165 ns in
mode_b. Until then the link A side takes its mode from ``mode_sel`` through a
synchronizer of its own, and the status register is held in reset, so neither
of them sees the reset value of the mode register. After the ready flag rises
the link A side follows the mode register again, two clk_la edges behind it.

Resets
------

Each domain has its own asynchronous active-low reset, asserted at once and
released by a two-stage synchronizer in its domain (``ldb_reset_sync``). The
status block's clk_pll copies of a domain's error toggles (see Status) are
cleared with that domain, so the reset pin of each domain also has a
synchronizer on clk_pll for them. The core domain's one takes rst_core_n
together with ``core_hold``, as the core's own does. Every flop therefore
leaves reset on an edge of its own clock. In shift mode ``test_mode`` holds
every synchronized reset inactive.

.. list-table::
   :header-rows: 1

   * - reset
     - resets
     - effect on the other domains
   * - rst_la_n
     - link A receiver, link A delay, deskew read side, merge, configuration
       receiver, line buffer write side
     - sts_lock[0] falls. In mode_a link B keeps writing into the deskew FIFO,
       which fills and sets sts_err[2]. The core sees the writer go away, finishes any line
       packet it is sending, and sends no further line until the frame start
       after link A is out of reset. A configuration write in flight is
       either written once, if the core had already taken the request, or
       dropped. It is never written twice and never with other data.
   * - rst_lb_n
     - link B receiver, deskew write side
     - sts_lock[1] falls. In mode_a the odd pixels are replaced by zero and
       sts_err[2] is set, until link B is locked again and a line start
       realigns the two links.
   * - rst_core_n
     - line buffer read side, packetizer, register file, mode control, clock
       switch, activity detectors and status
     - All registers return to their defaults, ``ppi_req`` and
       ``ppi_clk_req`` fall, and output restarts at the next frame start. A
       configuration write whose request is still raised when the core leaves
       reset is acknowledged without being written, so a write already made
       before the reset is not repeated, and one not yet made is dropped. In
       mode_b the link A side keeps mode_b throughout (see Mode switch), so a
       pulse of any length, released at any point of the video, sets no
       flag, with link B held in reset or running.

A configuration request raised within two core cycles after the core leaves
reset (two core cycles after rst_core_n rises in mode_a, and after the switch
to clk_la in mode_b) may also be acknowledged without a write, because the
request's synchronizer cannot tell it from a request raised across the reset. The host therefore writes its
settings only after rst_core_n has ended. A packet takes 40 link cycles, so a
packet started after the release raises its request well outside that window.
Releases 1.2 and 2.0 behave alike here.

No port accepts a transfer while the logic behind it is in reset. The samples
of a link in reset are ignored, and ``ppi_ready`` is ignored while the core is
in reset. The first transfer after a reset ends is accepted normally: a link
starts its lock search on the first word after its reset, and the PPI stage
accepts ``ppi_ready`` from the first core cycle after its reset.

Front-end interface
-------------------

Each link has five lanes: data lanes 0 to 3 and the clock lane 4. Each link
cycle the front end delivers 28 samples of every lane, which is one 7-bit word
sampled at four times the bit rate. Lane l uses sample bits ``28l`` to
``28l+27`` of ``la_smp`` (or ``lb_smp``), and sample ``s`` of a lane is bit
``28l+s``. Sample 0 is the earliest in time, and sample ``s`` is taken a
quarter bit after sample ``s-1``.

Each lane gets a 5-bit fine delay code on code bits ``5l`` to ``5l+4`` of
``la_code`` (or ``lb_code``). The code delays every sample of the lane by
``code / 32`` of a sample interval, so 0 is the earliest and 31 the latest
sampling. A code that the block drives after rising edge ``n`` of the link
clock is applied by the front end to word ``n+3`` and later words. Word ``m``
is the set of samples that are valid at the pins from 5.4 ns to 14.1 ns after
rising edge ``m`` at the clock pin.

The lanes of a link may be skewed against each other by less than half a bit
(two samples), and each lane's edge jitter counts inside that half bit. Every bit edge may also move from its place by up to 1/8 bit
either way (edge jitter, peak on each edge). With jitter, a data lane's skew
from its clock lane plus twice the peak jitter must stay within 7/16 bit, so
5/16 bit of skew is allowed at 1/16 bit of jitter and 3/16 bit at 1/8 bit (see
Aligner). Link B may be skewed against link A by up to ``DESKEW_DEPTH/2``
pixels either way.

Bit order and mapping
~~~~~~~~~~~~~~~~~~~~~

Bit slot 0 of a word is sent first. On the clock lane the aligned word is
``1, 1, 0, 0, 0, 1, 1`` in slots 0 to 6. The data lanes carry:

.. list-table::
   :header-rows: 1

   * - lane
     - slot 0
     - slot 1
     - slot 2
     - slot 3
     - slot 4
     - slot 5
     - slot 6
   * - 0
     - R0
     - R1
     - R2
     - R3
     - R4
     - R5
     - G0
   * - 1
     - G1
     - G2
     - G3
     - G4
     - G5
     - B0
     - B1
   * - 2
     - B2
     - B3
     - B4
     - B5
     - HS
     - VS
     - DE
   * - 3
     - R6
     - R7
     - G6
     - G7
     - B6
     - B7
     - RES

HS, VS and DE are active high. RES is the reserved bit that carries
configuration packets on link A.

Phase picker
------------

Each lane has a phase picker (``ldb_phase_picker``). It chooses which of the
samples to keep (the coarse select), and it drives the lane's fine delay code.
Both are steered by early and late votes counted from the transitions between
adjacent samples.

Pipeline
~~~~~~~~

Rising edges of the link clock are numbered as the words are.

#. Word ``n`` is captured on the falling edge of the link clock after edge
   ``n``, about 8.9 ns after the pin edge, which lies inside its valid window.
#. At edge ``n+1`` word ``n`` moves to the current word register, and word
   ``n-1`` to the previous word register.
#. At edge ``n+2`` the picked bits and the vote of word ``n`` are registered.
#. At edge ``n+3`` the vote of word ``n`` updates the code, the hysteresis
   counter or the select.

The vote-to-select loop is therefore three link cycles from a word at the pins
to the select that picks a later word, inside the four-cycle bound.

Picking
~~~~~~~

The select ``sp`` runs from 0 to 27 and resets to 14. With the previous word's
samples as ``X[0]`` to ``X[27]`` and the current word's as ``X[28]`` to
``X[55]``, bit ``k`` of the picked word is ``X[sp + 4k]``, for ``k`` from 0 to
6. Stepping ``sp`` up from 27 makes it 24, and stepping it down from 0 makes
it 3. Each of these is a bit slip of one bit later or one bit earlier, and is
reported to the aligner with the first word picked at the new select.

Voting
~~~~~~

Gap ``i`` of word ``n`` (``i`` from 0 to 27) lies between sample ``i-1`` and
sample ``i``, where sample -1 is the previous word's sample 27. A gap holds a
transition when the two samples differ. With ``p = sp mod 4``, gap ``i`` is of
class ``d = (i - p) mod 4``:

* class 0 (just before a picked sample) and class 3 (1.5 samples before the
  next picked sample) vote to sample later;
* class 1 (just after a picked sample) and class 2 (1.5 samples after it)
  vote to sample earlier.

The word's vote is *later* if it has more later transitions than earlier ones,
*earlier* in the opposite case, and none when they are equal.

Loops
~~~~~

The code resets to 16, the hysteresis counter ``h`` to 0, and a hold-off
counter to 5. At every rising edge exactly one of these applies, in this order:

#. The aligner loads the picker (see below): ``sp`` and the code take the
   clock lane's values, ``h`` becomes 0 and the hold-off becomes 5.
#. The hold-off is above 0: it counts down by one and the vote is discarded.
#. The vote is *later*. If the code is below 31 it steps up by one and ``h``
   becomes 0. If the code is 31 and ``h`` is below 3, ``h`` steps up. If the
   code is 31 and ``h`` is 3, ``sp`` steps up, the code becomes 16 and ``h``
   becomes 0.
#. The vote is *earlier*: the same, downwards, with code 0 and ``h`` of -3.

During an escape from an edge (next section) a word may vote *later* in place
of its own vote.

Because every fine step clears ``h``, a coarse move needs four saturated votes
in the same direction with no fine step between them. A lane without jitter
whose eye centre lies on a sample boundary (half a code step past code 31, for
example) gets such votes on either side of it, so its picker moves its select
back and forth by coarse moves and never settles.

Every change of the code, whether a fine step or the recentring after a
coarse move, sets the hold-off to 5. The next vote used is then that of the
first word sampled with the new code, because a code driven after edge ``c``
reaches word ``c+3``, whose vote is applied at edge ``c+6``. The fine code
therefore never wraps, and the code and the select never move on the same
word. A coarse move takes about half a sample net, since the code returns from
31 (or 0) to 16.

Tracking never stops, so the picker follows slow phase wander after lock.

Edges at the picked sample
~~~~~~~~~~~~~~~~~~~~~~~~~~

The vote has two points of balance. At the eye centre the edges fall into
classes 2 and 3, and jitter makes the picker dither there, which is what we
want. With the picked sample on a bit edge, the edges fall into classes 0 and 1,
which vote later and earlier as often as each other, so jitter alone would walk
the code about the edge for hundreds of words, and the bits picked there are
random. The picker therefore takes three facts from every word besides its
vote: whether it has transitions in both class 0 and class 1 (it *straddles*
the sample), whether it has any in class 0 or 1 (*near*), and whether it has
transitions only in classes 2 and 3 (*clear*).

A straddling word starts an *escape*. While the escape lasts, or when the word
straddles, a near word votes *later* whatever its counts. The escape ends with
the first clear word. So a sample on an edge always leaves it towards later
samples, and keeps going until the edges lie more than a sample behind it,
from where the ordinary vote carries it to the eye centre. Only words whose
votes the loop takes (outside the hold-off) change the escape, and a load or a
reset clears it.

The picker is *settled* once a word has had transitions in both class 2 and
class 3, or a fine step has gone the other way from the one before it, since
the last coarse move, load or reset. Either shows the sample within the peak
jitter plus one code step (1/128 bit) of its eye centre. A coarse move clears
it, because the recentre to code 16 can leave the sample up to 17/128 bit off
the centre for a while.

The class boundaries lie a sample (1/4 bit) from the picked sample, so the
escape and the settled flag need edge jitter under 1/4 bit. Tracking needs less.
With dual-Dirac jitter the dither at the eye centre spans the peak jitter, and
a coarse move can add 17/128 bit to it, so an edge stays clear of the picked
sample only while the peak jitter is under 23/128 bit. The pickers are
specified for 1/8 bit. In the bench's picker runs, with every edge 1/16 or 1/8
bit early or late at random and clock edges at 32 phases 1/32 bit apart, the
clock picker lay within the jitter plus 1/16 bit of an edge for at most 160
link cycles after a reset at 1/16 bit of jitter and 154 at 1/8 bit.

A data picker runs from reset as the clock picker does until the aligner first
loads it, so it can start on an edge and escape too. The load puts it at the
clock picker's sample, and the skew rule of the front-end interface keeps the
lane's edges more than the peak jitter from that sample (see Aligner), so a
data picker does not straddle while its link stays locked. The end of a data
picker's escape therefore shows only between a reset and the lock, when an
edge comes up to the sample from the later side and must get an *earlier*
vote. With dual-Dirac jitter every sample within the peak jitter of the eye
centre votes earlier as often as later, so the picker does not follow a wander
inside that band, and at 1/8 bit the next edge turns near as soon as the
sample lies 1/8 bit late. The bench run picker_clear puts the data lanes'
edges on the reset sampling point at 1/8 bit of jitter, with the clock lane
22/128 bit earlier. From 250 link cycles after each reset the data lanes move
44/128 bit earlier against the clock lane, 1/128 bit every four link cycles,
so the skew stays within the 3/16 bit allowed at that jitter. In seeds 1 to 30
every data picker escaped after each of the six resets of its link, and after
the escape had ended and before the lock it took 4 to 30 near words whose own
vote was *earlier* or none.

Aligner
-------

The aligner (``ldb_link_aligner``) keeps, for each lane, a 21-bit window of
its last three picked words in time order, and a rotation ``r`` from 0 to 14
that selects window bits ``r`` to ``r+6`` as the lane's aligned word.

The search starts 512 link cycles after the link's reset, so that the clock
picker has left any edge and reached its eye before its select is copied into
the data pickers. Up to 600 link cycles after the reset a lock also waits until
the clock picker is settled (see Phase picker), and from then on it no longer
waits. A relock after a loss of lock searches at once, and waits for the
settled flag only before that point. While unlocked the
aligner compares window bits ``r`` to ``r+6`` of the clock lane, for ``r``
from 7 to 13, with the clock pattern. When the same rotation (moved
by the clock lane's slips, modulo seven) matches on four consecutive words, the
link locks. A slip that moves the candidate from 7 to 6 or from 13 to 14
continues the count at 13 or 7.
The lock rotation is the matching one, less 7 if it is 11 or more, so that it
lies between 4 and 10. A lock waits while the clock picker's select has just
wrapped and its slip has not reached the aligner, because the data pickers
would otherwise take the new select with the old rotation and land one bit
off. Every lane takes the lock rotation, and the four data
pickers are loaded with the clock picker's select and code, so that every data
lane restarts its tracking at the clock lane's sample. A data picker's slip
reaches the aligner one cycle after the move that makes it, so a slip flag in
the cycle after a load belongs to a word picked at the select that the load
replaced. The aligner takes no data lane's slip in that cycle, for its window
or its rotation, so every data lane keeps the lock rotation (bench runs
lock_slip_later and lock_slip_earlier). Because the lane skew
is under half a bit, each data lane then settles on the bit that belongs to
the same word as the clock lane.

A link therefore locks at the 518th rising edge of its clock after its reset
ends (two edges of reset synchronizer, 512 words of wait and four matching
words), which is 6.98 us at 74.25 MHz, when its clock picker has settled by
then, and by the 603rd edge (8.12 us) in every case. sts_lock follows within
three clk_pll cycles. In the bench's picker runs sts_lock rose within 586 link
cycles of the reset at 1/16 bit of jitter. A clock picker that never settles
(see Loops) locks at the 603rd edge.

At a settled lock the clock lane's sample lies within the peak jitter plus
1/128 bit of its eye centre. A data lane starts at that sample and needs its
own peak jitter to spare inside its eye, which gives the rule of the front-end
interface: skew plus twice the peak jitter within 7/16 bit, which leaves
7/128 bit. A lock at the 603rd edge can leave the clock lane's sample up to
17/128 bit off its centre, and the skew must then stay under 47/128 bit less
the peak jitter. Without jitter this is the only case in which a skew under
half a bit is not enough.

While locked, a slip of one bit later raises that lane's rotation by one, and
a slip of one bit earlier lowers it. The link unlocks, and reports an error,
when the clock lane's aligned word differs from the pattern on four
consecutive words, or when a rotation leaves 0 to 14.

The unpacked pixel (RGB, HS, VS, DE and RES, as in the mapping table) is valid
from the tenth cycle after lock until the link unlocks or is reset. The delay
covers the loaded code, which reaches the data lanes' samples three words
after the load, and the picked words already in the window. The RGB bits
load only from an aligned word with DE high (see Power), so they hold the
line's last pixel through blanking.

Deskew FIFO
-----------

The deskew FIFO (``ldb_deskew_fifo``) moves link B pixels into the clk_la
domain. ``DESKEW_DEPTH`` (D) is even, from 16 to 64. L is 3, the bound in
link cycles on a pointer's synchronization. A pointer step is made one edge
after the pixel that causes it, and the other side's two synchronizer stages
pass it on, the first of them up to one cycle after the step.

* Link A passes a fixed delay of D/2 + L + 1 link cycles. A stage of the
  delay takes its pixel only when the stage before it holds a valid pixel with
  DE high (see Power), and its control bits move on every cycle, so the pixel
  is current wherever the control shows DE.
* Link B writes every valid pixel with DE high, marked as a line's first when
  DE was low in the cycle before.
* The FIFO has N = D + L + 3 entries. Both sizes are derived below.
* Its pointers count through the 2N central states of a reflected Gray code
  (from ``2^(k-1) - N`` to ``2^(k-1) + N - 1``, with ``2^k`` the smallest power
  of two of at least 2N). The two end states differ in one bit, so every step,
  the wrap included, changes one bit. The entry is the state's offset modulo N.
* The write side's fill is its state less the synchronized read state, plus
  2N where the write pointer has wrapped and the read pointer has not, and a
  fill of N is full.

The read side pairs one link B word with each delayed link A pixel that has DE
high, in mode_a only. A line starts with a valid pixel with DE high after a
valid pixel with DE low, on either link.

* When the delayed link A starts a line and the FIFO's head is a line's first
  word, the line is read in order, one word per link A pixel.
* When the head is not a line's first word at that time, or the FIFO is
  empty, the line's link B pixels are zero, sts_err[2] is set, and the read
  side flushes the FIFO (its read pointer takes the synchronized write
  pointer) and then waits for a line's first word at the head.
* A line's first word that reaches the head inside a link A line is not read.
  That pixel and the rest of the line are zero, sts_err[2] is set, and the
  word waits for its own line start.
* A first word that waits at the head outside a line for more than N cycles
  is stale. sts_err[2] is set and the FIFO is flushed.
* A read that finds the FIFO empty inside a line gives zero, sets sts_err[2]
  and flushes.
* A write that finds the FIFO full is dropped and sets sts_err[2] (in mode_a
  only, see Status). When a write finds it full and a read finds it empty at
  once, both rules apply.
* The FIFO is held flushed in mode_b, while either side is in reset and while
  the write side's reset is seen on the read side. Flushing, not hunting word
  by word, is used because link B writes one word a cycle, so a hunt could
  never catch up.

A flush moves the read pointer by more than one state at once, so for one cycle
the write side can see a mixed pointer and may drop one write as full, which
sets sts_err[2]. A flush always follows an error that is already flagged, and
the next line start realigns the links. Every other pointer step changes one
bit, which assertions in the FIFO check in every simulation.

Sizes
~~~~~

The front-end interface bounds the skew between the words as each clock lane
frames them, that is the link clock edge plus the place of the word boundary
in the samples. A receiver hands its pixels on at its own clock edges, so a
word leaves it up to one cycle later than its framing alone would place it,
depending on where the boundary lies in the samples, and the two links need
not be delayed alike. Let link B's first pixel of a line leave its receiver
s link cycles after link A's first pixel, with s negative when link B leads.
Then -(D/2 + 1) < s < D/2 + 1. Counted in clk_la edges from link A's pixel
leaving its receiver, the pixel enters the delay at edge 1, and the read side
decides on it one stage before the delay's end, in the cycle after edge
DELAY - 1, where DELAY is the delay in link cycles.

With link B lagging, its first word is written at the clk_lb edge after it
leaves the receiver, and the read side sees the write pointer's step after a
clk_la edge at most s + L cycles after link A's pixel. That edge is a whole
number of cycles after link A's pixel and s + L < D/2 + L + 1, so it is edge
D/2 + L at the latest. The decision after edge DELAY - 1 sees the word when
DELAY = D/2 + L + 1.

With link B leading, the read side starts at edge DELAY, and the write side
sees each read through its own two synchronizer stages, up to L cycles late.
Until the first read shows, the write side counts every word written as held,
which is at most DELAY - s + 1 words, rounded down. After that both sides move
one word a cycle and the count stays. A write is dropped when the count
reaches N. The count is less than DELAY + D/2 + 2, so N = DELAY + D/2 + 2
entries, which is D + L + 3, hold every word. Inside the skew window a first
word then waits at the head for at most D + 1 cycles.

.. list-table::
   :header-rows: 1

   * - D
     - link A delay (link cycles)
     - entries N
   * - 16
     - 12
     - 22
   * - 64
     - 36
     - 70

The bench's runs deskew_window_64 and deskew_window_16 take link B to both
ends of the window and to points inside it, at every quarter-word place of
each link's word boundary. The runs deskew_wrap_16 and deskew_wrap_40 start
lines on each of the 2N pointer states, so that a line's words meet the wrap
at every place.

A link that loses lock without a reset leaves the pixels of that line
undefined from that point. In mode_a the odd pixels then stay undefined, and
sts_err[2] may be set, until the second line start after both links are
locked again. When link A loses lock inside an active line, the merge sees DE
fall while the pixels are not valid and ends that line twice. The line buffer
then either reports an overrun (sts_err[3]) or holds one line more, which the
next line event of the same frame sends as a pixel packet, also in the burst
of a blank line.

Pixel merge
-----------

The merge (``ldb_pixel_merge``) packs four pixels into a 96-bit word, pixel
``4w+i`` in bits ``24i`` to ``24i+23`` of word ``w``, with red in the top byte
of each pixel. In mode_a each delayed link A pixel is followed by its paired
link B pixel, so a word takes two link cycles. In mode_b it takes four. A line
must have a multiple of four pixels, and a partial word at the end of a line is
dropped. The merge also marks the line start (the delayed link A's HS rising,
after a valid cycle with HS low) with the VS level at that time, and the line
end (DE falling). The word register shifts only with a valid pixel with DE
high (see Power). The slot count restarts whenever DE is low, so a word that
reaches the line buffer holds that line's pixels alone.

Line buffer
-----------

The line buffer (``ldb_line_buffer``) is a ring of three lines. Line bank
``k`` is three SRAMs (``ldb_sram_2p512x32``) side by side, slice ``s`` holding
bits ``32s`` to ``32s+31`` of each word at one of 480 addresses. Port A writes
on clk_la and port B reads on clk_core. Every SRAM input is launched from a
falling-edge flop, and every read data bit goes straight into a rising-edge
flop, so read data is available two core cycles after the read request. Each
SRAM also registers its own copy of the bank select beside its read flops and
gates its 32 data bits with it, and the line buffer ORs the three banks. We
keep nine copies because a single select per bank, driving 96 bits across the
SRAM array, missed setup by 0.112 ns in route run 2. The bit masks are tied
high, BIST is tied off and the delay inputs are tied to 1, as the SRAM's
datasheet requires. In shift mode every memory is disabled.

Lines are handed over by two 3-bit Johnson counters (six states in the order
000, 001, 011, 111, 110, 100, bank = state index mod 3), one written by each
side and synchronized into the other, so each step changes one bit.

* The writer writes each word at the next address of its bank and, at the line
  end, steps its counter, unless the reader is armed and the step would make
  the writer three lines ahead of it. It then keeps its counter, so the next
  line overwrites the same bank, and sets sts_err[3]. Words past address 479
  are dropped and set sts_err[3]. The reader's armed flag reaches the writer
  through a synchronizer, so a core reset or a mode switch never makes the
  writer report an overrun.
* Each line start is sent to the core as a toggle with the VS level held
  beside it. The core turns it into a line event one cycle after it sees the
  toggle change, and drops it if the link A side went into reset in that
  cycle, because that reset also clears the toggle.
* At each frame start (a line event with VS high after one with VS low), the
  reader loads its counter from the synchronized write counter and is armed.
  The last VS level resets to high, so the first frame start after a reset
  needs a line with VS low before it. The reader is disarmed by its own reset
  and whenever it sees the link A side in reset. A line is available while
  the reader is armed and the two counters have differed for two cycles
  running, which hides the one cycle of a mixed synchronized count during a
  link A reset. The reader never reads the bank being written. The frame
  start also goes to the register file, a cycle ahead of its line event, for
  the commit point (see Configuration).
* A read request is served even when no line is available, so the core can
  finish a line that it started before link A went into reset, and every
  line done steps the read counter.
* A frame start that arrives while a line is being read (between its first
  read request and its line done) is applied when that line is done, so the
  reader never changes bank inside a line.

The horizontal blanking may be as short as one link cycle: DE may fall one
link cycle before the next HS rises.

A frame must have at least one line with VS low between its last active line
and the next VS line, because that line's event carries the last active line
and the frame start reloads the reader.

A line that is cut short by a mode switch or a reset therefore never shifts
later frames, because every frame starts from the writer's count.

DSI packetizer
--------------

The packetizer (``ldb_dsi_packetizer``) sends one HS burst for each line
event, working from the register file's burst copy and, for the command table,
from its shadow copy. The burst holds, in order:

#. The start packet: VSS on a frame start, VSE on the first line with VS low
   after a VS line when sync pulses are enabled, and HSS otherwise.
#. With sync pulses enabled, a blanking packet of HSA payload bytes, then HSE.
#. On a frame start, with the command table enabled, CMD_COUNT short packets
   from the command table.
#. In mode_b, a blanking packet of HBP_B payload bytes.
#. When a line is available, the pixel packet of that line: 3 x HACT bytes,
   with HACT from HACT_A or HACT_B. In mode_b, when no line is available, a
   blanking packet of the same length keeps the burst length fixed.

No burst is sent after a reset until the first frame start, which is found by
the same rule as the line buffer's (the last VS level resets to high). When a
line event is taken, the burst copy takes registers 0 to 7 from the shadow
(see Configuration) before that burst is built, and the line buffer's line
available flag is read once for each burst, after that load. The first byte
reaches the PPI six to ten core cycles after the line event. At the pins, with
no burst running, the first ``ppi_req`` comes D/2 link cycles plus 0.21 to
0.27 us after HS rises at link A's pins in mode_a. In mode_b it comes D/2 +
24, D/2 + 25 or D/2 + 26 link cycles after the rising clk_la edge of the link
A word in which HS rises, counted to the first rising clk_la edge at
which ``ppi_req`` is high (56, 57 or 58 at D = 64, and 32, 33 or 34 at D =
16), or D/2 + 23 to D/2 + 25 counted to the edge that raises it. The value is
set by the lock's word alignment and stays while the link stays locked. The
bench's stream_b run, which counts from the word's samples at the pins to the
change of ``ppi_req``, reads 54.00 link cycles at D = 64 and 30.00 at D = 16
(11 bursts each, on the RTL of commit 1c63115). With video
disabled (CTRL bit 0 low) no burst is sent, an available line is released
without being read, and a pending commit is still loaded at each frame start,
so a committed write can enable video again. ``ppi_clk_req`` follows the
video enable of the burst copy, so it changes only between bursts. HACT is
taken as a multiple of four (bits 10 to 2), and a CMD_COUNT above 28 sends 28
entries. A line event that arrives during a burst is kept and taken when the burst ends; a second one that arrives then is
lost and sets sts_err[3]. A lost event does not change the VS level from which
the next frame start is found.

The bytes of a burst are spread over four lanes in mode_a and three in mode_b,
byte ``i`` on lane ``i mod N`` in the ``i div N``-th cycle of the burst. The
PPI handshake and the packet formats are in the interface description.

With the default registers a mode_a line burst is 4 + 5766 = 5770 bytes, or
1443 core cycles (12.0 us, against a 14.8 us line), and a mode_b line burst is
4 + 778 + 3846 = 4628 bytes, or 1543 core cycles against a 1650-cycle line.
The bytes per cycle that carried any byte are then 3.9986 in mode_a and 2.9994
in mode_b.

Configuration
-------------

The configuration receiver (``ldb_cfg_rx``) takes link A's RES bit in every
valid link A cycle with VS high and DE low, and hunts for configuration
packets in that bit stream. The start byte must arrive in eight consecutive bit
cycles, and any cycle without a bit, as well as the end of every packet,
restarts the hunt. A good packet is passed to the register file in
clk_core over a four-phase request and acknowledge handshake, with the address
and data held in registers that no reset clears while the request is raised. A
running core completes the handshake in about ten link cycles, inside one
40-bit packet, so packets sent back to back are all written. A request that
rst_la_n clears within about one link cycle of raising it is dropped, and any
later one has already been taken by the core and is written once.

The register file (``ldb_regfile``) holds 64 16-bit registers, a shadow copy
of them and a burst copy of registers 0 to 7. Writes go to the main
registers, and the packetizer reads only the two copies. The shadow takes the
whole main file at a frame start's commit point, and only when a commit is
pending. A write to CTRL with bit 15 (COMMIT) high sets the commit flag, a CTRL
write with the bit low leaves the flag as it is, and the load clears it. The
host writes its settings in any order and CTRL last, with COMMIT high, so every
frame is built either from the set committed before or from the whole new
one.

The commit is needed because a group of writes can span a frame start. Each
packet takes 40 link cycles, so a rewrite of all 64 registers takes 2,560 link
cycles (34.5 us), more than two mode_a lines of 14.8 us. A host that starts
such a group in the last VS line of a frame ends it in the VS lines of the
next, and without the commit that frame would be built from a mix of old and
new values.

The commit point is the cycle of the frame start's line event, a cycle after
the line buffer signals it. It does not wait for the packetizer, whose burst
in progress ``ppi_ready`` can hold for any time, so it comes a fixed number of
link cycles after VS rises at link A: 44.1 to 45.7 in mode_a and 47 to 48 in
mode_b, of which 36 are link A's delay in the deskew FIFO. The load takes the
main file as it is then, so a write that lands after a commit but before the
commit point is loaded with the committed set. A write in the same core cycle
as a load is not seen by that load. If that write is a commit, it stays
pending for the next frame start. A packet takes 40 link cycles, so a group
that starts 2 link cycles after VS rises lands its first write at least 6 core
cycles after the commit point in mode_a and 3 in mode_b, and the interface
description (Programming sequence) lets the host start its next group there.

The packetizer reads the settings of registers 0 to 7 from the burst copy,
which takes them from the shadow at each line event that the packetizer
takes, so a burst in progress keeps them across a commit point. An event that
waited behind a burst takes them at once, and an arriving event a cycle later,
after the load of its own frame start. Only a frame start burst reads the
command table, and it reads it from the shadow as it sends it. Without a lost
line event every burst of a frame has started before the next commit point,
because a burst that is still waiting when the next frame start arrives makes
the packetizer lose that frame start, and a frame start burst still running at
the next one means that an event in between was lost. A lost event sets
sts_err[3], and only then can the waiting burst or a late frame start burst's
command packets take the next set.

rst_core_n and the core hold of a mode switch return the main registers and
both copies to their defaults and clear the commit flag. The first frame after
a reset is therefore built from the defaults, or from a set committed before its
frame start, and the host must write and commit its whole set again. A write
that rst_la_n drops is missing from the next committed set, and a dropped
commit leaves its group waiting in the main registers for the next commit, so
the host repeats a group that was in flight during a link A reset.

Status
------

``sts_lock`` and ``sts_err`` are registered on clk_pll, which runs in every
functional mode. sts_lock[0] is high while link A is locked and clk_lb or
clk_la (as the bit's link) is not dead, sts_lock[1] likewise for link B in
mode_a. A lock bit falls within ten clk_pll cycles of its link clock stopping.
After rst_core_n rises, sts_lock shows each locked link again within 12 clk_pll
cycles in mode_a and within 28 in mode_b, where the status waits for the mode
control (7.5 to 8.5 and 22.5 to 23.5 cycles in the bench's runs resets,
core_reset_b, clock_stop and stream_b).
sts_err bits are set by the events named in the interface description and
stay set until rst_core_n. Each event flips a toggle in its own domain, which
passes a two-stage synchronizer into clk_pll. An edge detector compares the
synchronized toggle with its value one cycle earlier and registers the result
in a flop of its own, and that flop sets the sts_err bit on the next edge.

A domain reset clears the toggle and its clk_pll copies (the synchronizer, the
earlier value and the edge detector's flop), so a reset of a domain never
reads as an error. The copies take the domain's reset pin through their own
synchronizer on clk_pll (see Resets). The reset reaches the copies over
separate nets, so while it is asserted the comparison can differ for a moment,
but the edge detector's flop is cleared by the same reset and sts_err never
samples the comparison itself. The bench run link_reset_skew clears either
copy 500 ps after the other, with a clk_pll edge in between, and checks that
the lone link reset sets no flag.

No event after a reset is lost. The copies leave reset on the second clk_pll
edge after the reset pin rises and sample the toggle from the third, at most
25 ns after the pin. The domain leaves reset on the second edge of its own
clock, an error flop can pulse on the third and the toggle flip on the fourth.
A flip back needs a fifth edge, at least four cycles of the domain's clock
after the pin (33 ns for the core in mode_a, 54 ns for a link), so the copies
always see the first flip.

The status register itself leaves reset with the mode control's ready flag (see
Mode switch), so after rst_core_n every event is judged by the mode that the
block is in, and in mode_b sts_lock[1] stays low.

Link B is idle in mode_b, so its own events set no flag
there. These are the aligner's loss of lock and lane range events (sts_err[1])
and a write that finds the deskew FIFO full (the write-side part of
sts_err[2]). Their edge detectors mask them with the clk_pll mode register of
the mode control, the same bit that holds sts_lock[1] low in mode_b. Link A,
the deskew read side, configuration, line buffer and packet events are
counted in both modes.

Window at a switch
~~~~~~~~~~~~~~~~~~

The mode register changes 12 to 14 clk_pll cycles after the ``mode_sel``
pin, and the status block uses its new value (in sts_lock[1] and in link B's
edge detectors) from the next edge on. The
spread comes from the phase of clk_la against clk_pll, because
both switches wait for the clk_la enable chain (it turns on for mode_b and off
for mode_a). Counted in rising clk_pll edges after the pin change:

.. list-table::
   :header-rows: 1

   * - switch
     - core_hold rises
     - mode register changes
     - status uses the new mode
   * - to mode_b
     - 3
     - 12 to 14
     - 13 to 15
   * - to mode_a
     - 3
     - 12 or 13
     - 13 or 14
   * - to mode_a, clk_la dead
     - 3
     - 6
     - 7

``core_hold`` falls on the edge after the mode register's, and the deskew
read side takes the new mode on the second clk_la edge after the mode register
changes. These counts come from simulations at 270 phases of clk_la in each
direction. A synchronizer whose input changes close to its clock edge can
resolve a cycle late. At the clk_la crossings that looks like a nearby clk_la
phase, which the spread already covers, so only the ``mode_sel`` synchronizer
adds a cycle: the mode register changes by the 15th edge and the status
block uses the new mode by the 16th. The host allows 18 clk_pll cycles
(150 ns) to keep a margin.

A link B event flips its toggle one clk_lb edge after the aligner or the FIFO
write side sees it. The toggle passes two synchronizer stages to the edge
detector, whose flop takes it two clk_pll edges after the edge that first
captures it and judges it by the mode that the status block uses at that
edge. The flag is set one edge later. With M the edge on which the mode
register changes:

.. list-table::
   :header-rows: 1

   * - switch
     - recorded
     - dropped
   * - to mode_b
     - toggle captured on edge M-2 or earlier
     - toggle captured on edge M-1 or later
   * - to mode_a
     - toggle captured on edge M-1 or later
     - toggle captured on edge M-2 or earlier

In time, an event seen by link B more than one clk_lb cycle and two clk_pll
cycles (30 ns) before the mode register changes is judged by the old mode, and
a later one by the new mode. Near that boundary the synchronizer decides, so
an event there can fall either way. For example, a loss of lock in mode_a
because the source stopped before the host changed ``mode_sel`` is recorded,
and a loss of lock in mode_b up to 30 ns before the switch back to mode_a is
recorded too.

The FIFO needs no extra rule at the switch back. While clk_la runs in mode_b
the read side is held flushed, its read pointer taking the write pointer every
clk_la cycle, so the write side sees at most a few words and the FIFO never
fills. The read side leaves its hold one clk_la cycle after it takes mode_a,
flushes once and hunts for a line's first word.

A switch made in the order of the integration notes (section Mode switch) sets
no flag, which the bench's clock_stop run checks in each direction. In that order the video of both links changes format at the
``mode_sel`` change, in link A's vertical blanking. An rst_core_n pulse in
mode_b is no switch, because the link A side and the status keep mode_b across
it (see Mode switch), and the bench runs core_reset_b and core_reset_b_link_b
check that it sets no flag. Three cases still set a flag:

* A link B that carries the mode_a video while the block is still in mode_b
  makes line events that a mode_b line cannot take, and sts_err[3] is set.
* A switch to mode_a that lets the read side leave its hold between link B's
  line start and the delayed link A's line start (a window of about D/2 + 4
  link cycles plus link B's lead, in every active line) flushes that line's
  first word. The line's link B pixels are zero and sts_err[2] is set by the
  read side. A switch in the vertical blanking never meets the window.
* If clk_la has stopped in mode_b while link B sends pixels with DE high, the
  FIFO fills, because the read side no longer runs. The full writes are masked
  in mode_b, but after a switch to mode_a they set sts_err[2] until clk_la
  runs again and the read side has flushed the FIFO.

A link B that is stopped or reset in mode_a, or started only after the switch
to mode_a, sets sts_err[2], as described under Resets and Deskew FIFO. A
stopped link clock sets no sts_err[0] or sts_err[1], because its aligner no
longer runs, and its lock bit falls instead.

Scan
----

There are 16 scan chains on clk_tst, with ``sg13g2_sdfrbp_1`` scan flops,
stitched by location after the first global placement, of at most 469 flops
each (7,504 flops in 16 chains of 469 in route run 4). Every flop is scanned except those of the clock hub (the switch, the
activity detectors, the mode control and the hub's own synchronizers). In the RTL, ``scan_in``
is not read and ``scan_out`` is tied low.

A rising-edge flop ahead of a falling-edge flop in a chain would pass its
captured bit on before it is shifted out, so that bit would be lost at unload.
The falling-edge flops (the sample capture flops and the SRAM input flops)
therefore come first in their chains, each such chain behind one scan-only
rising-edge head flop that takes scan_in. The head flop holds its own value
outside shift and adds no shift cycle, because the falling-edge flop behind it
takes the same bit half a cycle later. A chain that starts with falling-edge
flops continues with rising-edge flops of the same tree, and the chains then
fill tree by tree (clk_la, clk_lb, clk_core, clk_pll), with a lockup latch
(``sg13g2_dllrq_1``) wherever a chain moves to another tree. No chain ends on
the first stage of a synchronizer.

In shift mode the SRAMs are disabled, so the 288 read data flops capture an
unknown value in a capture cycle and must be masked by pattern generation.
The hub's flops keep in test the values they had when test_mode rose, because
test_mode holds their resets off. The mode register gates sts_lock[1] and
link B's error terms, so test entry starts from a functional
reset with mode_sel low (integration notes, section Test and scan), and
pattern generation takes the mode register as 0.
The register banks' clock gates (see Power) use ``sg13g2_slgcp_1`` with
``scan_en`` on the test enable, so every gated flop takes each shift clock.

In the capture mode ``scan_en`` is an input timed against clk_tst, with an
input delay of 0 to 10 ns from the mean clock arrival. The 748 falling-edge
scan flops capture half a period after the rising edge at which ``scan_en``
may change, so their SE setup binds. The rising-edge flops and the bank gates
take the next rising edge, and their SE and SCE hold is checked against the
edge at which ``scan_en`` changes. The hub's flops keep the free-running
clocks with shift's bounds, and in capture they reach the status flops
(``sts_lock`` and ``sts_err[2:1]``) on clk_tst. That crossing carries nothing
during a pattern, because the tester holds the functional clocks still in test
and the mode register reads 0. No reset crosses in capture, since the reset
synchronizers take ``test_mode`` into their clear and their output, and the
status register's reset, the mode control's ready flag, is ORed with it.
The switch's clock gates and their matched copies use ``sg13g2_lgcp_1``,
because the hub is not scanned.

scan_en distribution
~~~~~~~~~~~~~~~~~~~~

scan_en drives 8,349 test enables: the SE pins of the 7,732 scan flops and
four head flops, and the SCE pins of the 613 bank gates. It reaches them through a buffer tree that the flow builds in a stage of its own,
after the clock trees and before the repairs that follow them. Until then the
net behind the port buffer stays unbuffered, and every repair leaves the built
tree alone. A repair may only pad a hold miss in front of a single test
enable, and the stage record counts such pads.

The window at a test enable follows from the capture constraints. scan_en may
change from 0 to 10 ns after the mean clk_tst arrival, so at the fast corner
the shortest path from the pin must outlast the sink's clock arrival less the
mean, plus the SE hold time and 0.05 ns of uncertainty. On release 2.1's
routed layout the latest clk_tst sink is 0.31 ns after the mean at fast, the
SE hold time is about -0.11 ns, and the flow's estimates fall about 0.05 ns
short of sign-off. For +0.085 ns of hold slack the shortest path must
therefore take 0.39 ns or more at fast. At slow the falling-edge flops capture
10 ns after the latest change, and setup with 1.2 ns of uncertainty leaves
about 8.3 ns, so the longest path may take up to 5.3 ns for +2.951 ns of
setup slack.

The tree is built bottom-up:

.. list-table::
   :header-rows: 1

   * - level
     - rule
   * - leaves
     - test enables grouped by place, at most eight to a ``sg13g2_buf_4``
       (Liberty's fanout limit), a group spanning more than 150 um split at
       its widest gap
   * - upper levels
     - the buffers of the level below grouped again by place, at most eight
       to a buffer, with spans of at most 400, 700, 900 and 1,100 um from the
       second level up, until one root buffer is left
   * - trunk
     - the port buffer at the south pin drives the root alone, since eight
       top buffers spread over the die would give its net a slew of about
       1.5 ns at typical
   * - delay
     - where the shortest path at fast is under 0.39 ns, one or two delay
       cells in front of the third-level buffer of that region, never in front
       of single pins
   * - sizes
     - a driver whose net is slower than 0.12 ns at typical at a test enable,
       or 0.7 ns at an upper level, takes the next size

8,349 sinks at eight a leaf need at least 1,044 leaves, and the span limit
adds a few more (1,059 on the release layout). One root over the fourth level's
buffers would span the die, and its net reached the farthest at 1.06 ns at
typical, so the fifth level is split at 1,100 um and six levels of buffers
end in the root. A test enable then sits seven cells from the pin with the
port buffer, the most that the plan allows (design review, Review of release
2.2, E1), so a delay cell would
break that bound; the release layout needs none. The 0.15 ns clock-pin target at typical holds at every test enable. It
cannot hold on the upper levels, whose nets run up to about a millimetre on
the default rule, at about 2 kohm and 0.17 pF a millimetre. Their aim is the
flow's 0.8 ns slew bound at slow. The tree's routes take the default rule.

Spare cells
-----------

The block carries spare cells so that a later functional change can be made
in the metal layers alone. The cells sit in clusters of one fixed mix, each
cluster belonging to one clock domain (clk_la, clk_lb, clk_pll or clk_core):

.. list-table::
   :header-rows: 1

   * - cell
     - count
     - use
   * - ``sg13g2_inv_2``
     - 2
     - inversion, or a buffer from the pair
   * - ``sg13g2_nand2_2``, ``sg13g2_nor2_2``
     - 1 each
     - any two-input gate with the inverters
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - AND-OR and OR-AND terms, such as an enable on a register's input
   * - ``sg13g2_mux2_1``
     - 1
     - a hold or a select in front of a register
   * - ``sg13g2_xor2_1``
     - 1
     - a parity bit, a compare or a toggle
   * - ``sg13g2_buf_4``
     - 1
     - a repeater for a long patch wire
   * - ``sg13g2_dfrbp_1``
     - 1
     - a register with asynchronous reset, clocked by the cluster's domain
   * - ``sg13g2_tielo``
     - 3
     - ties for the 20 inputs above, at most 8 each (Liberty's fanout limit)

The mix covers the fixes that a register-level change usually needs: a new
term in front of a register, a register of its own, and a wire that needs a
repeater. A cluster is 13 cells in two rows, 23.52 x 7.56 um.

A patch wire adds delay and load to the path that it joins, so each register
of a domain must have a cluster of that domain within 150 um in a straight
line. The clusters are placed by ``flow/spares.tcl`` after global placement. It finds each domain's registers
by tracing their clock pins back to the hub roots, and chooses cluster spots
greedily from free spots on a 40 um lattice, each time the one that brings the
most registers within reach. Spots are chosen for 135 um, because registers
still move by up to 15 um after that (14.4 um from placement to the last ECO
in route run 4). Clusters stay out of the PLL keep-out, the hub region and
100 um round it, the SRAMs and the channels between SRAM rows. The channels
are kept for the SRAMs' input and read flops and their wires, and the hub's
surroundings are the most crowded routing of the block (with clusters in the
column gap next to the hub, global routing fell 63 gcell edges short of
tracks there in a trial placement, and 35 with the clearance). Registers
between two SRAMs, in a channel or between the SRAMs' backs, therefore get
the nearest cluster at the array's edge or in the column gap, which the
floorplan check holds to 400 um. The clusters are chosen for 385 um there.
In route run 6 the worst such register is 383.5 um from its cluster after
placement and 384.1 um after routing, and the worst elsewhere 134.9 um and
137.8 um.
The floorplan check (``scripts/check_floorplan.tcl``) holds every register to
these reaches after placement and after routing.

The count follows from the reach. In route run 6 the domains needed 27
(clk_la), 23 (clk_lb), 3 (clk_pll) and 30 (clk_core) clusters, 83 in all. The
pitch that results is about 175 um, the mean distance from a cluster to the
nearest cluster of its own domain. A square grid that just reaches 150 um
would have a pitch of 212 um, and the greedy cover packs closer because the
domains' areas are irregular and the SRAMs leave holes in them. The 83
clusters hold 830 spare cells and 249 tie cells, 14,608 um2 in all. The 830
spares are 3.0% of the 27,956 cells that synthesis
gives, and the tie cells bring the total to 3.9%. That is at the top of the 1
to 3% that a block of this kind usually carries. We kept the full reach
rather than cut the count, because the clock domains overlap little, so every
domain needs its own cover, and the tie cells add no function.

Every input of a spare is tied low through the cluster's tie cells, and every
output is left open, so a spare flop holds 0 with its reset asserted. The
cells are not scanned. Their placement is firm, so no placement or repair step
moves them. The gates, ties and tie nets are marked dont_touch as they are
added, so no repair uses, resizes or removes them. The flops are marked once
the trees stand, because the tree builder must move their clock pins, so the
placement repair and the tree could in principle resize them, and the floorplan
check holds every spare's cell type after routing.

A spare flop is a leaf of its domain's clock tree from the start. Its clock
pin joins the domain's hub root before the trees are built. The tree builder
leaves the spare flops out of its splits, because they lie apart from the
registers and would stretch the leaf nets of their parts, and gives each a
leaf buffer of its own beside it, hung on the nearest buffer of the level
above that has room under the fanout limit. A spare flop therefore sees as
many stages as a register and a short leaf wire, and it is counted in the
domain's skew and insertion. Few buffers of that level have room, so in route
run 6 some spare leaf buffers sit up to 934 um from the buffer that drives
them, which makes that buffer's other leaves later. Hanging the spares on the
registers' own leaves stretched leaf nets instead and broke sign-off's clock
slew limit (route run 5), and a subtree of their own under the root buffer
made clk_la's insertion 2.732 ns in a trial, over the target.

A metal-only change that needs a register in the clk_lb area (for example a
sticky error bit on link B's aligner) takes the flop of the nearest clk_lb
cluster, which already has clk_lb at a balanced arrival. Its D input is built
from the cluster's gates (a NOR2 and an inverter make ``err | q``), its reset
is cut from the tie and joined to link B's synchronized reset, and its output
is drawn to the reader. Only data, reset and output wires are drawn. A spare
flop serves rising-edge logic of its own domain without scan. A register
that is read in another domain needs a two-stage synchronizer there, from two
further clusters of that domain, and a falling-edge register needs a cluster
inverter on the spare flop's clock pin, which moves that leaf's arrival and
must be checked as a clock change. A register between two SRAMs may have its
nearest cluster up to 400 um away, and a patch wire across an SRAM can only
use Metal5.

Such a change follows the project's ECO rule. The released database and its
scripts stay as they are, and the change is a script on that database, with
the RTL patch beside it and a sign-off configuration of its own that lists the
frozen cells. The script clears the dont_touch marks of the cells and nets
that it uses and renames each used spare, so that the floorplan check, which
holds every cell named ``spare_*`` to its ties, open outputs and firm place,
goes on checking the unused ones. The patched layout must then pass what a
release passes: timing in every mode at both corners with extracted
parasitics, slew, load and fanout, hold at the fast corner, the crossings,
equivalence with the patched RTL, the testbench on the patched netlist, DRC,
LVS, antennas, and the project's clock and floorplan checks.

Release 1.2 is such a change (eco/link_b_error_mask, run record eco_01). The
script picks the cluster nearest to the changed registers by query and
renames each used spare from spare_* to eco_*, keeping its cluster in the
name. The floorplan check counts an eco_* cell as part of its cluster and
holds it to its cell type, firm place and dont_touch mark, but not to its
ties. The router moves neighbouring wires to make room for new ones, so the
touched nets are routed in a session of their own in which every other net is
held as a special net, and their wiring is spliced back into the patched
layout. Only the touched nets then change, and only on the layers they were
given. A touched net whose wires reach a layer above the patch's keeps them,
and only a stub is added to it.

The requirements ask that every cell of the RTL serve the function. The
spares are not part of the RTL. The layout flow adds them so that the
function can be corrected in the metal layers, and they hold no state that
the design reads.

Power
-----

The block must take 55.0 mW or less on the bench's workload_a run in mode_a,
as sign-off's power check computes it at the typical corner from the final
netlist, its extracted parasitics and the activity of that run. Without
clock gates the block took 65.1 mW, of which 25.9 mW went into register clock
pins that load at no or few edges (run record power_01), so the banks that
cost most and load least have gated clocks.

.. list-table::
   :header-rows: 1

   * - bank
     - registers
     - clock
     - enable of its gates
     - loads in workload_a
   * - register file, each main register
     - 756 in 64 registers
     - clk_core
     - the register's write (write and address match), or the domain in reset
     - never
   * - register file, shadow copy
     - 755
     - clk_core
     - the shadow load (commit point with a commit pending), or the domain in
       reset
     - never
   * - register file, burst copy
     - 83
     - clk_core
     - the packetizer's take of a line event, or the domain in reset
     - once a line
   * - deskew FIFO, each entry
     - 70 x 25
     - clk_lb
     - the entry's write (a push at its index)
     - 0.8% of clk_lb edges
   * - link A delay, each stage's pixel
     - 36 x 24
     - clk_la
     - a valid pixel with DE high in the stage before
     - 55% of clk_la edges
   * - pixel merge, word register
     - 96
     - clk_la
     - a valid pixel with DE high
     - 55% of clk_la edges
   * - link aligners, RGB bits of the unpacked pixel
     - 2 x 24
     - clk_la, clk_lb
     - DE high in the aligned word
     - 55% of clk_la and clk_lb edges

Each gate is an ``sg13g2_slgcp_1`` behind ``ldb_bank_gate`` and drives at
most eight registers, one byte of a register file entry, seven bits of a
FIFO entry, or eight bits of a delay stage, of the merge's word or of an
aligner's pixel in the RTL.
The enables are the banks' own load conditions, so the function is the same
as with hold muxes. The aligners' pixels, the link A delay's pixels and the
merge's word hold their last pixel through blanking instead of loading, and
nothing reads them there, so the block's outputs are the same as with
free-running registers.
The register file's gates are also open while its reset is asserted, so that every register sees clock
edges during reset as the ungated ones do. The
commit flag and every other bank stay ungated: the packetizer's word slots
and byte ring would save about 2.6 mW more (power_01), which the target does
not need.

In the layout each gate takes the place of a leaf buffer. The gates of one
root are clustered by place, up to eight under an ``sg13g2_buf_4`` on the
second level, while ungated registers keep their leaf buffers under
``sg13g2_buf_16`` clusters, so every register still sees the tree's five
levels. Before the tree is built, the registers of gates that share a clock,
an enable and a test enable are pooled and split again by place, and each
gate is moved to the centre of its registers.

The gates' test enable is ``scan_en``, so every gated register takes each
shift clock and the chains pass through the banks unchanged. In capture
(``scan_en`` low) the banks load under their own enables. Pattern generation
must treat the gates' latches like any other clock gate: the enable is
sampled while the clock is low. The capture mode times ``scan_en`` into the
gates' test enables and the flops' SE pins, and the enables with ``scan_en``
low (see Scan).

The budgets below split the target by unit, from the ungated block's figures
(power_01) less the savings estimated for the gated banks, with the deskew
and the clock tree split again from the first gated layout (run record
gating_01). A gated FIFO register takes the write bus on its D pin directly,
and its master latch follows the bus while the gate holds the clock low
(1.52 uW a register), which the estimate left out.

.. list-table::
   :header-rows: 1

   * - unit
     - ungated (mW)
     - budget (mW)
   * - clock tree and hub delay chains
     - 19.1
     - 14.5
   * - deskew (FIFO, link A delay, pointers)
     - 11.3
     - 10.5
   * - line buffer with its SRAMs
     - 11.2
     - 11.3
   * - register file
     - 7.9
     - 1.0
   * - packetizer
     - 4.3
     - 4.3
   * - link A and link B receivers
     - 8.5
     - 8.6
   * - merge, spares, hub, configuration, status and the rest
     - 2.9
     - 3.1
   * - reserve
     -
     - 1.7
   * - total
     - 65.1
     - 55.0

In mode_b the same analysis on the bench's stream_b run gives 32.92 mW on the
release build. It has no target. The bench's workload has DE high less often
than a real frame, so both figures understate the SRAM and data power of a
1080p60 or 720p60 stream.

Size
----

The units were estimated at about 21,000 cells before the deskew FIFO's depth,
with each FIFO entry and its share of the link A delay adding about 75 cells.
The first synthesis of the whole block at DESKEW_DEPTH 32 gave 23,595 logic
cells, and an entry costs about 129 cells in practice, so the planned 30,000
cannot be reached inside the accepted depths. ``DESKEW_DEPTH`` is therefore 64,
the nearest accepted value, which covers link skew of 32 pixels either way and
gave 27,725 logic cells (25,468 without buffers) with nine macros. This count
replaces the planned 30,000 as the block's size. The clock gates (see Power)
replace about 3,200 hold muxes, and the outline is derived from the first
gated netlist (20,458 cells after synthesis, 466 gates): 2313.12 x 1735.02
um, which later netlists keep (see Floorplan). The current netlist has 21,399
cells after synthesis by sign-off's count (20,384 without buffers and ties), and the layout has
33,795 placed cells with the trees, repair, spare and tie cells (``make
census`` on the release build).
Nothing was added to reach a size. Sign-off holds the block under a ceiling
of 60,000 cells, twice the planned size, because synthesis settings alone can
move the count by half.

Floorplan
---------

The outline is a 4:3 rectangle at 53% starting utilization, counting standard
cells with scan flops and macros over the core area outside the PLL keep-out.
It is fixed at the RTL freeze from the frozen netlist, and a later change of
the RTL keeps it, so that the pins and the chip's views stay. The floorplan
log reports the utilization of the current netlist in it, which the
floorplan check holds within one point of 53%.
Data flows from west to east. The pickers sit against their sample pins on the
west edge, link A in the north half and link B in the south half, with the
deskew FIFO, merge and configuration receiver between them. The SRAM array of
two columns fills the centre, with its pins facing channels that hold the input
and read flops, and the clock hub sits where the middle channel crosses the gap
between the columns. The packetizer and register file sit against the PPI pins on
the east edge. The PLL keep-out is a square of one sixth of the block width in
the north-east corner, with no cells, no signal routes and no block grid.
The PPI pins run down the east edge from just below it. Resets, mode, status
and test ports are on the south edge, with clk_tst under the hub. Each link
clock is the pin of its link nearest the middle of the west edge. The rows
stop 2.4 um short of an SRAM's sides and 2.0 um short of its top and bottom.
A cell's n-well reaches up to 0.29 um past its side and the SRAM's n-well
lies at its own side, so the wider gap keeps the kit's 1.8 um of p-well
between them (rule NW.b1).

clk_pll is the one pin off the outline. The requirements put it on the
keep-out edge, and the PLL inside the keep-out drives the block's core tree
from there, so the pin is a Metal4 shape whose top edge lies on the keep-out's
south side, 10 um east of its south-west corner. The PLL's output comes
straight down to it on Metal4 inside the keep-out, with no chip wire along the
block's edge, and the pin is about 1,170 um from the hub along the routes,
against 1,320 um from the lower end of the PPI run, the other place
considered for it.
We took the south side rather than the east edge at the keep-out's corner
because the router, the sign-off layout checks and the LEF abstract all take a
pin there, and the south side is the side that faces the hub. The router reads
a pin that touches an obstruction as a short, so the keep-out's Metal4
obstruction leaves a notch one spacing (0.21 um) deep round the pin's top
edge. The notch is too small for a wire, the keep-out stays free of wires, and
the LEF abstract opens the whole keep-out, pin edge included, to the chip.

Signals use Metal1 to Metal5, the grid uses Metal5 and TopMetal1, with Metal5
straps crossing each SRAM's Metal4 supply pins, and TopMetal2 is left to the
chip. Static IR drop is at most 3% on each rail.

RTL freeze
----------

The RTL is frozen at commit ed1a616, after the first full pass through
sign-off. Its synthesized netlist has 27,874 logic cells (25,625 without
buffers) and nine SRAMs, and the routed cells cover 794,999 um2. At 53%
starting utilization and 4:3 the outline is 2341.44 x 1757.70 um, a die area
of 4,115,549 um2. A later change of the RTL needs a reason from a report, a
review or a failing test.

Changes since the freeze, each with its reason:

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - bank select register in each SRAM wrapper
     - route run 2's setup miss on the bank select across the SRAM array
   * - commit flag in CTRL bit 15
     - review case S6, a failing bench run
   * - two-cell clock hub ahead of the test muxes
     - the clock breakdown of clock run 1
   * - ``sg13g2_a21o_1`` in the switch and its matched copies
     - the duty-cycle breakdown of route run 4 (see Duty cycle)
   * - release 1.2: link B's lock, lane range and write-side FIFO events gated
       by the mode register in the status (see Status)
     - a switch to mode_b set sts_err[1] and sts_err[2] until rst_core_n; the
       bench's clock_stop run fails on release 1.1's RTL. Release 1.2 made
       the change as a patch in the metal layers (commit 536b61a), and
       release 2.0 merged it into the RTL
   * - release 2.0: release 1.2's patch merged into the RTL, and clock gates
       on the register file's main registers and shadow copy and on the
       deskew FIFO's entries (see Power)
     - release 1.2's power breakdown (run record power_01): 16.4 mW in those
       banks and their leaf buffers, which load at no or few edges, against
       a goal of 55.0 mW from 65.1 mW. Release 1.2 was built as a metal-only
       patch (commit 536b61a)
   * - deskew FIFO of D + L + 3 entries and a link A delay of D/2 + L + 1
       link cycles (see Deskew FIFO, Sizes)
     - link B skewed by D/2 either way, counted with each link's word
       framing, lost the odd pixels of every line and set sts_err[2]. The
       bench's runs deskew_window_64 and deskew_window_16 fail on the RTL
       with D + L + 1 entries and a delay of D/2 + L
   * - the pickers' escape from an edge and settled flag, and the first lock's
       wait for the clock picker to settle (see Phase picker and Aligner)
     - a report of a link whose clock edges lay on the pickers' reset
       sampling point with jitter: it locked late or falsely, unlocked and
       sent spurious packets. The bench run picker_edge fails on release 2.2's
       RTL
   * - commit point at the frame start's line event, and a burst copy of
       registers 0 to 7 in the register file (see Configuration)
     - a configuration group started right after VS rose was loaded half-way
       when ``ppi_ready`` held a burst over the frame start. The bench runs
       commit_ready_a, commit_ready_b, commit_ready_gap_b, commit_ready_held_a
       and commit_ready_held_b fail on release 2.2's RTL
   * - the core held in reset until the mode control is ready, link A's own
       synchronizer for the mode strap, and the status held in reset with
       the core (see Resets and Status)
     - in mode_b a long rst_core_n released inside an active line set
       sts_err[3]. The bench runs core_reset_b and core_reset_b_link_b fail
       on release 2.2's RTL
   * - the status's clk_pll copies of each error toggle cleared through reset
       synchronizers on clk_pll, with a registered change flop ahead of
       sts_err (see Status)
     - a lone link reset could set its own link's flag where the copies'
       resets arrive apart in a layout. Sign-off's crossing check, with the
       reset entry narrowed to what its reason holds for, fails on release
       2.2's layout
   * - clock gates on the link A delay's pixels and on the merge's word
       register (see Power)
     - sign-off's power by unit on release 2.3's first layout (``make
       signoff`` on commit b8baf46) put the deskew at 10.664 mW against its
       budget of 10.5 and the group of merge, spares, hub, configuration and
       status at 3.109 mW against 3.1, after the mends above added a delay
       stage and two FIFO entries
   * - clock gates on the RGB bits of each link aligner's pixel (see Power)
     - sign-off's power by unit on the layout of commit f7cd277 put the link
       receivers at 8.630 mW against their budget of 8.6
   * - the deskew FIFO's write side counts its fill round the 2N pointer
       states (see Deskew FIFO)
     - at DESKEW_DEPTH 16 the binary difference over all 2^k states read a
       fill of 2 as full after the write pointer's wrap and dropped link B's
       words. The bench runs deskew_wrap_16 and deskew_wrap_40 fail on release
       2.3's RTL
   * - the aligner takes no data lane's slip in the cycle after a load (see
       Aligner)
     - a data lane's slip in flight at a lock stepped its loaded rotation, so
       the link's pixels were wrong until the next lock. The bench runs
       lock_slip_later and lock_slip_earlier fail on release 2.3's RTL
