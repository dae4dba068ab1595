# Hazelnut-LDB

Hazelnut-LDB is the digital core of a dual-link LVDS to MIPI DSI display
bridge. It recovers the bits of two 7:1 LVDS links from oversampled words,
aligns and merges them into one pixel stream, buffers three lines in nine
two-port SRAMs and sends DSI video packets to the D-PHY transmitter over the
PPI. It runs 1920 x 1080p60 over two links and four DSI lanes (mode_a), or
1280 x 720p60 over one link and three lanes (mode_b), and both modes and scan
shift are closed on one flat layout in IHP SG13G2.

![placement after the clock trees, cells coloured by clock domain, spare-cell clusters in black, clk_pll entering at the keep-out's south-west corner (route_06, drawn by flow/picture_clocks.py)](runs/route_06_clocks_small.png)

The specification is in [doc/specification.rst](doc/specification.rst), the
ports, registers and packet formats in [doc/interface.rst](doc/interface.rst),
the reviews of the plan and of release 1.1's floorplan in
[doc/design_review.rst](doc/design_review.rst) and the notes for chip
integration, with the hand-off views, in
[doc/integration.rst](doc/integration.rst). Run records are in
[runs/](runs/index.rst).

## Status

**Release 2.0, in progress.** Release 2.0 is a new layout of release 1.2's
function with clock gating, for 55.0 mW or less on the bench's workload
(release 1.2: 65.1 mW). The head holds release 1.2's RTL and bench, with
release 1.2's patches merged into rtl/ and tb/, and the locked limits of
release 2.0. The sections below describe releases 1.2 and 1.1 as signed off
until release 2.0's figures replace them.

Older releases are built from their own commits in a clean clone, each with
`make signoff` in an empty build folder:

| release | commit | layout |
|---|---|---|
| 1.2 | 536b61a | `build/eco/link_b_error_mask/layout` (release 1.1's layout in `build/layout`) |
| 1.1 | 536b61a (or 6685cff, its release commit) | `build/layout` |
| 1.0 | c312c52 | `build/layout` |

**Release 1.2, signed off.** Release 1.2 is a metal-only change of
release 1.1: link B's own events (its loss of lock, its lane range and a full
deskew FIFO at its write) set no error flag in mode_b, where link B is idle.
Four spare cells of release 1.1 carry the change, rewired on Metal1 to Metal3
and Via1 to Via2 and renamed eco_* in place. No cell was added, removed,
moved or resized, and every
base layer and every layer from Via3 up is as in release 1.1
([runs/eco_01.rst](runs/eco_01.rst)). The RTL, bench, constraints and flow of
release 1.1 stay as they are. The change is a patch and a script in
[eco/link_b_error_mask](eco/link_b_error_mask), which make applies to a copy
and to release 1.1's routed database. The figures come from the runs named in
[runs/release_1_2.rst](runs/release_1_2.rst):

- `make signoff SIGNOFF_FLAGS=--record` on commit 63869bf, from an empty
  build folder, built release 1.1 and release 1.2 and gave SIGNOFF PASS for
  both (`hazelnut_ldb`: 29 checks, `hazelnut_ldb-1.2`: 30 checks, DRC, LVS
  and the [frozen] comparison with release 1.1's layout included) and
  `20 passed, 0 failed` with every own check of both releases, in 108
  minutes. Release 1.1's layout came out byte for byte as route_06's.
- `signoff run eco/link_b_error_mask/hazelnut_ldb.toml --release` on commit
  d39c1f2 then gave SIGNOFF PASS with 31 checks, the recorded figures
  included. Release 1.2 is signed off as `hazelnut_ldb-1.2`, a variant of
  the block with the same locked limits, so that its recorded figures stand
  beside release 1.1's in runs/signoff.csv.
- Release 1.2's timing, clock, power and IR figures equal release 1.1's in
  the table below (setup +0.430/+0.261/+1.184 ns, hold +0.022 ns, IR 0.171%,
  65.1 mW). The patch's own paths have 5.4 ns of setup slack or more and
  0.325 ns of hold slack or more ([runs/eco_01.rst](runs/eco_01.rst)).
- The bench's clock_stop run holds the new checks, which fail on release
  1.1's RTL. Mutants (29 of 30 and 19 of 20) and coverage (100%) are as in
  release 1.1. A reviewer with no part in the change found nine items, one
  serious (the first host order set sts_err[3]). Each is fixed or stated in
  doc/design_review.rst (Review of release 1.2).
- `signoff/pending` is empty.
- The landing checks (`.ci/run`, now with release 1.2's lock, design and
  bench checks) passed on a clean clone of commit 78f7d46 with an empty
  HOME: `8 passed, 0 failed` in 9 min 14 s.

The specification (Status) gives the rule and the window at a switch, in
clk_pll cycles from the mode_sel change, and the integration notes (Mode
switch) give the host's order for both switches. A switch in that order sets
no flag, which the bench's clock_stop run checks each way. Four other ways of
switching or resetting still set a flag in release 1.2 (a link B that carries
mode_a video before the switch, rst_core_n in mode_b with link B out of
reset, a switch to mode_a inside an active line, or with clk_la stopped while
link B sends video). They follow the release 1.2 rule and the order avoids
them, so they are listed in the specification as known behaviour and not as
open sign-off items.

**Release 1.1, signed off**, stays buildable from this commit: `make signoff`
builds and signs it off in `build/` before release 1.2. Its release runs were
made on commit 6685cff ([runs/release_1_1.rst](runs/release_1_1.rst)), whose
layout is the one of run route_06 ([runs/route_06.rst](runs/route_06.rst)):
`make signoff SIGNOFF_FLAGS=--record` gave SIGNOFF PASS (29 checks passed, DRC
and LVS included) and `10 passed, 0 failed` with every own check, and
`signoff run signoff/hazelnut_ldb.toml --release` then gave SIGNOFF PASS with
30 checks passed. The own checks are clock skew and insertion in every mode
at both corners, the floorplan, scan and spare-cell targets, scan shift
through every chain (zero-delay and timed at slow and fast), the mode-switch
test (RTL, routed netlist, and timed at slow and fast), the unknown-output
check and the chip-level timing of the hand-off views. `signoff/pending` is
empty.

A clean checkout of commit e28ef5e, built from nothing by `make signoff` in
44 minutes, gave SIGNOFF PASS (29 checks; the lock is compared only beside
the project's own folder) and `10 passed, 0 failed`, with the same figures,
DEF and netlist as route_06 ([runs/release_1_1.rst](runs/release_1_1.rst)).

Release 1.0 (commit c312c52, layout of route_04) stays buildable: check out
that commit and run `make signoff` in a clean build folder.

The README itself is from the commit that holds it.

What changed from 1.0 to 1.1, and why:

- clk_pll's pin sits on the keep-out's own south side, 10 um from its
  south-west corner, where the requirements put it. The PLL in the keep-out
  meets it straight down, and the chip no longer carries the clock 235 um down
  the block's edge. The keep-out's Metal4 obstruction leaves a 0.21 um notch
  round the pin, because the router reads a pin that touches an obstruction as
  a short ([runs/pin_01.rst](runs/pin_01.rst)).
- 83 clusters of spare cells (830 spares and 249 tie cells, 3.0% of the
  synthesized cells without the ties) allow metal-only changes. Every register
  outside the SRAM array has a cluster of its own clock domain within 150 um,
  and every register between two SRAMs one within 400 um. Spare flops are
  leaves of their domain's tree (specification, Spare cells).
- The clock switch's AND-OR cell and its matched copies are `sg13g2_a21o_1`
  instead of `sg13g2_a21o_2`, which cut the cell's duty-cycle distortion from
  0.084 to 0.050 ns at slow. In the timed mode-switch test at slow the
  shortest clk_core low phase rose from 4.077 to 4.151 ns and the shortest
  phase of either kind from 4.077 to 4.095 ns, and the PLL duty range that the
  chip must keep widened from 48.4-50.7% to 48.7-51.7% (integration notes,
  Clocks).
- The gap between the SRAM columns is 50 um instead of 40 um, and global
  routing goes on past a few gcell edges that its estimate leaves short next
  to the hub. The first layout with the new netlist stopped in global routing
  there, with or without the spares and the new pin
  ([runs/route_05.rst](runs/route_05.rst)).
- The ECO stage first measures the hub registers' delay chains on the routed
  database and takes whole inverter pairs off, because the chains are set
  from placement estimates.

The outline is 2342.40 x 1757.70 um (die_area_um2 4,117,236), with 27,958 cells
after synthesis (25,675 without buffers and ties), 1,079 spare and tie cells
added in placement, 834,192 um2 of cells after routing and nine macros.

Open items and known weaknesses:

- clk_la's latest sinks, the SRAM input flops in the middle channel, reach
  2.617 ns at slow: under the 2.7 ns target but 0.067 ns over the latency
  budget of 2.55 ns that the specification keeps below it. clk_pll's sinks
  (2.460 ns) and clk_core's (2.431 ns in mode_a) are inside the budget.
- The block is delivered without metal fill, and the density rules were not
  run; the chip's fill step covers the block. The kit's extra DRC rules, which
  sign-off leaves out at this size, passed on route_06's GDS in a run of their
  own (862 rules, no marker, 8,179 s).
- Two mutants survive the default draw (29 of 30 and 19 of 20 caught). Both
  are explained in [runs/bench_01.rst](runs/bench_01.rst) and
  [runs/bench_02.rst](runs/bench_02.rst).
- A copy of the line buffer that takes the bank select one cycle early passes
  the bench, because the bank never changes in the cycle after a read request,
  so no port can tell (argued in [runs/bench_02.rst](runs/bench_02.rst)). Only
  an assertion inside the line buffer would catch such a slip.
- Hold margin is thin at +0.022 ns (shift, fast), as in release 1.0
  (+0.028 ns).
- Each spare flop's own leaf buffer hangs on the nearest buffer of the level
  above with room under the fanout limit. Few have room, so some of those nets
  reach up to 934 um to a spare, which makes their other leaves later.
- Release 1.2's buffer comes from a clk_la cluster (spare_la_19), because
  the nearest spare buffer's output lies under fixed wires of the SRAM
  channel and the router can't reach it without moving them. That cluster has
  no buffer left, and the floorplan check still counts it as a cluster.
- The mode register is an unscanned hub flop that test_mode holds out of
  reset, so pattern generation must take it as 0 after the test entry that
  the integration notes give. With it at 0 the mode input of release 1.2's
  NOR and MUX and the MUX's tied input are untestable.
- Release 1.2's own routing session holds the other nets as special wires
  drawn from the DEF. The router saw 24 violations between held wires there,
  none on a changed net, and finds none in the spliced layout. They are taken
  for traces of that drawing, since the same wires are clean in release 1.1.
- Release 1.2 keeps the wires of the mode register's branch and adds a stub,
  instead of destroying and rerouting every touched net, because that net has
  Metal4 wire. No timed simulation switches modes with the patched gates
  watched (the timed mode-switch test does not look at sts_err).
- The kit's extra DRC rules, which sign-off leaves out at this size, passed
  on release 1.2's GDS in a run of their own (`make eco-drc-extra`: 862
  rules, no violation, 3,961 s, [runs/release_1_2.rst](runs/release_1_2.rst)).
- On route_01's layout the timed scan run still passed at both corners with
  the three lockup latches bypassed, so they were not needed at that skew.
  That test was not repeated on later layouts.
- The register rewrite across a frame start (review case S6) is checked inside
  the bench run `config`, not in a run of its own, because sign-off takes at
  most twelve runs and the bench has twelve.
- The D-PHY's byte clock in mode_a must branch from the PLL's output at the
  clk_pll pin and reach the D-PHY by a chip wire over the keep-out, which the
  chip builds as part of the byte clock's tree (integration notes, PLL
  keep-out).
- The cell and technology views are read from the flow's copy of the IHP
  SG13G2 kit, because sign-off reads that copy and the kit's own LEF names a
  TopMetal1 via rule differently.

## Targets and results

| target (specification) | result | from |
|---|---|---|
| setup at slow with 5% OCV, all modes: clk_core 8.333 ns (mode_a), 13.468 ns (mode_b), links 13.468 ns, clk_tst 40 ns | slack +0.430 ns (mode_a), +0.261 ns (mode_b), +1.184 ns (shift) | release 1.1 sign-off |
| hold at slow and fast, all modes | slack +0.022 ns worst (shift, fast) | release 1.1 sign-off |
| skew 0.6 ns or less per domain and mode | 0.394 ns worst (clk_la in mode_a and mode_b, clk_tst in shift); fast 0.259 ns at most | route_06 clock check, no derates (sign-off's clock_skew figure with its 5% derates: 0.545 ns) |
| insertion 2.7 ns or less from each clock pin, inside the latency budget of 2.55 ns | 2.617 ns worst (clk_la, over the budget); clk_pll 2.460 ns and clk_core 2.431 ns (mode_a) inside it; fast 1.242 ns at most | route_06 clock check and breakdown |
| clk_pll's pin on the keep-out edge | Metal4 pin on the keep-out's south side, 10.08 um from its south-west corner | route_06 floorplan check, sign-off |
| no clk_core phase under 4.0 ns at the mux output; PLL duty range | chip must keep 48.7% to 51.7% (release 1.0: 48.4% to 50.7%); 47.9% to 51.7% at the switch cell's output | route_06 views and duty breakdown |
| spare cells for metal-only changes, a cluster within about 150 um of every register (400 um between SRAMs) | 83 clusters, 830 spares and 249 ties; 137.8 um and 384.1 um worst after routing; release 1.2 uses 4 of them | route_06 floorplan check; release 1.2 floorplan check |
| 4:3 rectangle at 53% starting utilization, die area goal | 2342.40 x 1757.70 um, 53.0% at the floorplan, die_area_um2 4,117,236 (goal 4,074,000 to 4,157,000) | route_06 sign-off, floorplan check |
| PLL keep-out, a square of one sixth of the width, empty | 390.72 um square (one sixth of the width, rounded up to the placement site), no cells, routes or grid | route_06 floorplan check and layout |
| signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 free | signals on Metal2 to Metal5, grid on Metal1 rails, Metal5 over the SRAMs and TopMetal1 | route_06 floorplan check, sign-off routing |
| static IR drop 3% or less per rail | 0.171% (VDD), 0.155% (VSS) | route_06 sign-off |
| DRC and LVS clean | 0 router violations, kit DRC and LVS pass; the kit's extra rules pass too (862 rules, no marker) | route_06 sign-off, `make drc-extra` |
| mode switch: 20 each way at random phase, no phase under 4.0 ns, done within 16 cycles of the slower clock (clk_pll when clk_la stopped) | timed at slow: shortest phases 4.095 ns high and 4.151 ns low at a register clock pin (release 1.0: 4.120 and 4.077), longest switch 108.6 ns of 215.5, 49.4 ns of 133.3 with clk_la stopped | route_06 timed mode-switch test |
| throughput 4 bytes a core cycle in mode_a, 3 in mode_b (goals 3.95, 2.95) | 3.9986 and 2.999 | release 1.1 sign-off (bench workload_a and stream_b) |
| vote-to-select loop of four link cycles or fewer | 3 link cycles over 144 coarse moves | bench wander |
| about 30,000 cells and nine SRAMs; sign-off ceiling 60,000 | 27,958 cells at DESKEW_DEPTH 64, and 1,079 spare and tie cells | route_06 sign-off |
| 16 scan chains | 16 chains of 469 to 470, all shift, capture and unload correctly, timed at slow and fast | route_06 scan shift simulations |
| bench coverage 90%, mutants 85% and 70% | lines and branches 100%, mutants 29/30 and 19/20 | release 1.1 sign-off; release 1.2 the same |
| release 1.2: link B's events set no flag in mode_b, and the same events in mode_a still do | bench run clock_stop: link B's source stopped, idle lanes, rst_lb_n and a filled FIFO in mode_b set nothing, the same events in mode_a set sts_err[1] and sts_err[2], and a switch each way in the host's order leaves every flag as it was; the run fails on release 1.1's RTL (`sts_err[1] is set with no cause`) | release 1.2 sign-off (bench 18 of 18) |
| release 1.2: a metal-only change on spares, Metal1 to Metal3 and Via1 to Via2, base layers, placement, pins and clock tree unchanged | 4 spares used, 0 cells added, removed (besides the renames), moved or resized, 10 nets rerouted, Via3 to TopMetal2 unchanged | release 1.2 sign-off ([frozen], 16 of 16) |

## Building

The project needs the machine's EDA tools (the team's synthesis, layout,
simulation and equivalence tools, listed with their versions and the steps
they run in [tools/README.rst](tools/README.rst)), OpenROAD and KLayout for
pictures and the GDS, the IHP SG13G2 kit under `$PDK_ROOT` (cell and
technology views from the copy in `$FLOW_HOME/platforms/ihp-sg13g2`, which is
the one sign-off reads), and the installed `signoff` command, which is the
project's sign-off.

| command | what it does |
|---|---|
| `make check` | the landing checks that CI runs (`.ci/run`): sign-off's lock, design, bench, mutant and coverage checks, synthesis and placement with per-mode timing, the floorplan and scan target check, equivalence of the placed netlist with the RTL, sign-off's early check on the placed layout, the mode-switch test and the unknown-output check; it ends with a line `N passed, N failed` |
| `make signoff` | the whole flow from the RTL to GDS (synthesis, floorplan, scan, clock trees, routing, ECO), the pictures, the hand-off views, the full sign-off (`signoff/hazelnut_ldb.toml`), and the project's own checks of the routed layout: clock skew and insertion, floorplan and scan targets, scan shift through every chain, the mode-switch test on the RTL and on the routed netlist, the timed mode-switch and scan runs at slow and fast, the unknown-output check and the chip-level timing; it ends with a line `N passed, N failed` |
| `make views` | the hand-off views (GDS, LEF, Liberty per mode and corner, netlists, SPEF, SDC, pin table) in `build/views` |
| `make chip-timing` | the views joined to the neighbours' black boxes in `neighbours/`, timed in every mode at both corners |
| `make check-clocks-cts clock-breakdown duty-breakdown` | the clock check on the tree stage's database, the split of insertion into trunk, hub and tree on the routed one, and the duty-cycle distortion of each clock stage with the PLL duty range |
| `make drc-extra` | the kit's extra DRC rules on the final GDS, in a run of their own (over an hour) |
| `make synth` | synthesis, with the cell count |
| `make place timing pictures clock-picture` | floorplan and placement, per-mode timing and the layout pictures |

Every stage restarts only when the content of its inputs changes. `build/` is
created by the first command and is never committed.

Releases 1.0, 1.1 and 1.2 are built from their own commits, as the table in
Status gives.

## Repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, top `hazelnut_ldb` |
| model/ | reference model used by the testbench |
| tb/ | self-checking top-level testbench (twelve runs) |
| tests/ | the project's own tests: mode switch, unknown outputs, scan shift |
| constraints/ | SDC for mode_a, mode_b and shift |
| flow/ | floorplan, pins, SRAM array, grid, scan, placement, clock distribution, routing, ECO, GDS, views and pictures |
| scripts/ | floorplan, scan and clock checks, clock breakdown, chip-level timing |
| neighbours/ | black-box views of the LVDS front ends, the chip PLL and the D-PHY transmitter |
| signoff/ | sign-off configuration, locked limits and pending items |
| eco/ | metal-only changes of a released layout (none at present; release 1.2's change is in commit 536b61a) |
| tools/ | everything that names the team's tools |
| runs/ | run records, report excerpts and layout pictures |
| doc/ | specification, interface, design review and integration notes |
