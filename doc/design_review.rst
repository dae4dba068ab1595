Design review
=============

The plan was reviewed before design work from the requirements and the plan
alone, in three parts: ordinary operation, limits with errors and mode changes,
and the budgets. A second review of the plan and the requirements followed,
again by reading only. Every case below was worked through the plan step by
step, and the plan was changed as the fix column says. No requirement was
eased. The covered-by column names the bench run (``+test=NAME``), the project's own
test or the sign-off check that shows the case, and the last column its
result in route run 4.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 31 28 17 11

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - result
   * - R1
     - serious
     - Only link B was buffered. At zero skew link B's first pixel reaches
       clk_la two or three cycles after link A's, and with link B 16 pixels
       late the merge is short of 19 pixels on every line.
     - Link A passes a fixed delay of DESKEW_DEPTH/2 + L cycles (L = 3) and the
       FIFO has DESKEW_DEPTH + L + 1 entries, so skew of DESKEW_DEPTH/2 either
       way is covered.
     - bench runs ``skew_lag``, ``skew_lead`` and ``workload_a`` (skew 0),
       pixel-exact scoreboard
     - pass, route_04 sign-off bench
   * - R2
     - serious
     - The sample window closes 0.63 ns after the next pin edge, but a
       rising-edge capture flop sees its clock about 2.2 ns after the pin, so
       hold fails by about 1.6 ns on all 280 sample bits.
     - The west budgets count from the clock pin and the samples are captured
       on the falling edge, about 8.9 ns after the pin edge.
     - sign-off setup and hold on la_smp and lb_smp at slow and fast
     - pass, route_04 sign-off slack at slow and fast
   * - R3
     - serious
     - In mode_b clk_la stops while high. The latch-based gate holds its
       output high, the OR stays high, and the switch to mode_a never
       completes.
     - The clk_la dead flag acts after the gate, through an AND on the gated
       branch.
     - own mode-switch test, clk_la stopped high and low before a switch to
       mode_a
     - pass, route_04 (RTL, routed netlist, timed at slow and fast)
   * - R4
     - serious
     - The switch waited for a packet boundary. A mode_a line packet is about
       1,442 core cycles against a limit of 16 cycles, and with clk_la stopped
       in mode_b the boundary never comes.
     - The switch starts within a fixed bound of the mode_sel change, the
       core is held in reset across it and the frame in flight is lost.
     - own mode-switch test (20 switches each way at random phase), bench run
       ``mode_switch``
     - pass, route_04
   * - R5
     - serious
     - With a toggle handshake rst_la_n alone makes an edge that writes 0x0000
       to register 0, and rst_core_n alone replays the last write.
     - A four-phase request and acknowledge handshake, with held data that no
       reset clears, and a core that acknowledges a request raised across its
       reset without writing it.
     - bench run ``resets`` (each reset alone during configuration traffic)
     - pass, route_04 sign-off bench
   * - R6
     - serious
     - A stopped clk_lb leaves link B's lock flag reading 1, and in mode_b a
       stopped clk_la freezes status held on clk_core.
     - Activity detectors on clk_pll clear each link's lock, and status is
       registered on clk_pll.
     - bench run ``clock_stop``
     - pass, route_04 sign-off bench
   * - R7
     - serious
     - The code wrap and the coarse move acted together, but the code reaches
       the samples three words later, so three words were picked a quarter
       bit off and their votes pushed the loop back at every wrap.
     - Coarse select and fine code never move on the same word, the code
       saturates and is recentred after a coarse move, and votes of words
       sampled before a code change are discarded.
     - bench run ``wander`` (la_code predicted cycle by cycle, loop bound
       measured)
     - pass, route_04 sign-off bench (loop of 3 link cycles)
   * - R8
     - serious
     - In shift mode the core branch skipped the switch cells that the clk_la
       branch lacked in mode_b, so balancing for one mode broke the 0.6 ns
       skew target in the other.
     - Every root passes the same cells from the hub and the trees are
       balanced from the hub. Since route run 4 only the roots whose mode
       needs it pass a matched copy of the switch's cells (clk_la, clk_pll),
       and the flow's own trees give every sink the same number of stages.
     - own skew and insertion check on the routed layout in every mode at
       both corners
     - pass, route_04: 0.370 ns worst skew
   * - R9
     - minor
     - A Gray count over three banks changes two bits at the wrap, and a
       synchronizer can read a bank that does not exist.
     - 3-bit Johnson line counters.
     - bench assertions on the line ring, sign-off crossings
     - pass, route_04
   * - R10
     - minor
     - Link B's lock and errors entered the status domain with no listed
       crossing.
     - A synchronizer from each link clock into clk_pll.
     - sign-off crossings
     - pass, route_04
   * - R11
     - minor
     - The command table could be rewritten while the packetizer sends it.
     - The packetizer reads a shadow copy loaded at frame start.
     - bench run ``config``
     - pass, route_04 sign-off bench
   * - R12
     - minor
     - The unit estimates sum to about 21,000 cells and the deskew depth
       moves that by about 3,500, so the sizing rule cannot reach 30,000.
     - Cells are counted at the first synthesis, the depth is set to come
       nearest, and the planned size is corrected with the count.
     - first synthesis count, in the specification and the run records
     - done: 27,970 cells at DESKEW_DEPTH 64 (route_04)
   * - R13
     - minor
     - SRAM data and mask inputs need about 1.05 ns of hold at slow, so every
       input would need hold buffers.
     - All SRAM inputs are launched from falling-edge flops and the masks are
       tied high.
     - sign-off hold into the SRAM pins at slow and fast
     - pass, route_04 hold slack 0.028 ns worst

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 31 28 17 11

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - result
   * - S1
     - serious
     - A data lane one sample ahead of the clock lane settles on the next
       bit, because each picker chooses its own phase, and no slip shows it.
       The pixels stay wrong while the link reads as locked.
     - At lock the clock picker's select and code are loaded into the data
       pickers, each lane keeps its own rotation moved by its own slips, and
       lane skew is specified below half a bit.
     - bench run ``lane_skew``
     - pass, route_04 sign-off bench
   * - S2
     - serious
     - When clk_la restarts, the dead flag clears on a clk_pll edge and can
       open the gated branch 1 ns before clk_la falls, or merge clk_la
       pulses into a running clk_pll after a switch.
     - The dead flag clears the whole clk_la enable chain asynchronously and
       the AND takes the chain's falling-edge flop, so the branch reopens only
       through the chain while clk_la is low.
     - own mode-switch test, clk_la restarted in mode_b and after a switch
     - pass, route_04 (also timed)
   * - S3
     - serious
     - A Gray pointer over 36 entries changes three bits at the wrap, and the
       read side can see a false fill level.
     - The pointers count through the 2N central states of a reflected Gray
       code, so the wrap changes one bit.
     - assertions in the deskew FIFO that every pointer step changes one bit,
       in every bench run (a metastable capture itself is not simulated)
     - pass in every bench run of route_04
   * - S4
     - serious
     - A frame cut short by a mode switch, or a reset of link A alone, leaves
       the read and write line counters offset for every later frame.
     - The reader loads its counter from the writer's at every frame start
       and reads nothing after a reset of either side until it has.
     - bench run ``cut_frame``
     - pass, route_04 sign-off bench
   * - S5
     - serious
     - A chain that passes from a rising-edge flop to a falling-edge flop
       loses the rising flop's captured value at unload.
     - Falling-edge flops come first in their chain, behind one scan-only
       rising-edge flop, and no other rising-to-falling link is allowed.
       The 16 chains are stitched in the layout flow.
     - own scan shift simulation through every chain of the routed netlist
       (passed in route run 3)
     - pass, route_04 (also timed at slow and fast)
   * - S6
     - serious
     - A rewrite of all 64 registers takes 2,560 link cycles, more than two
       lines. A host that starts it in the last VS line of a frame ends it in
       the next frame's VS lines, and the shadow, loaded from the main file at
       every frame start, built that frame from a mix of old and new settings.
     - CTRL bit 15 commits the main file. The shadow is loaded at a frame start
       only with a commit pending, the load clears it, and the host writes
       CTRL last with the bit set.
     - bench run ``config`` (three groups that each span a frame start, every
       burst matched against each whole register set). Before the fix it
       failed at frame 5 (``VSS +28 commands matches none of the register
       sets, so it was built from a mix``), after it passes. Bench run
       ``resets`` clears a pending commit with rst_core_n.
     - fail on the frozen RTL, pass after the fix (route_04)

