# Flow settings for hazelnut_ldb, by stage

# kit
# Repairs keep the scan flops at sg13g2_sdfrbp_1 and leave clock gates,
# hold cells and antenna diodes to the steps that place them on purpose.
set PLACE_SITE CoreSite
set DONT_USE_CELLS {
  sg13g2_sdfrbp_2 sg13g2_sdfrbpq_* sg13g2_sdfbbp_1 sg13g2_dfrbp_* sg13g2_dfrbpq_*
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_dlygate*
}
set MIN_ROUTING_LAYER Metal2
set MAX_ROUTING_LAYER Metal5

# floorplan
# Utilization counts standard cells (with scan flops) and macros over the core
# area outside the PLL keep-out. The die is 4:3 wide.
set CORE_UTILIZATION 53
set CORE_ASPECT_RATIO 0.75
set CORE_MARGIN 10.0
# The outline is fixed at RTL freeze from release 2.0's netlist, for which the
# 4:3 solve at 53% gave this die. Later netlists keep it.
set DIE_SIZE {2313.12 1735.02}
set PLL_KEEPOUT_SHARE [expr {1.0 / 6}]

# macros
# Rows of SRAMs face each other across a channel that holds their input and
# read flops. Their backs sit close, and the two columns leave a gap for
# north-south routes.
set MACRO_CHANNEL 80.0
set MACRO_BACK_GAP 10.0
# The column gap carries the north-south routes across the array. At 40 um
# its gcell edges took 17 tracks against an adjusted capacity of 9 along its
# whole length (route_04 and the first placements for route_05).
set MACRO_COLUMN_GAP 50.0
set MACRO_ROW_HALO 2.0
# A cell's n-well reaches 0.29 um past its side, and the SRAM's own n-well
# lies at its side, so the rows stop 2.4 um short of an SRAM's side to keep
# the 1.8 um p-well between them (NW.b1). At 2.0 um a cell at a row's end
# left 1.76 um (release 2.1's first layout, beside u_sram_1_2).
set MACRO_ROW_HALO_X 2.4

# clock hub
set HUB_REGION_WIDTH 120.0

# pins
set IO_PLACER_H Metal3
set IO_PLACER_V Metal2
set IO_CORNER_AVOIDANCE 20.0
# clk_pll's pin on the keep-out's south side, as wide as the clock rule
set PLL_PIN_LAYER Metal4
set PLL_PIN_SIZE {0.4 0.72}
set PLL_PIN_INSET 10.0

# power grid
set PDN_RAIL_WIDTH 0.44
set PDN_TOP_WIDTH 3.0
set PDN_TOP_PITCH 50.0
set PDN_SRAM_M5_WIDTH 4.0
set PDN_SRAM_M5_PITCH 20.0

# placement
set PLACE_DENSITY 0.60
set PORT_BUFFER sg13g2_buf_4
# The switching inputs start on the smallest buffer, and repair enlarges
# those that timing needs. The 280 sample pins toggle on most link cycles,
# and on sg13g2_buf_4 they took 0.9 uW each against 0.4 on sg13g2_buf_1,
# which put the link receivers at 8.719 mW against their budget of 8.6
# (layout of commit 2e97b66). Release 2.3's first layout had them at
# sg13g2_buf_1 after the tree stage's repair, and 8.596 mW.
set INPUT_PORT_BUFFER sg13g2_buf_1
set CLOCK_PORTS {clk_la clk_lb clk_pll clk_tst}
# Constant pins share tie cells, up to Liberty's fanout limit each, within a
# span that keeps the tie's wires short.
set TIE_FANOUT 8
set TIE_GROUP_SPAN 60.0

# scan
# The roots are listed in the order in which the rising-edge flops fill the
# chains, so that each change of root costs one lockup latch.
set SCAN_CHAINS 16
set SCAN_STRIPE 40.0
set SCAN_ROOTS {
  u_clock_hub.u_tmux_la u_clock_hub.u_tmux_lb u_clock_hub.u_tmux_core u_clock_hub.u_tmux_pll
}

