# Hazelnut-LDB

Hazelnut-LDB is the digital core of a dual-link LVDS to MIPI DSI display
bridge. It recovers the bits of two 7:1 LVDS links from oversampled words,
aligns and merges them into one pixel stream, buffers three lines in nine
two-port SRAMs and sends DSI video packets to the D-PHY transmitter over the
PPI. It runs 1920 x 1080p60 over two links and four DSI lanes (mode_a), or
1280 x 720p60 over one link and three lanes (mode_b), and both modes, scan
shift and scan capture are closed on one flat layout in IHP SG13G2.

![placement after the clock trees, cells coloured by clock domain, spare-cell clusters in black, clk_pll entering at the keep-out's south-west corner (release 2.3, drawn by flow/picture_clocks.py)](runs/release_2_3b_clocks_small.png)

The specification is in [doc/specification.rst](doc/specification.rst), the
ports, registers and packet formats in [doc/interface.rst](doc/interface.rst),
the reviews of the plan, of release 1.1's floorplan and of releases 1.2,
2.0, 2.1 and 2.2 in [doc/design_review.rst](doc/design_review.rst) and the notes for chip
integration, with the hand-off views, in
[doc/integration.rst](doc/integration.rst). Run records are in
[runs/](runs/index.rst).

## Status

**Release 2.3: SIGNOFF PASS**, with `13 passed, 0 failed` over sign-off and the project's
own checks (`make signoff SIGNOFF_FLAGS=--record` on commit 53ef61b).
Release 2.3 mends five faults of release 2.2's RTL, each with bench runs
that fail on release 2.2's RTL and pass now, gates three more pixel
registers for the specification's power budgets, and is a new synthesis
and layout in release 2.0's outline with release 2.2's pins, flow, tree plan
and spare rule ([runs/release_2_3.rst](runs/release_2_3.rst) for the mends
and the first layout, [runs/release_2_3b.rst](runs/release_2_3b.rst) for
the released layout; design review, Review of release 2.3):

- Link B skewed by DESKEW_DEPTH/2 against link A, counted with each link's
  word framing, lost every odd pixel. The deskew FIFO has D + 6 entries and
  link A a delay of D/2 + 4 (specification, Deskew FIFO, Sizes). Bench runs
  `deskew_window_64` and `deskew_window_16`.
- A clock picker could rest on a bit edge past the search start, so a link
  locked falsely and sent spurious bursts. A sample on an edge now leaves it
  towards later samples, and the first lock waits, up to word 600, for the
  clock picker to settle. Links lock 6.98 to 8.12 us after their reset, inside
  the 10 us that the switch to mode_a waits. Bench runs `picker_edge`,
  `picker_sweep`, `picker_lead`, `picker_jitter` and `picker_clear` (the
  escape's end on the data pickers).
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
  reset crossing entry lists only what its reason covers. Bench runs
  `link_reset_flags` and `link_reset_skew` (the copies' resets 500 ps apart),
  sign-off's crossing check, and the mode-switch test's lone link resets.

Beside the mends:

- The outline stays release 2.0's, 2313.12 x 1735.02 um, as the architecture
  fixes it at RTL freeze; the floorplan reports the netlist's utilization in
  it (53.64%). Solved again from the mended netlist it had missed the
  die-area goal by 0.16%. The pins equal release 2.2's.
- Clock gates on the link A delay's pixels, the merge's word register and
  each aligner's RGB bits hold them through blanking (specification,
  Power), which brings every unit inside its power budget.
- The tree stage splits a small gate pool where its widest group is
  narrowest, gives each SRAM's read port second-level buffers of its own,
  the spare stage counts registers near a row gap's open end as outside,
  switching inputs start on `sg13g2_buf_1` port buffers, and the timed
  mode-switch run excuses the status flops while their reset holds them.

The bench runs beyond sign-off's twelve run in `make bench-runs` (16 runs),
which `make check` and `make signoff` call.

The figures come from the runs named in
[runs/release_2_3b.rst](runs/release_2_3b.rst):

- `make signoff SIGNOFF_FLAGS=--record` on commit 53ef61b: SIGNOFF PASS,
  29 checks in mode_a, mode_b, shift and capture (DRC and LVS included), and
  `13 passed, 0 failed` over sign-off and the own checks. Commit 4dcb75c
  holds its record in runs/signoff.csv.
- `signoff run signoff/hazelnut_ldb.toml --release` on commit 4dcb75c, which
  holds that record: SIGNOFF PASS, 30 checks, the record of 17 figures
  matched.
- `make clock-breakdown census`, `scripts/power_breakdown.py` and the views
  (PLL duty range) on that run's build.
- `make repeat-build repeat-compare` built the layout again from an empty
  folder on 4 of the 15 cores (343 s); the final DEF, netlist and GDS equal
  the release build's. `signoff run signoff/hazelnut_ldb_power_b.toml --only
  power` on the release build gave 32.89 mW in mode_b.
- `make drc-extra` on the release build: the kit's extra DRC rules, no
  marker, 1,314 s.
- The landing checks (`.ci/run`) passed on a clean clone of commit 27fe3c0
  with an empty HOME: `8 passed, 0 failed` in 7 min 52 s.
- The commits after 4dcb75c change documents and run records, not the flow,
  the tests or the layout.

Release 2.2 (commit be92266, record [runs/release_2_2.rst](runs/release_2_2.rst))
was a new layout of release 2.1's RTL with a designed scan_en tree, shared tie
cells and a flow that stops on counts, signed off with every own check
passing.

Open items and known weaknesses:

- The unit power budgets hold with little room in two places: the link
  receivers at 8.533 mW against 8.6 and the packetizer at 4.213 mW against
  4.3. Release 2.3's layouts in the frozen outline moved the links by up to
  0.12 mW with the port buffers' sizes alone
  ([runs/release_2_3b.rst](runs/release_2_3b.rst)).
- clk_pll's duty range at the pin is 48.39% to 50.98% (views), which contains release 2.1's 48.46% to 50.98% but not release 2.2's 48.40% to 51.03%, whose high end is 0.05 points higher (integration notes, Clocks).
- The mutant draw has 4 survivors of 30 and 4 of 20 (86.7% and 80%, against
  85% and 70%). Six sit in the phase picker's escape logic of the data
  pickers, which none of sign-off's twelve runs puts on a bit edge. Made one
  by one in scratch copies, all six fail the bench runs beyond the twelve:
  five the four picker runs, and `!near_now` stuck at 0 in `clear_now` the
  run `picker_clear`. The packetizer's `ready_count` survived in release 2.2
  as well ([runs/bench_02.rst](runs/bench_02.rst)). The new survivor, the
  reset of link B's aligner pixel taken out, cannot be caught by any run:
  the pixel is read only at DE, after a load at DE, so no output can show
  its value after reset. The reset stays so that the register starts known
  for scan.
- `link_reset_skew` models the status copies' reset skew by holding one copy
  with a force for 500 ps. It leaves out a late reset on the change flop
  itself, the synchronizer's first stage, the other three toggles, mode_b
  and setup and hold. In the timed mode-switch runs the checks on the
  status's sts_err, sts_lock and lock synchronizer flops are excused while
  their reset pin is low, as those on the core tree's cells are in the
  core's reset windows.
- The picker tolerates 1/8 bit of edge jitter. With jitter, a data lane's
  skew plus twice the peak jitter must stay within 7/16 bit, and after a lock
  at the 603rd word without jitter the skew must stay under 47/128 bit, both
  narrower than the half bit that the front-end interface allows otherwise
  (specification, Front-end interface and Aligner). The word-600 limit was
  set by simulation, not proved. `picker_clear` relies on dual-Dirac jitter
  of exactly 1/8 bit to bring an edge next to the sample, and fails rather
  than passes if that stops happening.
- The deskew window's one-cycle framing bound holds for a link that locks
  from reset; after a relock that follows a long wander the framing can
  shift by about two cycles, which no run covers.
- A burst keeps its settings only while the packetizer loses no line event;
  after a lost event (sts_err[3]) two bursts can take a newly committed set.
- `make equiv-release` proves release 2.0's register file and deskew FIFO
  equal to release 1.2's RTL up to commit 3d338fa; from commit 398946b the
  register file is not release 1.2's by design, and the recipe's harness
  still connects the register file's removed `shadow_load` port (not run
  from that commit). The whole block was not proved against release 1.2's
  RTL.
- The tree stage balances the trees on placement estimates. Upper-level nets
  routed up to 0.4 ns slower than estimated until second-level clusters
  were held to 300 um; the routed insertion and skew are what the tree stage
  left: 2.474 ns and 0.300 ns at most, inside 2.7 and 0.6 ns.
- Without a time limit, an ECO round's route runs until its starts stop
  gaining. One of release 2.2's trial layouts took 57 starts and about 20
  minutes in one round. The result repeats; only the time varies.
- The scan_en tree's upper nets run up to a millimetre on the default rule.
  The 0.15 ns clock-pin target holds at every test enable, not on those
  nets, and the tree has the seven levels from the pin that the
  specification allows. A trial layout whose clock tree moved the gates'
  places stopped in the scan_en stage on a 0.830 ns slew at typical.
- The census lists what stays above its cause: the tie cells of tied SRAM
  pins, and hold pads that the shift constraints' output budgets and the
  library's unconditioned scan-data hold check call for.
- The FIFO registers' D pins follow the write bus while their clocks are
  held, and the packetizer is not gated.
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
| 2.3, first layout (SIGNOFF OPEN, in the larger outline) | b8baf46 (or 5c4362b, the last commit before the second layout) | `build/layout` | runs/release_2_3.rst |
| 2.2 | be92266 (or 0e09058, the last commit of that release) | `build/layout` | runs/release_2_2.rst |
| 2.1 | 4e52c34 (or 24abbea, the last commit of that release); its ECO route stops on wall-clock time, so a slower machine may build another layout | `build/layout` | runs/release_2_1.rst |
| 2.0 | e016569 (or 548192d, the last commit of that release) | `build/layout` | runs/release_2_0.rst |
| 1.2 | 536b61a | `build/eco/link_b_error_mask/layout` (release 1.1's layout in `build/layout`) | runs/release_1_2.rst |
| 1.1 | 536b61a (or 6685cff, its release commit) | `build/layout` | runs/release_1_1.rst |
| 1.0 | c312c52 | `build/layout` | runs/release_1_0.rst |

## Targets and results

Figures are release 2.3's, from `make signoff SIGNOFF_FLAGS=--record` on
commit 53ef61b (sign-off and the own checks) and from `make clock-breakdown
census` and `scripts/power_breakdown.py` on that run's build, unless the row
says otherwise. Earlier releases' figures are in
[runs/release_2_3.rst](runs/release_2_3.rst) (release 2.3's first layout),
[runs/release_2_2.rst](runs/release_2_2.rst),
[runs/release_2_1.rst](runs/release_2_1.rst),
[runs/release_2_0.rst](runs/release_2_0.rst) and
[runs/release_1_2.rst](runs/release_1_2.rst).

| target (specification) | result | from |
|---|---|---|
| power 55.0 mW or less on the bench's workload_a, mode_a, typical corner, and each unit inside its budget | 47.39 mW (release 2.2: 51.40 mW, release 1.2: 65.12 mW); every unit inside its budget, the link receivers at 8.533 mW of 8.6 and the packetizer at 4.213 of 4.3 the closest ([runs/release_2_3b.rst](runs/release_2_3b.rst)) | sign-off power, `scripts/power_breakdown.py` |
| power in mode_b on the bench's stream_b, no target | 32.89 mW (release 2.2: 38.78 mW), an estimate on the bench's workload, whose DE is high less often than in a real frame (`signoff run signoff/hazelnut_ldb_power_b.toml --only power` on the release build) | sign-off power, signoff/hazelnut_ldb_power_b.toml |
| setup at slow with 5% OCV, all modes: clk_core 8.333 ns (mode_a), 13.468 ns (mode_b), links 13.468 ns, clk_tst 40 ns | slack +0.724 ns (mode_a), +0.316 ns (mode_b), +1.449 ns (shift and capture); floors (release 2.0) +0.404, +0.217, +1.004; release 2.2: +0.572, +0.336, +1.419 | sign-off |
| hold at slow and fast, all modes, at least +0.064 ns in mode_a and mode_b and +0.043 ns in shift and capture | +0.085 ns in every mode at fast, into the clock switch's select synchronizer (release 2.2: +0.093 ns) | sign-off |
| capture: scan_en 0 to 10 ns after the rising edge of clk_tst, into the scan flops' SE pins and the bank gates' test enables; the gates' enables with scan_en low | SE pins +5.320 ns setup (slow, target +2.951), +0.835 ns hold (fast, target +0.085); gates' test enables +25.132 / +1.017 ns; enables +29.932 / +0.298 ns (release 2.2: SE +4.552 / +1.007 ns) | sign-off, `make timing-classes` |
| scan_en tree: at most 7 cells from the pin to any test enable | 7 cells to every test enable, 1,236 cells with the port buffer for 8,347 test enables, no delay cell; 1.063 ns at fast to 2.952 ns at slow from the pin by the stage's estimate (release 2.2: 6 cells, 1,168) | the scan_en stage's log |
| capture crossings | the hub's dead flags and mode register into the two lock flops and link B's two edge-detector flops, listed for capture alone | sign-off crossings |
| skew 0.6 ns or less per domain and mode | 0.300 ns worst (clk_core in mode_a), 0.288 ns on clk_tst (shift and capture), 0.275 ns on clk_la, 0.217 ns on clk_lb at slow (release 2.2: 0.296 ns) | own clock check, no derates |
| insertion 2.7 ns or less from each clock pin | 2.474 ns worst (clk_la), 2.441 ns (clk_core in mode_b), 2.289 ns (clk_pll), 2.077 ns (clk_lb) at slow (release 2.2: 2.392 ns) | own clock check |
| clock-pin slew 150 ps or less at typical (sign-off) | 66.4 ps worst (release 2.2: 96.9 ps) | sign-off clocks |
| clk_pll's pin on the keep-out edge | Metal4 pin on the keep-out's south side, 10.08 um from its south-west corner | floorplan check, sign-off |
| no clk_core phase under 4.0 ns at the mux output; PLL duty range | the chip must keep clk_pll at 48.39% to 50.98% duty (views), against release 2.2's 48.40% to 51.03% | views |
| spare cells for metal-only changes, a cluster within about 150 um of every register (400 um between SRAMs) | 84 clusters, 1,092 spare and tie cells, with every register within 136.4 um of a cluster of its domain and 385.1 um between SRAMs | floorplan check on the routed layout |
| 4:3 rectangle at 53% starting utilization, fixed at RTL freeze; die area goal | 2313.12 x 1735.02 um, release 2.0's outline, die_area_um2 4,013,309 inside the goal's 3,973,000 to 4,054,000; 53.64% for release 2.3's netlist at the floorplan | sign-off, floorplan log and check |
| PLL keep-out, a square of one sixth of the width, empty | 385.92 um square, no cells, routes or grid | floorplan check and layout |
| signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 free | signals on Metal2 to Metal5, grid on Metal1 rails, Metal5 over the SRAMs and TopMetal1 | floorplan check, sign-off routing |
| static IR drop 3% or less per rail | 0.116% worst | sign-off |
| DRC and LVS clean | 0 router violations, kit DRC and LVS pass; the kit's extra rules pass with no marker (1,314 s) | sign-off, `make drc-extra` on the release build |
| mode switch: 20 each way at random phase, no phase under 4.0 ns, done within 16 cycles of the slower clock (clk_pll when clk_la stopped) | timed: shortest phases 4.117 ns high and 4.093 ns low at slow, 4.151 and 4.133 ns at fast; longest switch 109.2 ns at slow and 107.7 ns at fast of 215.5, 48.8 ns of 133.3 with clk_la stopped; 16 lone link resets after a cleared flag set no flag | timed mode-switch test |
| throughput 4 bytes a core cycle in mode_a, 3 in mode_b (goals 3.95, 2.95) | 3.9986 and 2.999 | sign-off (bench workload_a and stream_b) |
| about 30,000 cells and nine SRAMs; sign-off ceiling 60,000 | 21,386 cells after synthesis (release 2.2: 20,458) with 613 clock gates, 34,622 placed cells with spares, ties, trees and repairs (release 2.2: 32,905), counted by role in the census | sign-off, `make census` |
| 16 scan chains | 16 chains of 483 to 484 flops with 4 head flops and 3 lockup latches; all shift, capture and unload correctly, zero-delay and timed at slow and fast | scan shift simulations |
| scan capture with scan_en at the latest point of its budget | 748 falling-edge and 6,982 rising-edge flops, 36 open and 577 closed bank gates compared with the netlist without delays, 0 mismatches at slow and fast | timed scan capture test |
| a layout that repeats on another machine: no stage stops on a time | a second build of commit 53ef61b from an empty folder on 4 of 15 cores at 8 threads (343 s) gave final DEF, netlist and GDS equal to the release build's | `make repeat-build repeat-compare` |
| bench coverage 90%, mutants 85% and 70% | lines and branches 100%, mutants 26/30 and 16/20 (see Open items) | sign-off |
| release 1.2's function: link B's events set no flag in mode_b | bench run clock_stop (18 of 18 runs pass on the RTL, netlists and gate-level) | sign-off bench and gatesim |
| the five mends of release 2.3 | bench runs deskew_window_64/16, picker_edge/sweep/lead/jitter/clear, commit_ready_a/b/gap_b/held_a/held_b, core_reset_b/_link_b, link_reset_flags and link_reset_skew pass (16 runs), and each mend has runs that fail on release 2.2's RTL | `make bench-runs` |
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