Review of the release 1.1 floorplan
-----------------------------------

Release 1.1 moves clk_pll's pin onto the keep-out's south side, adds spare
cells and changes the switch's AND-OR cell. Before its layout, the
requirements and the changed sections of the specification were read by a
reviewer who had no part in the change, and three cases were worked through
them: the trunk delay from the new pin against the latency budget, a
metal-only change that needs a flop in the clk_lb area, and the chip's PLL in
the keep-out. The findings were made on the placement trial of the new flow
and on route run 4's databases. The result column gives the outcome on route
run 6, the layout of release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 5 8 31 28 17 11

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - result
   * - V1
     - serious
     - The D-PHY's byte clock must be a copy of clk_pll in mode_a. With the
       PLL's output now on the keep-out's south-west side, about 380 um from
       the D-PHY, the byte clock still needs a chip wire, which no document
       placed.
     - The integration notes say that the byte clock branches at the PLL's
       output, runs over the keep-out on TopMetal1 (the PLL outline leaves it
       free) and counts inside the byte clock's required arrival.
     - integration notes, PLL keep-out; chip-level timing
     - stated; chip-level timing passes in all six runs on route_06's views
   * - V2
     - serious
     - Insertion rose in every domain in the trial (clk_pll 2.292 to 2.519 ns
       at the tree stage). Spare flops hung on leaf nets 250 to 370 um from
       every other sink, and the padding grew from 82 to 143 stages.
     - The tree builder leaves spare flops out of its splits and hangs each on
       the nearest leaf buffer with room. The budget is restated from the
       routed run.
     - own clock check and clock breakdown, tree stage and routed
     - route_06: clk_pll 2.460 ns, clk_core 2.431 ns (mode_a), inside the
       budget; clk_la 2.617 ns, 0.067 ns over it and under the target; the
       spares' leaf buffers stretch some nets of the level above (Spare cells)
   * - V3
     - note
     - The trunk from the new pin is 1,147 um between its two buffers, one
       segment as before, and the trunk row of the budget still holds, but
       the figures for it were estimates.
     - The budget is restated from route_06's breakdown, with the trunk row at
       0.35 ns.
     - clock breakdown, routed
     - trunks 0.326 to 0.348 ns (route_06)
   * - V4
     - serious
     - The keep-out test used the unrounded square (390.40 um) while the
       placed keep-out is 390.72 um, so metal in the notch above clk_pll or
       in a 0.32 um band would pass. The pin test did not hold the pin's
       layer, size or inset.
     - The floorplan check takes the placed keep-out from the placement
       blockage and holds clk_pll's layer, size and inset. A 0.2 um Metal4
       stub in the notch now fails it.
     - floorplan check at floorplan, placement and route
     - pass on route_06; the stub case failed as it should
   * - V5
     - serious
     - The reach for registers between SRAMs was printed but never compared,
       and was chosen with no margin (360.0 um measured against 360 um).
     - The check compares it with 400 um, clusters are chosen for 385 um, and
       the check's gap ends are trimmed like the placement script's.
     - floorplan check
     - pass on route_06 (384.1 um after routing)
   * - V6
     - serious
     - A metal-only change that uses a spare would fail the floorplan check,
       which holds every spare to its ties, and the specification did not tie
       spare use to the ECO rule.
     - Spare cells states the ECO rule for a change, and a used spare is
       renamed, so the check goes on holding the unused ones.
     - specification, Spare cells
     - stated; no ECO rehearsal was run
   * - V7, V8
     - minor
     - The clk_lb case worked through: the flop, its clock, reset and tie
       cuts, a read-out in another domain, falling-edge registers and
       registers between SRAMs each need more than the section said.
     - Spare cells lists what a spare flop serves, the extra flops for a
       crossing, the clock-pin inverter for a falling-edge register and the
       re-checks of a change.
     - specification, Spare cells
     - stated
   * - V9, V10
     - minor
     - Three duty ranges reached the chip with no word on which binds, the
       breakdown left out the clock gate, and one comparison set extracted
       figures against placement estimates.
     - The integration notes give one binding range from the block's own
       pulse-width check, and the breakdown's ranges at the mux output and at
       register pins as explanation, all from the routed run.
     - duty breakdown, views, timed mode-switch test
     - one range from the views' check, 48.7% to 51.7%; breakdown 47.9% to
       51.7% at the switch cell's output, 48.3% to 51.8% at register pins
       (route_06)
   * - V11
     - minor
     - The spare counts in the specification came from a placement on route
       run 4's floorplan, not from the flow, and the added area was not given.
     - Counts, share and area are taken from route run 6's placement.
     - floorplan check
     - 83 clusters, 1,079 cells, 14,608 um2 (route_06)
   * - V12
     - minor
     - The requirements ask that every cell serve the function.
     - Spare cells states that the spares are added by the layout flow, not
       the RTL, so that the function can be corrected in metal.
     - specification, Spare cells
     - stated
   * - V13
     - minor
     - The pin trial ran only sign-off's routing and LVS checks, on route run
       4's layout.
     - The full sign-off, the views and the neighbours' outlines run on route
       run 6.
     - sign-off, make views, make chip-outlines
     - route_06: SIGNOFF PASS, views and outlines written
   * - V14, V15
     - note
     - The pin's place is an interface of the PLL, and the die width moved by
       0.48 um, so coordinates from route run 4 are stale.
     - The integration notes give the PLL's output layer and place relative to
       the keep-out corner, and every coordinate comes from route run 6's DEF.
     - pin table, make chip-outlines
     - pin table and outlines from route_06
   * - V16
     - note
     - The cell change in the switch and its copies needs the timed
       mode-switch test and equivalence again.
     - Both run on route run 6.
     - timed mode-switch test, equivalence
     - pass on route_06: timed test at slow and fast (shortest phase 4.095
       ns), sign-off's equivalence and netlist simulations