# clock distribution
# A trunk of large buffers runs from each clock pin to the hub on a wide rule.
# Under each hub root a tree of fixed depth keeps Liberty's fanout limit of 8
# at every level, so that the four roots have the same number of stages. The
# hub's registers on the pin clocks sit behind delay chains that bring them
# to their domain's latency.
set CLOCK_NDR clock_double
set CLOCK_NDR_WIDTH {Metal4 0.4 Metal5 0.4}
set CLOCK_NDR_SPACING {Metal4 0.42 Metal5 0.42}
set CLOCK_TRUNK_CELL sg13g2_buf_16
set CLOCK_TRUNK_SPACING 1300.0
set CLOCK_TREE_LEVELS 5
set CLOCK_TREE_MAX_FANOUTS {2 4 8 8 8 8}
# Units of the tree's third level: second-level buffers, each with up to
# eight leaf buffers, and the banks' gates, each with a leaf buffer of its
# own. The gate has drive strength 1 only. Driving its registers itself it
# gave them clock slews of up to 275 ps at the typical corner against
# sign-off's 150 ps (release 2.0's fourth tree, run try2), and hung on the
# third level without a buffer it clocked them up to 0.4 ns early (third
# tree). With a leaf buffer it stands in place of a second-level buffer. The
# upper levels fan out wider to take the gates.
set CLOCK_GATE_LEVEL 3
# Leaf groups and second-level clusters hold seven on average, one under the
# limit, so that a cut can move into a gap. Full groups of eight left one
# leaf net across two SRAM rows, 470 um long and 0.3 ns slow (release 2.0's
# second tree).
set CLOCK_GROUP_MEAN 7
# A leaf group that still spans more than this is split at its widest gap.
# One group of seven joined the clock pins of two SRAMs 460 um apart, and
# its far register had a clock slew of 196 ps at the typical corner against
# sign-off's 150 ps (run try3).
set CLOCK_GROUP_SPAN 150.0
# A second-level cluster that spans more than this is split at its widest
# gap. One of 480 um made an SRAM's clock 0.72 ns later than its read flops'
# and routed 0.4 ns slower than placement estimated (layout of commit
# 209e84a); at 300 um clk_core's skew fell from 0.588 to 0.333 ns on a trial.
set CLOCK_CLUSTER_SPAN 300.0
# The tree's nets from the second level up run 500 to 1,900 um, across the
# SRAM array's channels, and on the default width their wire took up to
# 0.18 ns at slow (release 2.1: clknet_core_4_2, 1,339 um across, against
# 0.08 ns by placement estimates). The roots' nets and these levels take the
# trunks' double-width rule, which halves their resistance.
set CLOCK_NDR_LEVEL 2
set CLOCK_TREE_CELLS {sg13g2_buf_8 sg13g2_buf_16 sg13g2_buf_16 sg13g2_buf_16 sg13g2_buf_16}
set CLOCK_LAYERS Metal4-Metal5
set CLOCK_ROOT_CELL sg13g2_buf_16
set CLOCK_BRANCH_CELL sg13g2_buf_4
# The register banks' clock gates come from the RTL, one for each group of
# up to eight registers.
set CLOCK_GATE_CELL sg13g2_slgcp_1
# Pools of gates with one enable up to this many registers are split by a
# full search (a FIFO entry has 25, a delay stage 24).
set CLOCK_GATE_POOL_SEARCH 32
# A gate whose registers span more than this drives a leaf buffer for each
# part through a branch buffer. The merge word's 96 registers follow their
# SRAM input flops in clusters of 7 to 40, so full groups of eight under its
# twelve gates join two clusters, up to about 500 um apart.
set CLOCK_GATE_LEAF_SPAN 300.0
# An SRAM's read clock pin and its read flops (instance names below the SRAM
# wrapper) share their second-level buffers.
set SRAM_READ_CLOCK_PIN B_CLK
set SRAM_READ_FLOPS {b_dout_q}
set CLOCK_PAD_CELL sg13g2_buf_4
# The routed ECO swaps the pads ahead of a subtree with bank gates for
# sg13g2_buf_2. sg13g2_buf_4 gives the falling edge 22 ps less delay than the
# rising one at slow, which offsets the late fall of the clock switch and the
# test mux, but the gates pass the fall early as well. Two such pads ahead of
# the register file's gates set clk_pll's duty range at 48.57% at its low end
# (release 2.2's layout). sg13g2_buf_2's edges match within 1 ps, and as pads
# everywhere the SRAMs' clock pins set the range's high end at 50.94%.
set CLOCK_GATED_PAD_CELL sg13g2_buf_2
# The hub registers' delay chains are inverter pairs. A chain of a dozen
# buffers gave the falling edge 0.34 ns less delay than the rising one.
set CLOCK_DELAY_CELL sg13g2_inv_2
set CLOCK_DELAY_STAGE_GUESS 0.14
set CLOCK_CLUSTER_GAP 20.0
set CLOCK_STAGE_DELAY_GUESS 0.14
set CLOCK_PAD_WINDOW 0.2

