# Hazelnut-LDB

Hazelnut-LDB is the digital core of a dual-link LVDS to MIPI DSI display
bridge. It recovers the bits of two 7:1 LVDS links from oversampled words,
aligns and merges them into one pixel stream, buffers three lines in nine
two-port SRAMs and sends DSI video packets to the D-PHY transmitter over the
PPI. It runs 1920 x 1080p60 over two links and four DSI lanes (mode_a), or
1280 x 720p60 over one link and three lanes (mode_b), and both modes, scan
shift and scan capture are closed on one flat layout in IHP SG13G2.

![placement after the clock trees, cells coloured by clock domain, spare-cell clusters in black, clk_pll entering at the keep-out's south-west corner (release 2.3, drawn by flow/picture_clocks.py)](runs/release_2_3_clocks_small.png)

The specification is in [doc/specification.rst](doc/specification.rst), the
ports, registers and packet formats in [doc/interface.rst](doc/interface.rst),
the reviews of the plan, of release 1.1's floorplan and of releases 1.2,
2.0, 2.1 and 2.2 in [doc/design_review.rst](doc/design_review.rst) and the notes for chip
integration, with the hand-off views, in
[doc/integration.rst](doc/integration.rst). Run records are in
[runs/](runs/index.rst).

## Status

**Release 2.3: SIGNOFF OPEN, not signed off.** Sign-off passes every check
but the die-area goal, which stands on the pending list (the release run,
which takes no pending row, ends SIGNOFF FAIL on it), and one own check
misses (the clock leaf-net span). Release 2.3 mends five faults of release
2.2's RTL, four of them with bench runs that fail on release 2.2's RTL and
pass now and the fifth with sign-off's crossing check, and is a new synthesis and layout with release 2.2's flow, tree plan, spare
rule and outline rule
([runs/release_2_3.rst](runs/release_2_3.rst); design review, Review of
release 2.3):

- Link B skewed by DESKEW_DEPTH/2 against link A, counted with each link's
  word framing, lost every odd pixel. The deskew FIFO has D + 6 entries and
  link A a delay of D/2 + 4 (specification, Deskew FIFO, Sizes). Bench runs
  `deskew_window_64` and `deskew_window_16`.
- A clock picker could rest on a bit edge past the search start, so a link
  locked falsely and sent spurious bursts. A sample on an edge now leaves it
  towards later samples, and the first lock waits, up to word 600, for the
  clock picker to settle. Links lock 6.98 to 8.12 us after their reset, inside
  the 10 us that the switch to mode_a waits. Bench runs `picker_edge`,
  `picker_sweep`, `picker_lead` and `picker_jitter`.
- The shadow load waited for `ppi_ready`, so a group sent after VS rose was
  loaded half-way. The shadow now loads when the frame start's line event
  arrives, each burst reads registers 0 to 7 from a copy of its own, and the
  host may start its next group 2 link cycles after VS rises at link A
  (interface, Programming sequence). Bench runs `commit_ready_a`,
  `commit_ready_b`, `commit_ready_gap_b`, `commit_ready_held_a` and
  `commit_ready_held_b`.
- In mode_b a long rst_core_n released in an active line set sts_err[3],
  because link A's side ran in mode_a while the mode control switched back.
  The core is now held until the mode control is ready in the strap's mode,
  and until then link A's side takes mode_sel through its own synchronizer
  and the status stays in reset. Bench runs `core_reset_b` and
  `core_reset_b_link_b`.
- A lone link reset could set its own link's sticky flag through the status
  block's clk_pll copies of its error toggle. The copies now take each
  domain's reset pin through a reset synchronizer on clk_pll, only a
  registered edge flop reaches sts_err, and the sign-off configuration's
  reset crossing entry lists only what its reason covers. Sign-off's crossing
  check with that entry fails on release 2.2's layout; no run of the
  project's own fails on release 2.2's RTL (see Open items). Bench run
  `link_reset_flags` and the mode-switch test's lone link resets.

The bench runs beyond sign-off's twelve run in `make bench-runs`, which
`make check` and `make signoff` call. Two flow changes came out of the release
build: a span limit on the scan_en tree's fifth level (the tree stage had
stopped on a 1.06 ns slew at the root's farthest load), and an ECO step that
routes again every net that sign-off's extraction reads as open
(`flow/split_nets.tcl`, `flow/eco_opens.tcl`; one net, `_01865_`, on the
first full sign-off).

The figures come from the runs named in
[runs/release_2_3.rst](runs/release_2_3.rst):

- `make signoff SIGNOFF_FLAGS=--record` on commit 2290864, in the build
  folder of commit b8baf46's run, whose layout stages it reused (same DEF,
  netlist and GDS): SIGNOFF OPEN, 28 checks passed in mode_a, mode_b, shift
  and capture (DRC and LVS included) with the die-area goal open on its
  pending row, and `12 passed, 1 failed` over sign-off and the own checks,
  the failure the floorplan check's leaf-net span (also listed in
  `signoff/pending`). runs/signoff.csv holds its recorded figures.