Review of release 1.2
---------------------

Release 1.2 masks link B's own events in mode_b, as a metal-only change of
release 1.1. A reviewer who had no part in the change worked the following
cases through the requirements and the changed documents, against the
patched RTL, the bench patch, the ECO scripts, the patched netlist and its
timing reports: a switch each way in the documented order and in the other
order, link B's clock stopped, running with idle lanes and running with DE
words in mode_b, rst_lb_n in mode_b, a toggle in flight across the mode
change, test_mode and scan, and the timing of the new wires from the mode
register to the patched gates in every mode. The review ran directed
simulations of the patched RTL (zero delay, one seed each) and read the
existing timing reports. It ran no gate-level or timed simulation, did not
rerun the timer, sign-off or DRC, and did not go through the splice of the
routed nets line by line.

.. list-table::
   :header-rows: 1
   :widths: 5 8 31 28 17 11

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - result
   * - W1
     - serious
     - The first host order for the switch to mode_a had link B start the
       mode_a video while the block was still in mode_b. A mode_b line cannot
       take mode_a's line events, and sts_err[3] was set 3.4 us later, so
       the claim that the order sets no flag was false.
     - Link B comes back with idle words, and both links change to the mode_a
       video at the mode_sel change, in link A's vertical blanking. The
       switch to mode_b changes link A's video at the pin change too. Both
       documents give the case that sets sts_err[3].
     - integration notes, Mode switch; specification, Status; bench run
       clock_stop
     - the bench run clock_stop switches each way in this order and holds
       all four flags across both switches (release 1.2's bench)
   * - W2
     - minor
     - An rst_core_n pulse in mode_b with link B's source stopped but out of
       reset set sts_err[2] when a link A line start fell into the 15 clk_pll
       cycles in which the block runs in mode_a before switching back (3 of 7
       release positions). With rst_lb_n held low nothing was set.
     - The integration notes tell the host to clear the flags in mode_a, or
       in mode_b with rst_lb_n held low, and prefer rst_lb_n low after the
       switch to mode_b. The specification lists the case.
     - integration notes, Mode switch; specification, Status
     - stated
   * - W3
     - minor
     - The mode register is an unscanned hub flop whose reset test_mode holds
       off. If pattern generation takes it as unknown, sts_err[1] and
       sts_err[2] capture an unknown whenever a change term is 1, and the two
       XOR gates and the new gates lose their only observation point. No
       document said how the hub is set for test.
     - The integration notes give the test entry (a functional reset with
       mode_sel low, then test_mode high) and that pattern generation takes
       the mode register as 0. The specification's Scan section lists the
       mode control among the unscanned hub flops. Gating the mask with
       test_mode would need test_mode routed to the cluster and was not done.
     - integration notes, Test and scan; specification, Scan
     - stated; with the mode at 0 only the mode pin's stuck-at-0 on the NOR
       and the MUX and the MUX's tied input are untestable
   * - W4
     - note
     - Every count in the window tables matched a sweep of 270 clk_la phases
       each way, with no off-by-one, but the latest-edge bound was argued
       wrongly (a late clk_la synchronizer costs a clk_la period, which the
       spread already covers), one sentence called the delay fixed, one "it"
       was ambiguous, and the summaries left out the 7-cycle switch with
       clk_la stopped.
     - The specification now argues the 16th edge as the latest and keeps 18
       cycles as the host's wait. The wording and summaries were mended.
     - specification, Status; interface, Error flags; integration notes
     - stated
   * - W5
     - note
     - The new wires time as single-cycle clk_pll paths in mode_a and mode_b
       (setup slack 5.424 ns through the MUX and 5.744 ns through the NOR,
       hold 0.573 ns) and, in shift, under the existing clk_pll to clk_tst
       exceptions (5.927 ns). The new net is 476 um on Metal2 and Metal3.
     - none needed. The shift exception now covers sts_err[1] and sts_err[2]
       too, which raises sign-off's excepted endpoints from 2,190 to 2,194.
     - eco_01 patch paths; sign-off of release 1.2
     - met
   * - W6
     - minor
     - The new bench checks pass on the patched RTL and fail on release 1.1's
       status and on a mask of sts_err[1] alone, but every switch frees
       sts_err[2] from checking and no run followed the documented order, so
       W1 went unnoticed.
     - clock_stop now makes one switch each way in the host's order. It holds
       every bit of sts_err from the pin change to the end of the next active
       lines and checks that sts_lock[1] follows within 18 clk_pll cycles.
     - bench run clock_stop
     - fails on a status that sets sts_err[2] one cycle after a switch to
       mode_a and on release 1.1's status; passes on release 1.2
   * - W7
     - minor
     - The patched layout in the build folder was made before the last edits
       of the finishing script and the splice tool, so its stamp did not match
       the committed files.
     - The layout is rebuilt by the release run from the committed scripts.
     - release 1.2 record
     - rebuilt from the committed scripts in a clean build folder (commit
       63869bf): the patched DEF and netlist are byte for byte the ones the
       review read
   * - W8
     - note
     - The patched netlist rewires two pins of the status and computes
       change[3] and change[4] with the mode's complement, exactly as the RTL
       patch. Nothing reaches sts_lock or another output. The buffer comes
       from a clk_la cluster, which leaves that cluster without its buffer.
     - none
     - equivalence and RTL checks of sign-off
     - met
   * - W9
     - note
     - Link B stopped, idle or sending DE words in mode_b and rst_lb_n in
       mode_b set nothing. Out-of-order switches set flags as the documents
       say. A false full of the FIFO in mode_b cannot occur, because the read
       side holds it flushed while clk_la runs.
     - none
     - bench run clock_stop; directed simulations
     - met

Review of release 2.0
---------------------

Release 2.0 gates the clocks of the register file and of the deskew FIFO's
entries, to bring the block from release 1.2's 65.1 mW on workload_a to 55.0
mW or less. The plan, the draft RTL (the bank gate, the register file, the
FIFO and the top level), the constraints, the tree builder and its settings
and the sign-off configuration were read against the specification, and
eight cases were worked through them: the enable's timing at a gate that sees
its clock before its registers do, a mode switch under traffic, a reset of
each domain alone with the gates closed, scan shift and capture, the SRAM
clock pins in mode_b, insertion and skew across gated and ungated registers,
the reset term in the register file's enables, and the crossings into the
gates.

The tree builder changed while the review ran, so each figure names its
layout. The third tree hangs every gate on a third-level buffer, beside the
second-level buffers. The current tree clusters the gates under an
``sg13g2_buf_4`` on the second level and keeps seven registers to a leaf on
average. Both were read at the tree stage (placement estimates) and routed
(extracted). Release 1.2's tree stage, from its release build, is the
reference for tree-stage figures, and route run 6 for routed ones. These
runs were made, all on the draft's RTL:

- The own clock check in the three modes at slow and fast on both trees at
  both stages and on release 1.2's tree stage, the duty-cycle breakdown in
  mode_a, and the floorplan check on the third tree's tree stage and the
  current tree's routed database.
- Timer queries of the review's own on the same databases (gate delay, load
  and output slew, register clock-pin slew at slow, typical and fast, the
  gating checks, hold into and out of gated registers, removal, and clk_core's
  4.0 ns pulse-width check), kept outside the repository.
