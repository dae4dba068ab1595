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