- `make signoff SIGNOFF_FLAGS=--record` on commit b8baf46 built that layout
  (stages up to detailed routing shared with commit 5c5e265's run) and gave
  SIGNOFF OPEN and `11 passed, 2 failed`; the timed mode-switch run's
  failure came from the new case's rst_core_n phasing, which commit 2290864
  moves.
- `make clock-breakdown duty-breakdown census` and
  `scripts/power_breakdown.py` on that build, and the views of the run for
  the PLL duty range.
- The landing checks (`.ci/run`) passed on a clean clone of commit 2b28c5a
  with an empty HOME: `8 passed, 0 failed` in 7 min 17 s (and on commit
  5c5e265 in 7 min 56 s).
- `signoff run signoff/hazelnut_ldb.toml --release` on commit 3442b86 gave
  SIGNOFF FAIL with 29 checks passed, the record of 17 figures included, and
  the die-area goal failed, because a release run takes no pending row.
- `make repeat-build repeat-compare` built release 2.3's layout again from
  an empty folder on 4 of the 15 cores (519 s), and the final DEF, netlist
  and GDS equal the release build's. `signoff run
  signoff/hazelnut_ldb_power_b.toml --only power` on the release build gave
  39.44 mW in mode_b.
- `make drc-extra` on the release build: the kit's extra DRC rules, 862
  rules, no marker, 1,398 s.
- The commits after 2290864 change documents and run records, not the flow,
  the tests or the layout. This README's figures are those of the build of
  commit b8baf46 as signed off by the run on 2290864.

Release 2.2 (commit be92266, record [runs/release_2_2.rst](runs/release_2_2.rst))
was a new layout of release 2.1's RTL with a designed scan_en tree, shared tie
cells and a flow that stops on counts, signed off with every own check
passing.

Open items and known weaknesses:

- Sign-off's die-area goal (3,973,000 to 4,054,000 um2, set around release
  2.0's netlist) is missed by 6,496 um2 (0.16%): the specification's outline
  rule, 4:3 at 53% starting utilization from the netlist, gives 2325.12 x
  1746.36 um for release 2.3's netlist, whose five mends add 227 flops. The
  goal stands on `signoff/pending`, so sign-off ends SIGNOFF OPEN.
- The floorplan check's clock leaf-net span misses on the routed layout: 4
  leaf nets span more than 400 um, the widest 532.5 um
  (`clknet_lb_1_gate_152`, a bank gate on the deskew FIFO's write side). The
  limit stands for the slew at far clock pins, which holds (91.7 ps at
  typical against 150 ps); it is listed in `signoff/pending`.
- Two units are over their power budgets in the specification (Power): the
  deskew FIFO at 10.664 mW against 10.5 (two more entries and a delay stage),
  and the group of merge, spares, hub, configuration and status at 3.109 mW
  against 3.1. The block takes 52.233 mW against the 55.0 mW goal
  (`scripts/power_breakdown.py` on the release build).
- clk_pll's duty range at the pin is 48.27% to 50.97% (views), 2.70 points
  wide. Its high end is 0.06 points under release 2.2's 51.03% and 0.01
  under release 2.1's 50.98%, so a PLL held to release 2.2's range does not
  meet it (integration notes, Clocks).
- For the status copies' fault no run of the project's own fails on release
  2.2's RTL. A zero-delay run cannot show the race, and the timed mode-switch
  runs with the expected violations dropped failed on release 2.2's layout
  only on four setup checks of other flops (the hub's dead-clock flops and
  two status flops), not on the copies. Sign-off's crossing check with the
  narrowed entry fails on release 2.2's layout, and `link_reset_flags` fails
  on release 2.2's RTL with 1 ns of skew put into the copies' reset net. The
  timed runs' lone link resets are placed clear of clk_pll edges, so they
  check the crossings at the release, not a clear that meets an edge.
- The mutant draw has 3 survivors of 30 and 4 of 20 (90% and 80%, against
  85% and 70%). Six of them sit in the phase picker's new escape logic of
  the data pickers, which none of sign-off's twelve runs puts on a bit edge.
  Made one by one on their instances in a scratch copy, five fail the picker
  runs beyond the twelve (four on the bench's checks, one on an assertion in
  the RTL in `picker_sweep`). The sixth, `clear_now` with `!near_now` stuck
  at 0 in link A's data picker 2, passes all four picker runs and fails the
  bench run `picker_clear`, whose data lanes wander towards the next edge
  after the data pickers' escape (la_code leaves the model's codes before
  the relock). The seventh survivor is the packetizer's `ready_count`, which
  also survived in release 2.2 ([runs/bench_02.rst](runs/bench_02.rst)).
- The picker tolerates 1/8 bit of edge jitter. With jitter, a data lane's
  skew plus twice the peak jitter must stay within 7/16 bit, and after a lock
  at the 603rd word without jitter the skew must stay under 47/128 bit, both
  narrower than the half bit that the front-end interface allows otherwise
  (specification, Front-end interface and Aligner). The word-600 limit was
  set by simulation, not proved.
- The deskew window's one-cycle framing bound holds for a link that locks
  from reset; after a relock that follows a long wander the framing can
  shift by about two cycles, which no run covers.
- A burst keeps its settings only while the packetizer loses no line event;
  after a lost event (sts_err[3]) two bursts can take a newly committed set.
- `make equiv-release` proves release 2.0's register file and deskew FIFO
  equal to release 1.2's RTL up to commit 3d338fa; from commit 398946b the
  register file is not release 1.2's by design, and the recipe's harness
  still connects the register file's removed `shadow_load` port (not run
  from that commit).
- The tree stage balances the trees on placement estimates, which read the
  routed arrivals early, so the routed skew is what the tree stage left:
  0.493 ns at most (clk_tst), inside the 0.6 ns target.
- Without a time limit, an ECO round's route runs until its starts stop
  gaining. One of release 2.2's trial layouts took 57 starts and about 20
  minutes in one round. The result repeats; only the time varies.
- The scan_en tree's upper nets run up to a millimetre on the default rule,
  with slews of up to 0.46 ns at typical by the stage's estimates (0.68 ns on
  the port buffer's net). The 0.15 ns clock-pin target holds at every test
  enable, not on those nets. The tree has 1,209 cells in seven levels from
  the pin, the most that the specification allows.
- The census lists what stays above its cause: the tie cells of tied SRAM
  pins, and hold pads that the shift constraints' output budgets and the
  library's unconditioned scan-data hold check call for (runs/release_2_3.rst,
  Census).
- The FIFO registers' D pins follow the bus while their clocks are held,
  which costs about 2.6 mW, and the packetizer is not gated.
- Sign-off takes the capture crossing from the hub into the status flops on
  its written reason and prints it as not verified. Nothing in the block
  holds the functional clocks still in test; the chip's test logic must.
- Sign-off holds the wide-rule clock nets to the LEF's spacing, not to the
  rule's wider one, so the wider spacing rests on the router alone.
- The timed capture test runs one seed with delays, up to its first pattern
  that covers every count; other seeds run only without delays.
- The register file's gates are open in reset, so the edge at which its reset
  ends also clocks its registers; removal timing keeps that edge from loading
  data, and the stuck-at faults of the reset term in the 207 gates' enables
  can't be tested (integration notes, Test and scan).
- The whole block was not proved against release 1.2's RTL (no answer in
  1,156 s); only its two changed units were.
- The block is delivered without metal fill, and the density rules were not
  run; the chip's fill step covers the block.
- A copy of the line buffer that takes the bank select one cycle early
  passes the bench, because no port can tell ([runs/bench_02.rst](runs/bench_02.rst)).
- The mode register is an unscanned hub flop that test_mode holds out of
  reset, so pattern generation must take it as 0 after the test entry that
  the integration notes give.
- A configuration request raised within two core cycles after the core
  leaves reset may be acknowledged without a write. The host writes its
  settings after rst_core_n has ended (specification, Resets).
- The register rewrite across a frame start is checked inside the bench run
  `config`, not in a run of its own, because sign-off takes at most twelve
  runs.
- The D-PHY's byte clock in mode_a must branch from the PLL's output at the
  clk_pll pin and reach the D-PHY by a chip wire over the keep-out.
- The cell and technology views are read from the flow's copy of the IHP
  SG13G2 kit, because sign-off reads that copy.
- The integration notes' figures of the layout (pin arrivals, tree and scan
  tables, views comparisons and the like) are release 2.2's unless they name
  release 2.3's run; their Release 2.3 section lists what was measured again.

Older releases are built from their own commits in a clean clone, each with
`make signoff` in an empty build folder:

| release | commit | layout | record |
|---|---|---|---|
| 2.2 | be92266 (or 0e09058, the last commit of that release) | `build/layout` | runs/release_2_2.rst |
| 2.1 | 4e52c34 (or 24abbea, the last commit of that release); its ECO route stops on wall-clock time, so a slower machine may build another layout | `build/layout` | runs/release_2_1.rst |
| 2.0 | e016569 (or 548192d, the last commit of that release) | `build/layout` | runs/release_2_0.rst |
| 1.2 | 536b61a | `build/eco/link_b_error_mask/layout` (release 1.1's layout in `build/layout`) | runs/release_1_2.rst |
| 1.1 | 536b61a (or 6685cff, its release commit) | `build/layout` | runs/release_1_1.rst |
| 1.0 | c312c52 | `build/layout` | runs/release_1_0.rst |

## Targets and results

Figures are release 2.3's, from `make signoff` on commit b8baf46 (sign-off
and the own checks) and from `make clock-breakdown duty-breakdown census` and
`scripts/power_breakdown.py` on that run's build, unless the row says
otherwise. Earlier releases' figures are in
[runs/release_2_2.rst](runs/release_2_2.rst),
[runs/release_2_1.rst](runs/release_2_1.rst),
[runs/release_2_0.rst](runs/release_2_0.rst) and
[runs/release_1_2.rst](runs/release_1_2.rst).

| target (specification) | result | from |
|---|---|---|
| power 55.0 mW or less on the bench's workload_a, mode_a, typical corner | 52.23 mW (release 2.2: 51.40 mW, release 2.0: 51.77 mW, release 1.2: 65.12 mW); the deskew FIFO (10.664 mW against 10.5) and the merge, spares, hub, configuration and status group (3.109 against 3.1) are over their budgets in the specification | sign-off power, `scripts/power_breakdown.py` |
| power in mode_b on the bench's stream_b, no target | 39.44 mW (release 2.2: 38.78 mW), an estimate on the bench's workload, whose DE is high less often than in a real frame (`signoff run signoff/hazelnut_ldb_power_b.toml --only power` on the release build) | sign-off power, signoff/hazelnut_ldb_power_b.toml |
| setup at slow with 5% OCV, all modes: clk_core 8.333 ns (mode_a), 13.468 ns (mode_b), links 13.468 ns, clk_tst 40 ns | slack +0.671 ns (mode_a), +0.306 ns (mode_b), +1.226 ns (shift and capture); floors (release 2.0) +0.404, +0.217, +1.004; release 2.2: +0.572, +0.336, +1.419 | sign-off |
| hold at slow and fast, all modes, at least +0.064 ns in mode_a and mode_b and +0.043 ns in shift and capture | +0.095 ns in every mode at fast, in the hub's clk_la toggle synchronizer (release 2.2: +0.093 ns) | sign-off |
| capture: scan_en 0 to 10 ns after the rising edge of clk_tst, into the scan flops' SE pins and the bank gates' test enables; the gates' enables with scan_en low | SE pins +4.742 ns setup (slow, target +2.951), +0.884 ns hold (fast, target +0.085); gates' test enables +24.752 / +1.093 ns; enables +31.371 / +0.338 ns (release 2.2: SE +4.552 / +1.007 ns) | sign-off, `make timing-classes` |
| scan_en tree: at most 7 cells from the pin to any test enable | 7 cells to every test enable, 1,210 cells with the port buffer for 8,221 test enables, no delay cell; 0.963 ns at fast to 2.815 ns at slow from the pin by the stage's estimate (release 2.2: 6 cells, 1,168) | the scan_en stage's log |
| capture crossings | the hub's dead flags and mode register into the two lock flops and link B's two edge-detector flops, listed for capture alone | sign-off crossings |
| skew 0.6 ns or less per domain and mode | 0.493 ns worst (clk_tst in shift and capture), 0.412 ns on clk_core (mode_a), 0.268 ns on clk_la, 0.214 ns on clk_lb at slow; 0.377 ns (clk_tst) at fast (release 2.2: 0.296 ns) | own clock check, no derates |
| insertion 2.7 ns or less from each clock pin | 2.661 ns worst (clk_core in mode_b), 2.656 ns (clk_core in mode_a), 2.457 ns (clk_la), 2.309 ns (clk_pll), 2.053 ns (clk_lb) at slow (release 2.2: 2.392 ns); over the specification's 2.55 ns latency budget, which sits inside the target | own clock check |
| clock-pin slew 150 ps or less at typical (sign-off) | 91.7 ps worst (release 2.2: 96.9 ps) | sign-off clocks |
| clk_pll's pin on the keep-out edge | Metal4 pin on the keep-out's south side, 10.08 um from its south-west corner | floorplan check, sign-off |
| no clk_core phase under 4.0 ns at the mux output; PLL duty range | the chip must keep clk_pll at 48.27% to 50.97% duty (views), against release 2.2's 48.40% to 51.03%; 47.94% to 51.13% at the register pins at slow | views and duty breakdown |
| spare cells for metal-only changes, a cluster within about 150 um of every register (400 um between SRAMs) | 83 clusters, 1,079 spare and tie cells, with every register within 136.4 um of a cluster of its domain and 384.1 um between SRAMs | floorplan check on the routed layout |
| 4:3 rectangle at 53% starting utilization, die area goal | 2325.12 x 1746.36 um, die_area_um2 4,060,496, over the goal's 4,054,000 (pending) | sign-off, floorplan check |
| PLL keep-out, a square of one sixth of the width, empty | 387.84 um square, no cells, routes or grid | floorplan check and layout |
| signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 free | signals on Metal2 to Metal5, grid on Metal1 rails, Metal5 over the SRAMs and TopMetal1 | floorplan check, sign-off routing |
| static IR drop 3% or less per rail | 0.127% worst (VSS) | sign-off |
| DRC and LVS clean | 0 router violations, kit DRC (590 rules) and LVS pass; the kit's extra rules pass (862 rules, no marker, 1,398 s) | sign-off, `make drc-extra` on the release build |
| mode switch: 20 each way at random phase, no phase under 4.0 ns, done within 16 cycles of the slower clock (clk_pll when clk_la stopped) | timed: shortest phases 4.132 ns high and 4.099 ns low at slow, 4.158 and 4.134 ns at fast; longest switch 114.1 ns at slow and 108.9 ns at fast of 215.5, 50.6 ns of 133.3 with clk_la stopped; 16 lone link resets after a cleared flag set no flag | timed mode-switch test |
| throughput 4 bytes a core cycle in mode_a, 3 in mode_b (goals 3.95, 2.95) | 3.9986 and 2.999 | sign-off (bench workload_a and stream_b) |
| about 30,000 cells and nine SRAMs; sign-off ceiling 60,000 | 21,221 cells after synthesis (release 2.2: 20,458) with 487 clock gates, 34,314 placed cells with spares, ties, trees and repairs (release 2.2: 32,905), counted by role in the census | sign-off, `make census` |
| 16 scan chains | 16 chains of 483 to 484 flops with 4 head flops and 3 lockup latches; all shift, capture and unload correctly, zero-delay and timed at slow and fast | scan shift simulations |
| scan capture with scan_en at the latest point of its budget | 748 falling-edge and 6,982 rising-edge flops, 97 open and 390 closed bank gates compared with the netlist without delays, 0 mismatches at slow and fast | timed scan capture test |
| a layout that repeats on another machine: no stage stops on a time | a second build of commit fb8abd8 from an empty folder on 4 of 15 cores at 8 threads (519 s) gave final DEF, netlist and GDS equal to the release build's | `make repeat-build repeat-compare` |
| bench coverage 90%, mutants 85% and 70% | lines and branches 100%, mutants 27/30 and 16/20 (see Open items) | sign-off |
| release 1.2's function: link B's events set no flag in mode_b | bench run clock_stop (18 of 18 runs pass on the RTL, netlists and gate-level) | sign-off bench and gatesim |
| the five mends of release 2.3 | bench runs deskew_window_64/16, picker_edge/sweep/lead/jitter, commit_ready_a/b/gap_b/held_a/held_b, core_reset_b/_link_b and link_reset_flags pass (14 runs) and fail on release 2.2's RTL but link_reset_flags | `make bench-runs` |
| release 2.0's gated units equal release 1.2's RTL | register file and deskew FIFO proved (`make equiv-release`) up to commit 3d338fa; whole block not proved | equivalence |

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
| `make check` | the landing checks that CI runs (`.ci/run`): sign-off's lock, design, bench, mutant and coverage checks, synthesis and placement with per-mode timing, the floorplan and scan target check, equivalence of the placed netlist with the RTL, sign-off's early check on the placed layout, the mode-switch test, the unknown-output check and the bench runs beyond sign-off's twelve; it ends with a line `N passed, N failed` |
| `make signoff` | the whole flow from the RTL to GDS (synthesis, floorplan, scan, clock trees, routing, ECO), the pictures, the hand-off views, the full sign-off (`signoff/hazelnut_ldb.toml`), and the project's own checks of the routed layout: clock skew and insertion, floorplan and scan targets, scan shift through every chain, the mode-switch test on the RTL and on the routed netlist, the timed mode-switch, scan shift and scan capture runs at slow and fast, the unknown-output check, the bench runs beyond sign-off's twelve, the chip-level timing and the capture slack by class; it ends with a line `N passed, N failed` |
| `make views` | the hand-off views (GDS, LEF, Liberty per mode and corner, netlists, SPEF, SDC, pin table) in `build/views` |
| `make timing-classes` | capture's slack by endpoint class and the scan_en network, on the routed database with the last sign-off run's parasitics |
| `make chip-timing` | the views joined to the neighbours' black boxes in `neighbours/`, timed in every mode at both corners |
| `make check-clocks-cts clock-breakdown duty-breakdown` | the clock check on the tree stage's database, the split of insertion into trunk, hub, tree and bank gate on the routed one, and the duty-cycle distortion of each clock stage with the PLL duty range |
| `make drc-extra` | the kit's extra DRC rules on the final GDS, in a run of their own (about 45 minutes) |
| `make census` | the routed layout's placed cells by role, with area and typical leakage (`scripts/cell_census.py`) |
| `make repeat-build repeat-compare` | a second layout from an empty folder on a quarter of the cores at the same thread count, and the comparison of its final DEF, netlist and GDS with this build's |
| `make equiv-release` | release 2.0's register file and deskew FIFO proved equal to release 1.2's RTL (commit 3f6835a), unit by unit; it runs at commit 3d338fa and earlier (the deskew FIFO's reference taken at depth D + 2), and not from commit 398946b, whose register file is not release 1.2's; it is outside CI and `make signoff` |
| `make bench-runs` | the bench runs beyond sign-off's twelve (`mk/bench.mk`), on the RTL in the simulator; `make bench-test TEST=NAME` runs one test |
| `make synth` | synthesis, with the cell count |
| `make place timing pictures clock-picture` | floorplan and placement, per-mode timing and the layout pictures |

Every stage restarts only when the content of its inputs changes. `build/` is
created by the first command and is never committed.

Releases 1.0, 1.1, 1.2, 2.0, 2.1 and 2.2 are built from their own commits, as
the table in Status gives.

## Repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, top `hazelnut_ldb` |
| model/ | reference model used by the testbench |
| tb/ | self-checking top-level testbench (the twelve runs that sign-off takes, and the runs of `make bench-runs`) |
| tests/ | the project's own tests: mode switch, unknown outputs, scan shift, scan capture, and the register file's harness for the proof against release 1.2 |
| constraints/ | SDC for mode_a, mode_b, shift and capture |
| flow/ | floorplan, pins, SRAM array, grid, scan, placement, clock distribution, routing, ECO, GDS, views and pictures |
| scripts/ | floorplan, scan and clock checks, clock and duty-cycle breakdowns, power breakdown, chip-level timing |
| neighbours/ | black-box views of the LVDS front ends, the chip PLL and the D-PHY transmitter |
| signoff/ | sign-off configuration, locked limits and pending items |
| tools/ | everything that names the team's tools |
| runs/ | run records, report excerpts and layout pictures |
| doc/ | specification, interface, design review and integration notes |