- Sign-off with ``--only`` and an output folder of its own: the bench on the
  RTL, crossings, equiv, rtl, structure and gatesim on the third tree's
  tree-stage netlist (crossings once more with a scratch copy of the
  configuration that carried G4's two entries), crossings, slack, electrical
  and clocks on the third tree routed, and slack and clocks on the current
  tree routed.
- The mode-switch test on the RTL, on the third tree's tree-stage netlist and
  on the current routed netlist without delays, and on the current routed
  netlist with its delays at slow and fast.
- The unknown-output check on the RTL, and scan shift and capture without
  delays on the placed, tree-stage and routed netlists.
- A directed simulation of the register file alone, kept outside the
  repository: 40 rounds of settings, a commit and an asynchronous reset at a
  random phase, the first write after each release and a request raised
  across a reset, with a check of every high pulse of every gated clock. It
  was run on the draft, on the draft without the reset term (four-state and
  from a two-state random start) and on release 1.2's register file.

Not run: the timed scan runs, power, IR drop, DRC, LVS, the views,
chip-level timing and the equivalence job of CI. No layout was built for the
review.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - G1
     - serious
     - Each gate (``sg13g2_slgcp_1``, drive 1, the kit's only size) drives
       its seven or eight registers itself. Placement pulls each register
       towards the logic of its own bit (the FIFO's read mux, the register's
       shadow), not towards the other registers of its gate, so the
       registers of one gate lie 62 to 67 um by 34 to 37 um apart on average
       and up to 317 by 136 um. Sign-off's clocks check fails in every mode
       on both routed trees: 275.01 ps at typical against 150 ps
       (``u_deskew.g_entry[61].word[12]``), with 1,847 of 7,631 clock pins
       over on the current tree and 1,785 on the third. At the tree stage
       the gated pins see 187 ps (register file) and 168 ps (FIFO) on
       average at typical, against 33 ps behind a leaf buffer.
     - Each gate drives one ``sg13g2_buf_8`` at the centre of its registers
       and hangs on a third-level buffer in place of a second-level one, so
       that a gated register sees a gate and a leaf buffer where an ungated
       one sees a second-level and a leaf buffer. The gate then drives one
       buffer input and a short wire. The own clock check also reads the
       worst register clock-pin slew at typical, so that a miss shows at the
       tree stage.
     - sign-off clocks on the routed release; the own clock check's slew
       line at typical, which failed at 0.281 ns on the current tree and
       passes on the release (74 ps at sign-off)
   * - G2
     - serious
     - The gated branches change the trees' balance. The third tree's tree
       stage needed 453 padding stages against 127 in release 1.2, and took
       clk_la and clk_core past the 2.7 ns target (2.803 ns, and 2.816 ns in
       mode_b). Routed, the own clock check failed. clk_tst's skew in shift
       was 0.637 ns against 0.6 ns, and clk_la, clk_core and clk_lb reached
       0.553, 0.527 and 0.467 ns against 0.394 ns at most in route run 6.
     - The current tree needs 255 padding stages and passes the own check
       routed, with a worst skew of 0.488 ns (clk_tst in shift) and a worst
       insertion of 2.594 ns (clk_core in mode_b). clk_core, clk_la (2.567
       ns) and clk_pll (2.562 ns) exceed the 2.55 ns budget and clk_la's
       skew is 0.454 ns, so the budget table under Clock distribution is
       restated from the release's routed run, with G1's change in it. The padding toggles at
       every edge and counts against the power target too.
     - own clock check and clock breakdown on the routed release, every mode
       at slow and fast
   * - G3
     - serious
     - The gate passes the falling edge earlier than the rising one, by
       0.034 to 0.065 ns at slow on the current routed tree, against about
       +0.006 ns for the leaf buffer it replaces, so the shortest high phase
       of clk_core is now at a gated register. The timer's 4.0 ns check
       leaves 0.078 ns there at slow, where route run 6 asked the pin for a
       high phase of 4.060 ns (0.107 ns at 50%). The duty cycle that the chip
       must deliver on clk_pll then starts at about 49.1% instead of the
       48.7% in the integration notes (Clocks). The breakdown's range at the
       register pins is 48.70% to 51.72%, against 48.3% to 51.8%.
     - G1's change cuts the gate's share, which grows with its load. The
       range is then taken again from the views' pulse-width check of the
       routed release and given in the integration notes (Clocks) and the
       specification (Duty cycle), and the PLL's duty cycle is checked
       against it.
     - duty breakdown and the views' ``min_pulse_width`` on the routed
       release; the timed mode-switch test, which probes a register behind
       every leaf, gated ones included
   * - G4
     - serious
     - The configuration address now reaches the enable of every main
       register's gate. On the third tree's tree-stage netlist sign-off's
       crossings check failed in mode_a with 6,090 unlisted crossings. They
       were ``u_cfg_rx.addr`` into the GATE pins of the 97 main gates, and
       every FIFO word into the read side, because the words are now
       registers named ``u_deskew.g_entry[*].word`` and the qualified entry
       for ``u_deskew.fifo_rgb`` and ``fifo_first`` matched nothing.
     - The qualified entry of the configuration names the main gates' GATE
       pins beside ``main_bit``, and the FIFO's entry names
       ``u_deskew.g_entry[*].word``. The address changes only while the
       request and its acknowledge are low, when the write term holds every
       enable low, so no gate's latch closes on a moving address. The
       configuration in the working tree now carries both entries, and
       crossings passes 9 of 9 on the third tree routed (1,344 and 5,508
       qualified crossings).
     - sign-off crossings; bench runs config and resets for the data behind
       them
   * - G5
     - serious
     - The timed mode-switch test fails at fast on the current routed
       netlist, although all 96 cases pass. At one core reset during a switch
       to mode_a the first stage of the core's reset synchronizer clears, and
       its output falls 43 ps before the clear reaches the second stage and
       0.136 ns before the second stage's clock edge, 5 ps inside its setup
       limit. The second stage clears at once, so the function is not
       touched, but the testbench opens its reset window at the second
       stage's clear and counts the violation as unexpected (its note gives
       3 ps ahead for route run 4).
     - The testbench opens each reset window at the earlier of the two
       stages' clears. The layout keeps the two synchronizer flops on one
       branch of the reset net, so that their clears stay within a few
       picoseconds.
     - timed mode-switch test at fast on the routed release
   * - G6
     - minor
     - On the third tree the eco step took nine inverter pairs off clk_pll's
       hub chain, and sign-off's slack failed removal in mode_a at fast by
       0.021 ns, from ``core_hold`` to the core's reset synchronizer. The
       hub's delay chains are set against the trees' latencies, which the
       gated branches move.
     - Nothing beyond G1 and G2. The current tree passes slack (57 of 57
       items), and its worst hold is 0.065 ns (shift, fast) against 0.022 ns
       in release 1.2. The removal item is read again after G1's change.
     - sign-off slack, removal in every mode at fast
   * - G7
     - minor
     - Registers far from the rest of their tree share a leaf. On the
       current tree clk_lb's reset synchronizer at the south edge and a
       lockup latch about 1,200 um away share a leaf net of 1,702 um, and 13
       leaf nets exceed 300 um against 9 at release 1.2's tree stage (on the
       third tree 30, up to 2,031 um). The synchronizer's clock pins see 235
       ps at typical at the tree stage. Routed and repaired, the review's
       query finds only one ungated pin over 150 ps (``u_sram_2_2``'s A_CLK,
       168 ps).
     - A leaf whose sinks span more than about 300 um is split, and a lone
       register gets a leaf buffer of its own, as a spare flop does. The
       floorplan check holds the span.
     - floorplan check's leaf-span line (400 um, the widest leaf of
       release 2.0 is 317.9 um; it failed on the fourth tree's 983 um);
       sign-off clocks
   * - G8
     - minor
     - The reset term is needed only by a simulation that starts with the
       synchronized reset already low. Without it the gated registers saw no
       edge and no falling reset, and kept X (four-state) or random values
       (two-state, CTRL's shadow read 0x0043) after the release. In silicon
       the asynchronous reset clears them anyway. The term costs three
       things. The release edge becomes a real clock edge of every gated
       register, whose D is now the raw configuration data, so a removal miss
       would load the data word into every gated register of the file (a
       release placed on the clock edge in the directed run did exactly
       that). The reset tree becomes the worst gating path in mode_a, 2.286
       ns at slow on the current tree stage, against 4.1 ns and more for the
       write and load enables. And the reset inputs of the enables are
       constant in test mode, so their stuck-at faults cannot be tested.
     - Keep the term. It changes no function (sign-off's equiv and rtl pass
       on the tree-stage netlist, and so do the bench and gatesim), and
       removal on the gated registers holds 0.628 ns at fast on the current
       tree stage. The removal and gating items of these registers are read
       at each release, and the integration notes (Test and scan) list the
       untestable faults.
     - sign-off slack (removal, gating); sign-off bench and gatesim;
       directed register file simulation with the release on the edge
   * - G9
     - minor
     - ``scan_en`` is a case constant in every mode, so no mode times the
       gates' SCE pin across the change between shift and capture. The
       gate's latch takes GATE or SCE while clk_tst is low, and a scan_en
       that settles late would let a gated register shift in a capture
       cycle. The scan flops' SCE pins have had the same gap since release
       1.0.
     - The integration notes (Test and scan) ask the tester to settle
       scan_en at least half a clk_tst period before the capture edge. A
       capture view of the constraints is added if patterns run faster than
       the shift clock.
     - integration notes, Test and scan; scan shift test (capture with
       scan_en low)
   * - G10
     - minor
     - A request that rises in the first core cycle after the core leaves
       reset is acknowledged without a write (40 of 40 rounds, and the same
       on release 1.2's register file), because the synchronizer cannot tell
       it from a request raised across the reset. The specification (Resets)
       names only a request still raised when the core leaves reset.
     - The specification and the interface description say that a request
       raised within two core cycles of the release may be dropped, so the
       host writes its set only after rst_core_n has ended.
     - specification, Resets; directed register file simulation
   * - G11
     - minor
     - The specification's Scan section still says that the switch's gates
       are the only clock gates, Clock distribution gives route run 6's
       budget table, and the integration notes say nothing of the bank gates
       in Test and scan.
     - Both documents are brought up to the routed release.
     - the documents at the release

The other cases raised no finding.

- Enable timing. A gate's clock pin sees the clock about 0.3 to 0.6 ns
  before the registers that launch its enable, which costs setup only. On
  the current tree stage the gating setup at slow is 2.286 ns in mode_a
  through the reset term and 4.116 ns through the write term, 5.130 ns in
  mode_b and 30.866 ns in shift, and the gating hold at fast is 0.463 ns or
  more in every mode, the address from clk_la into the main gates in mode_b
  included. In mode_a the address path keeps its 8.333 ns bound with 5.110
  ns to spare.
- Mode switch. The gate's latch is transparent while clk_core is held low
  between the two sources, and its output is clk_core ANDed with a value
  that holds while clk_core is high, so it cannot shorten a phase of its
  own. core_hold resets the core, which opens every register file gate
  through the reset term, so the gated registers follow clk_core across the
  switch while held in reset, and no write or load enable is high across
  it. The FIFO's gates run on clk_lb, which never switches. The mode-switch
  test passes its 96 cases without delays on the RTL, the third tree's
  tree-stage netlist and the current routed netlist. With the current
  routed delays it passes at slow, with the shortest phase 4.070 ns (high,
  at a register clock pin) against 4.095 ns in route run 6. At fast the
  shortest phase is 4.126 ns (high, behind a register file gate) against
  4.146 ns, and the run fails only on the timing check of G5.
- Resets alone. rst_core_n is the directed run above. rst_la_n leaves the
  address and data held behind a raised request as before. The FIFO's
  entries have no reset and take no clock in reset, because a push needs
  ``wr_alive``, which rises one clk_lb edge after the release, so the first
  write lands in the second clk_lb cycle through the same enable as before.
  The bench's resets run passes, and so do all twelve bench runs and
  gatesim.
- Scan. Every gate is opened by scan_en, and shift and capture pass through
  all 16 chains on the placed, tree-stage and routed netlists. The
  floorplan check finds 466 gates on hub roots and scan_en and legal chains
  with three lockup latches. A register behind a gate counts as its gate's
  tree, and the 52 links from an ungated to a gated register hold 0.052 ns
  or more at fast (third tree stage). Equivalence compares with scan_en at
  0 only, so the test enable's wiring rests on the floorplan check and the
  scan test.
- SRAM clocks in mode_b. Both ports run from clk_la through two trees. The
  SRAM's Liberty has no check between A_CLK and B_CLK, the reader never
  reads the bank being written, and the SRAM pins are not gated, so the
  gates add nothing to this case.

Review of release 2.1
---------------------

Release 2.1 adds the scan capture mode to release 2.0's RTL, netlist and
outline. Its plan was reviewed by reading alone, before any run: the
constraints, the sign-off configuration, the integration notes, the
specification, the RTL of the clock hub, the reset synchronizer, the bank
gate and the SRAM wrapper, the flow's repair and scan scripts, the kit's
Liberty for ``sg13g2_sdfrbp_1`` and ``sg13g2_slgcp_1``, and the draft
limits. Five cases were found, and the plan and the draft limits were changed
as the fix column says. No requirement was eased. The last column gives the
result on release 2.1's run.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 27 18 12

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - result
   * - C1
     - serious
     - The draft held scan_en in capture to the test modes' half period (an
       input delay of at least 20 ns from the mean clock arrival). The 748
       falling-edge scan flops (518 on clk_la, 140 on clk_lb, 90 on
       clk_core) capture at the falling edge at 20 ns, so their SE setup
       would miss by about 0.86 ns plus the scan_en network's delay at slow
       on any layout, and a locked budget cannot be won back by repair.
     - scan_en gets its own capture budget in the limits, an input delay of
       0 to 10 ns, ahead of the half-period entry. The integration notes
       (Test and scan) give the tester's protocol: scan_en changes within
       10 ns after a rising edge.
     - sign-off slack and sdc in capture; the timed scan capture test at
       slow and fast, with scan_en falling 10 ns after the rising edge
     - slack and sdc pass; on release 2.1's layout SE setup +1.558 ns at
       slow and SE hold +0.085 ns at fast (release 2.0's layout: +2.951 and
       +0.069 ns); the timed test passes at both corners, and failed with
       scan_en dropped after the falling edge
   * - C2
     - serious
     - With scan_en free in capture, the crossings search reaches the D pins.
       The unscanned hub flops ``la_dead``, ``lb_dead`` and the mode register
       (on clk_pll) feed four status flops on clk_tst (``sts_lock[0]``,
       ``sts_lock[1]``, ``sts_err[1]``, ``sts_err[2]``). No entry covered
       them in that mode, and the mode register's synchronizer entry fails
       its structure there, so sign-off's crossings check fails. Seen on
       release 2.0's layout (run record test_01).
     - A static crossing entry for the capture mode alone, with its reason:
       test is entered from a functional reset with mode_sel low, so the
       mode register reads 0, and the tester holds the functional clocks
       still. The integration notes say that this entry was taken rather
       than masking the flops, and what pattern generation must assume. The
       mode strap's synchronizer, held by case analysis in mode_a and
       mode_b, joins the synchronizer entry.
     - sign-off crossings in capture
     - crossings 12 of 12; sign-off prints the static entry as not
       verified
   * - C3
     - minor
     - The plan claimed that capture times crossings that shift does not.
       The scan flop's D checks carry no SCE condition, so shift already
       times every D path between trees on clk_tst (+0.045 ns at fast).
     - The plan says that capture adds scan_en's SE and SCE paths and the
       gates' enables with scan_en low, and that few hold pads and no power
       change are expected.
     - capture timing of release 2.0's routed layout (run record test_01)
     - on release 2.0's layout capture's worst setup and hold were shift's
       paths (+1.004 ns slow, +0.045 ns fast), the new classes held
       +0.069 ns or more and no pad was needed. On release 2.1's layout the
       capture passes padded four test enables in front of their pins (two
       head flops and two FIFO flops), and capture's worst setup and hold
       are again shift's (+1.089 ns, +0.043 ns)
   * - C4
     - minor
     - The flow repairs shift after the tree and after global route, and the
       routed ECO repairs mode_a only, at a margin of 0.08 ns against
       0.03 ns before it. "Tree stage and routed ECO, with the same margin"
       matched neither.
     - Capture is repaired wherever shift is, the routed ECO's hold pass
       covers every timed mode, and the record names each stage and its
       margin. Release 2.0's layout met capture as it stood, but release 2.1
       became a new layout for its clock insertion (run records extract_01
       and route_07), so the flow got both: the repair passes after the tree
       and after global routing run mode_a, shift, capture, mode_b and
       mode_a at a hold margin of 0.03 ns, and the ECO runs rounds in the
       same order at 0.08 ns.
     - run record release_2_1; sign-off hold in every mode
     - exercised on release 2.1's layout: the ECO's shift round mended
       hold misses of up to 0.135 ns (the flow's estimate) that the earlier
       passes left; sign-off's hold is +0.103 ns in mode_a and mode_b and
       +0.043 ns in shift and capture, at fast
   * - C5
     - minor
     - ``ldb_reset_sync`` ORs test_mode into its clear and its output, so no
       reset reaches a register in test. The shift constraints said that the
       raw resets still clear the synchronizers, and a test-mode reset entry
       listing ``la_dead`` would bring C2 back.
     - The capture mode has no reset crossing, and the shift constraints'
       comment is corrected.
     - sign-off crossings and exceptions in capture
     - crossings and exceptions pass; no reset entry names capture

Review of release 2.2
---------------------

Release 2.2 is a new layout of release 2.1's RTL, netlist, outline, pins,
tree plan, spare rule and bank gates, with a designed scan_en tree, shared
tie cells and a flow that stops on counts rather than time. Its plan was
reviewed by reading alone, before any run: the requirements, the whole plan,
release 2.1's capture and shift constraints, its release and test records,
the README, the integration notes' Test and scan and Clocks sections, the
kit's Liberty header and sign-off's electrical and timing notes. Four cases
were found, and the plan was changed as the fix column says. No requirement
was eased. The last column gives the result on release 2.2's release run
(``make signoff`` on commit be92266).

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 27 18 12

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - result
   * - E1
     - serious
     - The draft's leaf buffers drove up to 32 test enables. Liberty's
       default fanout limit is 8 at every corner, and sign-off's electrical
       check holds every net to it, so about 250 leaf nets would fail, and
       the draft froze the built cells against the repair that would split
       them. At eight a driver, 7,974 sinks need five levels of buffers (8^4
       = 4,096 is too few) and about 1,150 cells.
     - Leaves and upper levels drive at most eight. The level cap counts
       every cell from the pin, the port buffer and delay cells included, and
       is 7. The record compares the network's cell count with release
       2.1's 1,464.
     - sign-off electrical; ``make timing-classes`` (levels, cells, SE and
       SCE slack)
     - electrical passes in every mode and corner (fanout at most 8); the
       tree has 1,168 cells with the port buffer, against 1,464, and every
       test enable sits six cells from the pin
   * - E2
     - minor
     - The draft took the latest sink's clock at half the skew (0.2 ns)
       after the mean. At fast the latest clk_tst sink is 0.312 ns after the
       mean (1.199 against 0.887 ns), and with the SE hold time of -0.110 ns
       and 0.05 ns of uncertainty a path needs 0.337 ns to keep +0.085 ns. A
       branch between 0.225 and 0.337 ns would meet the draft's rule and miss
       the target.
     - The hold window is taken from the routed figure (0.31 ns) plus the
       flow-to-sign-off gap of about 0.05 ns, so the stage requires 0.39 ns
       from the pin to every test enable at fast.
     - sign-off hold in capture at fast; ``make timing-classes``
     - the shortest path took 1.075 ns at fast on the stage's estimates, so
       no delay cell went in; at sign-off SE hold is +1.007 ns and SCE hold
       +1.215 ns at fast
   * - E3
     - minor
     - The draft's floors were release 2.1's setup slacks. Route run 7's
       signed-off attempts 1 and 4 of the same netlist and tree plan read
       +0.502 / +0.247 / +1.229 and +0.650 / +0.262 / +0.919 ns, each
       missing one floor by 10 to 170 ps, so a new layout could fail the
       floors by placement noise alone.
     - The floors are release 2.0's slacks (+0.404 / +0.217 / +1.004 ns,
       hold +0.064 ns in the functional modes), release 2.1's are the aim,
       and shift and capture hold keeps 2.1's +0.043 ns.
     - sign-off slack in every mode
     - setup +0.572 / +0.336 / +1.419 ns and hold +0.093 ns in every mode,
       above every floor; the aim was missed in mode_a (+0.624 ns in
       release 2.1). clk_pll's duty range, whose floor is release 2.1's,
       came out 0.11 points short at its low end on the first signed-off
       layout (commit 1ba7d95), and the ECO's pad swap brought it to 48.40%
       to 51.03% (run record release_2_2)
   * - E4
     - minor
     - Two builds side by side on the release machine each closed the ECO
       route rounds in about 11 of the 15 minutes allowed, and the main
       route also had a 3,600 s limit. Both builds would match with both
       limits still in the flow, so the draft's repeat test could not catch
       them.
     - Every time limit is replaced by a count or a figure, and the second
       build runs on a quarter of the cores at the same thread count, so a
       limit left anywhere would bite.
     - repeat run: two layouts from empty build folders, DEF, netlist and
       GDS compared (run record repeat_01)
     - the release build on 11 cores and the repeat build on 4, both at 8
       threads, gave equal final DEF, netlist and GDS (426 s and 506 s to
       the GDS), as had the pairs on commits 1ab5420 and 1ba7d95

Review of release 2.3
---------------------

Release 2.3 mends five faults of release 2.2's RTL, each found by a case
worked through the RTL against the interface, the specification and the
requirements. Each is shown by bench runs that fail on release 2.2's RTL,
and the fifth also by sign-off's crossing check with the narrowed entry.
It is a new synthesis and layout with release 2.2's flow, tree plan, spare
rule and outline. Its first layout (``make signoff`` on commit b8baf46)
missed the die-area goal and two units' power budgets (rows F6 and F7), the
layouts that mended them showed rows F8 to F10, and row F11 answers a
mutant that no run caught. The last column gives the result on release
2.3's release run (``make signoff`` on commit 53ef61b).

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 27 18 12

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - result
   * - F1
     - serious
     - Link B skewed by DESKEW_DEPTH/2 against link A, counted with each
       link's word framing (lagging 31.25 link cycles at opposite 3/4-word
       clock phases, or 32.0 at equal phases, and the same leading): every
       odd pixel of every line was zero and sts_err[2] was set, at depth 64
       and 16.
     - The deskew FIFO has D + 6 entries and link A a delay of D/2 + 4,
       derived with every term (specification, Deskew FIFO, Sizes).
     - bench runs deskew_window_64 and deskew_window_16
     - both runs pass; sign-off's bench passes
   * - F2
     - serious
     - Clock-lane edges on the pickers' reset sampling point with up to 1/16
       bit of jitter: the clock picker could rest on the edge past the search
       start, the link locked falsely, relocked (sts_err[0]) and sent HSS
       bursts every 67 ns (sts_err[3]).
     - A picked sample on an edge is walked off it towards later samples, and
       the first lock waits, up to word 600, for the clock picker to settle.
       The vote-to-select loop stays at three link cycles.
     - bench runs picker_edge, picker_sweep, picker_lead and picker_jitter
     - the four runs pass; the loop stays at three link cycles in every bench run
   * - F3
     - serious
     - ppi_ready held low across a frame start, and the host's next group
       started two cycles after VS rose at link A: frame n+1 carried HSA 77
       from the next group with CTRL 0x0003 from the committed one.
     - The shadow loads when the frame start's line event arrives, and each
       burst reads registers 0 to 7 from a copy taken when it starts. The
       host's rule is given against VS at link A (interface, Programming
       sequence).
     - bench runs commit_ready_a, commit_ready_b, commit_ready_gap_b,
       commit_ready_held_a and commit_ready_held_b
     - the five runs pass
   * - F4
     - serious
     - mode_b, rst_core_n asserted at cycle 717 of the line before an
       active line and released at cycle 1174 of the active line: the link
       A side merged in mode_a while the mode control switched back, and the
       line buffer flagged an overlong line (sts_err[3]).
     - rst_core_n holds the core until the mode control is ready in the
       strap's mode, and until then the link A side takes the mode from its
       own mode_sel synchronizer and the status stays in reset.
     - bench runs core_reset_b and core_reset_b_link_b
     - both runs pass; the mode-switch test passes on the RTL and the routed netlist
   * - F5
     - moderate
     - A lone rst_la_n after a flag was set and cleared: the status block's
       clk_pll copies of the error toggle were cleared over separate nets by
       a reset released on clk_la, and a clk_pll edge inside their
       difference could set sts_err[0] again.
     - The copies take each domain's reset pin through a reset synchronizer
       on clk_pll, and only a registered edge flop reaches sts_err. The reset
       crossing entry lists only what its reason covers.
     - sign-off crossings; timed mode-switch runs without the expected
       violations on the copies; bench runs link_reset_flags and
       link_reset_skew (the copies' resets 500 ps apart, which fails on
       release 2.2's RTL) and the mode-switch test's lone link resets
     - crossings passes with the narrowed entry; link_reset_skew passes; see
       the run records release_2_3 and release_2_3b for the timed runs
   * - F6
     - moderate
     - The floorplan solved the outline again from the mended netlist,
       2325.12 x 1746.36 um, so the die missed sign-off's goal by 0.16% and
       every pin moved by up to 12 um, though the architecture fixes the
       outline at RTL freeze.
     - The outline stays release 2.0's, 2313.12 x 1735.02 um
       (``DIE_SIZE``), and the floorplan reports the netlist's utilization
       in it (specification, Floorplan).
     - sign-off goals; floorplan check (utilization within a point of 53%)
     - die area 4,013,309 um2 at 53.64% utilization; the views' pin table
       equals release 2.2's
   * - F7
     - moderate
     - Sign-off's power by unit on the first layout: the deskew at 10.664 mW
       against its budget of 10.5, and merge, spares, hub, configuration and
       status at 3.109 mW against 3.1. The link A delay's 864 pixel flops
       alone took 5.84 mW, loading on every clk_la edge.
     - Clock gates on the link A delay's pixels and the merge's word
       register, enabled by a valid DE pixel (specification, Power).
     - sign-off power and ``scripts/power_breakdown.py``
     - deskew 7.186 mW, the group 2.880 mW
   * - F8
     - moderate
     - The first layout in the frozen outline put the link receivers at
       8.719 mW against 8.6: the sample pins' port buffers stayed at
       sg13g2_buf_4, and the aligners' pixel RGB flops load on every link
       cycle.
     - Switching inputs start on sg13g2_buf_1 port buffers, and clock gates
       on each aligner's RGB bits, enabled by DE in the aligned word.
     - sign-off power and ``scripts/power_breakdown.py``
     - link receivers 8.533 mW against 8.6
   * - F9
     - minor
     - The first layout in the frozen outline missed three own checks: 12
       clock leaf nets over 400 um (754.2 um on a FIFO entry's gate),
       clk_tst's skew of 0.610 ns, and one register 328.5 um from a spare
       cluster. Its timed mode-switch run failed on setup checks of sts_err
       flops that the status reset was clearing.
     - The tree stage splits small gate pools for the narrowest widest
       group, the spare stage counts registers near a gap's open end as
       outside from twice the margin, and the timed run excuses the sts_err
       and sts_lock flops while their reset pin is low.
     - floorplan and clock checks; timed mode-switch runs
     - all pass
   * - F10
     - moderate
     - The layout of commit 209e84a passed sign-off with mode_a's setup at
       +0.266 ns, under the +0.404 ns floor: four SRAMs' read paths, whose
       clocks reached the SRAM up to 0.72 ns after their read flops'. Pads
       ahead of the read flops (commit 67a3ca0) met the floor but put
       clk_core's insertion at 2.758 ns and skew at 0.664 ns.
     - Each SRAM's read clock pin and its read flops get second-level
       buffers of their own in the tree stage, a second-level cluster spans
       at most 300 um (specification, Clock distribution), and the pads are
       reverted. The read ports' own buffers alone met the floor but left
       clk_core's insertion at 2.763 ns (commit 1a7c26d).
     - sign-off slack in mode_a at slow; the own clock check
     - mode_a setup +0.724 ns at sign-off; clk_core insertion 2.441 ns and skew 0.300 ns at most
   * - F11
     - minor
     - A mutant of the picker's escape clear (``!near_now`` stuck at 0 in
       ``clear_now``) passed every run.
     - The bench run picker_clear wanders the data lanes towards the next
       edge after the data pickers' escape, before the lock.
     - bench run picker_clear
     - fails on the mutant at five placements, passes on the RTL

Review of release 2.4
---------------------

Release 2.4 mends two faults of release 2.3's RTL, each found by a case
worked through the RTL against the requirements and the specification, and
each shown by bench runs that fail on release 2.3's RTL. It is a new
synthesis and layout in the same outline with release 2.3's flow, but for
two changes to the clock tree that its first layout called for (rows G3 and
G4). The last column gives the result on the release run (``make signoff``
on commit 5d32378).

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 27 18 12

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - result
   * - G1
     - serious
     - mode_a at DESKEW_DEPTH 16 (N = 22, pointer states 10 to 53 of 64),
       clean video: a line whose first word sat at state 52 met the write
       pointer's wrap two words later, the write side read a fill of
       10 - 52 = 22 (mod 64) as full and dropped link B's words, so the
       line's odd pixels were zero from pixel 5 on and sts_err[2] was set.
       The binary difference over all 2^k states is off by 2^k - 2N after
       the write pointer's wrap, which normal operation meets wherever
       2N < 2^k < 3N (at D = 40 the line lost pixel 21).
     - The write side counts the fill round the 2N states in use, adding 2N
       where the write pointer stands below the read pointer, and a fill of
       N is full (specification, Deskew FIFO).
     - bench runs deskew_wrap_16 and deskew_wrap_40, which start lines on
       every one of the 2N states
     - both runs pass; sign-off's twelve runs pass
   * - G2
     - serious
     - mode_a, link A's lanes within 1/128 bit, 4/128 bit of jitter and a
       slow drift later: after a loss of lock the aligner loaded the data
       pickers while data lane 3's slip of the word before the load was in
       flight, and that slip stepped lane 3's loaded rotation to 8 against
       the clock lane's 7, so every pixel of link A was wrong until the next
       lock.
     - The aligner takes no data lane's slip flag in the cycle after a load,
       for the window, the rotation or the range check (specification,
       Aligner). An assertion holds each data lane's rotation through that
       cycle, and the reference model does the same.
     - bench runs lock_slip_later and lock_slip_earlier (both links, both
       directions, each with data-lane slips in flight at loads)
     - both runs pass
   * - G3
     - moderate
     - The first layout of the mended RTL (commit 3089033) missed sign-off's
       clock-pin slew at typical, 151.78 ps against 150 at a merge word
       register, and the floorplan check's 400 um leaf-net limit: the merge
       word's 96 registers lie in clusters of 7 to 40 near their SRAM input
       flops, so groups of exactly eight under twelve gates join two
       clusters (514 um), and no split of the pool gets under 485 um.
     - A gate whose registers span more than 300 um drives, through a
       branch buffer beside it, a leaf buffer at the centre of each part
       (specification, Clock distribution).
     - the own clock check and the floorplan check; sign-off clocks
     - clock-pin slew 87.5 ps at typical (sign-off), widest leaf net
       298.7 um
   * - G4
     - moderate
     - The same layout put clk_core's insertion at 2.701 ns in mode_b,
       over the 2.7 ns target, at a spare flop behind two padding stages on
       a branch under long upper-level nets that routed slower than
       placement estimated.
     - The routed ECO takes whole stages off a padding chain whose branch
       ends past every unpadded sink of the four trees, from the subtree's
       end and never its first stage, so that the parent net keeps its wire
       (specification, Clock distribution).
     - the own clock check
     - clk_core's insertion 2.559 ns in mode_a and 2.580 ns in mode_b,
       2.589 ns at most (clk_la)