# scan_en distribution
# Leaf buffers take at most eight test enables, Liberty's fanout limit, and
# each level above takes eight of the level below. A group that spans more
# than its level's limit (um) is split at its widest gap. On the default
# rule a millimetre of wire is about 2 kohm and 0.17 pF. The fifth level's
# limit keeps the root's net off the die's far corners: with one root over
# five fourth-level buffers, a 1.06 ns slew at typical reached the farthest.
set SCAN_EN_FANOUT 8
set SCAN_EN_SPANS {150 400 700 900 1100}
set SCAN_EN_CELLS {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_buf_16 sg13g2_buf_16}
set SCAN_EN_SIZES {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
# Slew aims at typical on placement estimates: at the test enables, under
# the 0.15 ns clock-pin target by what routing added to the trees' slews,
# and on the upper levels about the flow's 0.8 ns bound at slow.
set SCAN_EN_SLEW_AIMS {0.12 0.7}
# Shortest delay from the pin at fast: the latest clk_tst sink 0.31 ns after
# the mean (release 2.1, routed), the SE hold time of -0.11 ns, 0.05 ns of
# uncertainty, 0.05 ns between flow and sign-off and the 0.085 ns target.
# Delay cells go in front of a third-level buffer, at most two.
set SCAN_EN_MIN_DELAY 0.39
set SCAN_EN_DELAY_LEVEL 3
set SCAN_EN_DELAY_CELLS {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
# Longest delay at slow: the falling edge comes 10 ns after the latest
# change, and setup, 1.2 ns of uncertainty and the 2.951 ns target leave
# about 5.3 ns of that.
set SCAN_EN_MAX_DELAY 5.3

# timing repair
# Slews are held to 0.8 ns and loads get 15% in hand from placement on.
# Sign-off reads the slow corner with about 12% more capacitance than the
# flow's estimates, and long nets across the SRAM array reached 1.2 to 1.6 ns,
# where delay estimates are poorest (route_03: the ECO resized 433 cells and
# added 502 buffers for slews over 0.8 ns).
set REPAIR_MAX_SLEW 0.8
set REPAIR_SLEW_MARGIN 15
set REPAIR_CAP_MARGIN 15
# The SRAM inputs are launched on the falling edge, so their hold needs no
# extra margin. A larger margin pads the link B samples in shift mode until
# they miss setup in mode_b, where their budget counts from the mean arrival.
set HOLD_SLACK_MARGIN 0.03
set SETUP_SLACK_MARGIN 0.0

# Hold is padded with the smallest buffer only, in steps fine enough to fit
# the narrow window of the link B samples.
set HOLD_DONT_USE {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set SCAN_ENABLE_HOLD_CELL sg13g2_buf_1

# global routing
# Lower adjustments on Metal2 and Metal3 (0.5 and 0.4) cut the global
# router's overflow from 3,702 to 1,328 tracks, but the denser routes that
# followed made the clock leaves slower: clk_core's insertion at slow rose
# from 2.431 to 2.601 ns on the same placement (route_06 trials).
set GRT_ADJUSTMENTS {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set ANTENNA_CELL sg13g2_antennanp
set ANTENNA_MARGIN 10

# ECO
# Sign-off reads the slow corner with 12% more capacitance than the flow's
# extraction, so the last slew and load repair keeps that much in hand.
set ECO_SLEW_MARGIN 15
set ECO_CAP_MARGIN 15

# For the same reason the last setup repair works to a margin. On the line
# buffer's bank select into the packetizer, whose nets cross the SRAM array,
# the flow read 0.424 ns of slack where sign-off read -0.112 ns (route_02).
set ECO_SETUP_MARGIN 0.6

# Sign-off read the scan path between two SRAM address flops 0.05 ns tighter
# for hold at the fast corner than this stage (release 2.0, run try4: 0.0199
# ns against 0.068 ns), so the last hold repair works to a wider margin.
set ECO_HOLD_MARGIN 0.08

# detailed routing and fill
set FILL_CELLS {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
# Routes stop on iteration counts, never on time, so that a build repeats
# on a slower or busier machine.
set DETAILED_ROUTE_ITERATIONS 64
set ECO_ROUTE_ITERATIONS 24
set ECO_ROUTE_MENDS 2

# spare cells
# Every register outside the SRAM array has a cluster of its own clock domain
# within reach, so that a metal-only change finds gates and a flop nearby.
# Registers between two SRAMs, where no cluster fits, get a wider reach. The
# middle of the longest such gap lies about 370 um from the nearest free spot
# outside the hub's clearance, and the specification allows 400 um. Each
# cluster is one fixed mix, named by kind. The tie cells keep to Liberty's
# fanout limit of 8, so a cluster of 20 tied inputs takes three of them.
set SPARE_MIX {
  inv1 sg13g2_inv_2
  inv2 sg13g2_inv_2
  nand sg13g2_nand2_2
  nor sg13g2_nor2_2
  aoi sg13g2_a21oi_1
  oai sg13g2_o21ai_1
  mux sg13g2_mux2_1
  xor sg13g2_xor2_1
  buf sg13g2_buf_4
  flop sg13g2_dfrbp_1
}
set SPARE_TIE_CELL sg13g2_tielo
set SPARE_TIE_FANOUT 8
set SPARE_ROWS 2
set SPARE_LATTICE 40.0
set SPARE_REACH 150.0
set SPARE_ARRAY_REACH 385.0
# Clusters go in after global placement, and registers still move after that,
# by up to 14.4 um from placement to the last ECO in route_04. The clusters
# are chosen for a reach that much shorter.
set SPARE_MARGIN 15.0
# The hub's surroundings are the block's most crowded routing. With clusters
# in the column gap next to the hub, global routing left 63 gcell edges short
# of tracks there, and 35 with this clearance (trial placements for route_05).
set SPARE_HUB_CLEARANCE 100.0
