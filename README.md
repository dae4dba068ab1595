# Hazelnut-LDB

Hazelnut-LDB is the digital core of a dual-link LVDS to MIPI DSI display
bridge. It recovers the bits of two 7:1 LVDS links from oversampled words,
aligns and merges them into one pixel stream, buffers three lines in nine
two-port SRAMs and sends DSI video packets to the D-PHY transmitter over the
PPI. It runs 1920 x 1080p60 over two links and four DSI lanes (mode_a), or
1280 x 720p60 over one link and three lanes (mode_b), and both modes, scan
shift and scan capture are closed on one flat layout in IHP SG13G2.

![placement after the clock trees, cells coloured by clock domain, spare-cell clusters in black, clk_pll entering at the keep-out's south-west corner (release 2.4, drawn by flow/picture_clocks.py)](runs/release_2_4_clocks_small.png)

The specification is in [doc/specification.rst](doc/specification.rst), the
ports, registers and packet formats in [doc/interface.rst](doc/interface.rst),
the reviews of the plan, of release 1.1's floorplan and of releases 1.2,
2.0, 2.1, 2.2, 2.3 and 2.4 in [doc/design_review.rst](doc/design_review.rst) and the notes for chip
integration, with the hand-off views, in
[doc/integration.rst](doc/integration.rst). Run records are in
[runs/](runs/index.rst).

## Status

**Release 2.4: SIGNOFF PASS**, with `13 passed, 0 failed` over sign-off and the project's
own checks (`make signoff SIGNOFF_FLAGS=--record` on commit 5d32378).
Release 2.4 is a new synthesis and layout in the frozen outline with release
2.3's pins, flow, tree plan and spare rule. Its RTL counts the deskew FIFO's
fill round the pointer states in use and keeps a data lane's slip of the word
before a load off the loaded rotation (specification, Deskew FIFO and
Aligner). Its clock tree drives a bank gate's widely spread registers through
a branch buffer, and its routed ECO takes stages off padding chains that
routed late (specification, Clock distribution). The run record is
[runs/release_2_4.rst](runs/release_2_4.rst), and the design review's Review
of release 2.4 gives each fault with the runs that cover it.

The bench runs beyond sign-off's twelve run in `make bench-runs` (20 runs),
which `make check` and `make signoff` call.

The figures come from the runs named in
[runs/release_2_4.rst](runs/release_2_4.rst):

- `make signoff SIGNOFF_FLAGS=--record` on commit 5d32378: SIGNOFF PASS,
  29 checks in mode_a, mode_b, shift and capture (DRC and LVS
  included), and `13 passed, 0 failed` over sign-off and the own checks. Commit
  b722390 holds its record in runs/signoff.csv.
- `signoff run signoff/hazelnut_ldb.toml --release` on commit b722390,
  which holds that record: SIGNOFF PASS, 30 checks, the record of 17 figures matched.
- `make clock-breakdown duty-breakdown census`, `scripts/power_breakdown.py`,
  `signoff run signoff/hazelnut_ldb_power_b.toml --only power` and the
  views (PLL duty range) on that run's build.
- `make repeat-build repeat-compare` on commit 6aa92e3, whose layout equals
  5d32378's: the layout built again from an empty folder on 4 of the 15
  cores (474 s) gave final DEF, netlist and GDS equal to the
  release build's.
- `make drc-extra` on 6aa92e3's build, whose GDS equals the release GDS: the
  kit's extra DRC rules, no marker, 1,468 s.
- The landing checks (`.ci/run`) on a clean clone of commit 438ecd4 with an
  empty HOME: `8 passed, 0 failed` in 11 min 41 s.
- The commits after b722390 change documents, run records, the power
  breakdown and census scripts and one comment in flow/clock_tree.tcl (commit
  952ec82), not the tests or the layout: `make all` on 952ec82 in an empty
  folder rebuilt the release layout (final DEF, netlist and GDS equal).

The folder eco/ keeps the scripts and patches of earlier layout changes that
this layout does not need: release 1.2's metal-only change, which runs at
commit 63869bf, and the SRAM read-pad ECO stage, which runs at commit
67a3ca0 ([eco/README.rst](eco/README.rst)). Neither the build nor the
landing checks run them.

Open items and known weaknesses:

- The unit power budgets hold with little room in two places: the link
  receivers at 8.551 mW against 8.6 and the packetizer at 4.157 mW
  against 4.3. The port buffers' sizes alone move the links by up to
  0.12 mW ([runs/release_2_3b.rst](runs/release_2_3b.rst)).
- clk_pll's duty range at the pin is 48.57% to 50.95% (views), narrower at
  both ends than release 2.3's 48.39% to 50.98% and release 2.1's 48.46% to
  50.98%. Spare flops of the core tree set both ends, one behind five
  `sg13g2_buf_4` pads that the routed ECO keeps because no gate lies below
  them ([runs/release_2_4.rst](runs/release_2_4.rst); integration notes,
  Release 2.4).
- The mutant draw has 4 survivors of 30 and 4 of 20 (86.7% and 80%, against
  85% and 70%). Six sit in the phase picker's escape logic of the data
  pickers, which none of sign-off's twelve runs puts on a bit edge. Made one
  by one in scratch copies, all six fail the bench runs beyond the twelve:
  five the four picker runs, and `!near_now` stuck at 0 in `clear_now` the
  run `picker_clear`. The packetizer's `ready_count` survives too
  ([runs/bench_02.rst](runs/bench_02.rst)). The reset of link B's aligner
  pixel taken out cannot be caught by any run: the pixel is read only at
  DE, after a load at DE, so no output can show its value after reset. The
  reset stays so that the register starts known for scan.
- deskew_wrap_16 and deskew_wrap_40 run with the links at zero skew. Near
  the top of each depth range where release 2.3's fill was wrong (D = 24 and
  56) the false full needs link B leading, which no committed run sets; a
  trial with link B leading by 10 cycles failed at D = 24 on release 2.3's
  FIFO and passed on the mended one, and D = 56 was not run that way.
- lock_slip_later and lock_slip_earlier hold every lane of a link at one
  phase (with a data lane 1/128 bit off, no slip came in flight at a load),
  hold each loss of lock to a VS line, and restart the drift with a link
  reset after about two losses, because the front-end model covers about
  14 bits of lane phase either way.
- The mode_b latency of the specification (DSI packetizer), counted from the
  clk_la edge of the link A word in which HS rises, was not measured by a
  run of ours. The bench counts from the word's samples at the pins and
  reads one word alignment a run (54.00 link cycles at D = 64, 30.00 at
  D = 16, stream_b).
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
- The tree stage balances the trees on placement estimates, and upper-level
  nets route slower than estimated. The routed ECO takes stages off padded
  chains that end late, but never a chain's first stage, and it can't speed
  up a branch without padding. The routed insertion and skew are at most
  2.589 ns and 0.336 ns, inside 2.7 and 0.6 ns, and the worst total is
  0.036 ns past the specification's 2.55 ns latency budget. The merge word's
  registers, under the two split gates, see one tree stage more than the
  rest.
- Without a time limit, an ECO round's route runs until its starts stop
  gaining. One of release 2.2's trial layouts took 57 starts and about 20
  minutes in one round. The result repeats; only the time varies.
- The scan_en tree's upper nets run up to a millimetre on the default rule.
  The 0.15 ns clock-pin target holds at every test enable, not on those
  nets, and the tree has the seven levels from the pin that the
  specification allows.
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
  release 2.3's or 2.4's run; their Release 2.3 and Release 2.4 sections
  list what was measured again.

Older releases are built from their own commits in a clean clone, each with
`make signoff` in an empty build folder:

| release | commit | layout | record |
|---|---|---|---|
| 2.3 | 53ef61b (or 4c0e5db, the last commit of that release) | `build/layout` | runs/release_2_3b.rst |
| 2.3, first layout (SIGNOFF OPEN, in the larger outline) | b8baf46 (or 5c4362b, the last commit before the second layout) | `build/layout` | runs/release_2_3.rst |
| 2.2 | be92266 (or 0e09058, the last commit of that release) | `build/layout` | runs/release_2_2.rst |
| 2.1 | 4e52c34 (or 24abbea, the last commit of that release); its ECO route stops on wall-clock time, so a slower machine may build another layout | `build/layout` | runs/release_2_1.rst |
| 2.0 | e016569 (or 548192d, the last commit of that release) | `build/layout` | runs/release_2_0.rst |
| 1.2 | 536b61a | `build/eco/link_b_error_mask/layout` (release 1.1's layout in `build/layout`) | runs/release_1_2.rst |
| 1.1 | 536b61a (or 6685cff, its release commit) | `build/layout` | runs/release_1_1.rst |
| 1.0 | c312c52 | `build/layout` | runs/release_1_0.rst |

## Targets and results

Figures are release 2.4's, from `make signoff SIGNOFF_FLAGS=--record` on
commit 5d32378 (sign-off and the own checks) and from `make clock-breakdown
census` and `scripts/power_breakdown.py` on that run's build, unless the row
says otherwise. Earlier releases' figures are in
[runs/release_2_3b.rst](runs/release_2_3b.rst) (release 2.3),
[runs/release_2_3.rst](runs/release_2_3.rst) (release 2.3's first layout),
[runs/release_2_2.rst](runs/release_2_2.rst),
[runs/release_2_1.rst](runs/release_2_1.rst),
[runs/release_2_0.rst](runs/release_2_0.rst) and
[runs/release_1_2.rst](runs/release_1_2.rst).

| target (specification) | result | from |
|---|---|---|
| power 55.0 mW or less on the bench's workload_a, mode_a, typical corner, and each unit inside its budget | 47.22 mW (release 2.3: 47.39 mW, release 1.2: 65.12 mW); every unit inside its budget, the link receivers at 8.551 mW of 8.6 and the packetizer at 4.157 of 4.3 the closest ([runs/release_2_4.rst](runs/release_2_4.rst)) | sign-off power, `scripts/power_breakdown.py` |
| power in mode_b on the bench's stream_b, no target | 32.92 mW (release 2.3: 32.89 mW), an estimate on the bench's workload, whose DE is high less often than in a real frame (`signoff run signoff/hazelnut_ldb_power_b.toml --only power` on the release build) | sign-off power, signoff/hazelnut_ldb_power_b.toml |
| setup at slow with 5% OCV, all modes: clk_core 8.333 ns (mode_a), 13.468 ns (mode_b), links 13.468 ns, clk_tst 40 ns | slack +0.764 ns (mode_a), +0.303 ns (mode_b), +1.176 ns (shift and capture); floors (release 2.0) +0.404, +0.217, +1.004; release 2.3: +0.724, +0.316, +1.449 | sign-off |
| hold at slow and fast, all modes, at least +0.064 ns in mode_a and mode_b and +0.043 ns in shift and capture | +0.100 ns in every mode at fast, into the hub's lb_toggle_last flop (release 2.3: +0.085 ns) | sign-off |
| capture: scan_en 0 to 10 ns after the rising edge of clk_tst, into the scan flops' SE pins and the bank gates' test enables; the gates' enables with scan_en low | SE pins +5.214 ns setup (slow, target +2.951), +0.888 ns hold (fast, target +0.085); gates' test enables +24.817 / +1.112 ns; enables +29.654 / +0.232 ns (release 2.3: SE +5.320 / +0.835 ns) | sign-off, `make timing-classes` |
| scan_en tree: at most 7 cells from the pin to any test enable | 7 cells to every test enable, 1,227 cells with the port buffer for 8,349 test enables, no delay cell; 1.162 ns at fast to 3.337 ns at slow from the pin by the stage's estimate (release 2.3: 1,236) | the scan_en stage's log |
| capture crossings | the hub's dead flags and mode register into the two lock flops and link B's two edge-detector flops, listed for capture alone | sign-off crossings |
| skew 0.6 ns or less per domain and mode | 0.336 ns worst (clk_core in mode_a), 0.328 ns on clk_tst (shift and capture) and clk_core in mode_b, 0.246 ns on clk_la, 0.219 ns on clk_lb at slow (release 2.3: 0.300 ns) | own clock check, no derates |
| insertion 2.7 ns or less from each clock pin | 2.589 ns worst (clk_la), 2.580 ns (clk_core in mode_b), 2.492 ns (clk_pll), 2.192 ns (clk_lb) at slow (release 2.3: 2.474 ns) | own clock check |
| clock-pin slew 150 ps or less at typical (sign-off) | 87.5 ps worst (release 2.3: 66.4 ps) | sign-off clocks |
| clk_pll's pin on the keep-out edge | Metal4 pin on the keep-out's south side, 10.08 um from its south-west corner | floorplan check, sign-off |
| no clk_core phase under 4.0 ns at the mux output; PLL duty range | the chip must keep clk_pll at 48.57% to 50.95% duty (views), against release 2.3's 48.39% to 50.98% (see Open items) | views |
| spare cells for metal-only changes, a cluster within about 150 um of every register (400 um between SRAMs) | 79 clusters, 1,027 spare cells, with every register within 136.2 um of a cluster of its domain and 383.7 um between SRAMs | floorplan check on the routed layout |
| 4:3 rectangle at 53% starting utilization, fixed at RTL freeze; die area goal | 2313.12 x 1735.02 um, release 2.0's outline, die_area_um2 4,013,309 inside the goal's 3,973,000 to 4,054,000; 53.64% for release 2.4's netlist at the floorplan | sign-off, floorplan log and check |
| PLL keep-out, a square of one sixth of the width, empty | 385.92 um square, no cells, routes or grid | floorplan check and layout |
| signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 free | signals on Metal2 to Metal5, grid on Metal1 rails, Metal5 over the SRAMs and TopMetal1 | floorplan check, sign-off routing |
| static IR drop 3% or less per rail | 0.087% worst (VDD) | sign-off |
| DRC and LVS clean | 0 router violations, kit DRC and LVS pass; the kit's extra rules pass with no marker (1,468 s, on 6aa92e3's build, whose GDS equals the release GDS) | sign-off, `make drc-extra` |
| mode switch: 20 each way at random phase, no phase under 4.0 ns, done within 16 cycles of the slower clock (clk_pll when clk_la stopped) | timed: shortest phases 4.111 ns high and 4.089 ns low at slow, 4.143 and 4.126 ns at fast; longest switch 109.2 ns at slow and 107.7 ns at fast of 215.5, 48.8 ns of 133.3 with clk_la stopped; 16 lone link resets after a cleared flag set no flag | timed mode-switch test |
| throughput 4 bytes a core cycle in mode_a, 3 in mode_b (goals 3.95, 2.95) | 3.9986 and 2.999 | sign-off (bench workload_a and stream_b) |
| about 30,000 cells and nine SRAMs; sign-off ceiling 60,000 | 21,399 cells after synthesis (release 2.3: 21,386) with 613 clock gates, 33,795 placed cells with spares, ties, trees and repairs (release 2.3: 34,622), counted by role in the census | sign-off, `make census` |
| 16 scan chains | 16 chains of 483 to 484 flops with 4 head flops and 3 lockup latches; all shift, capture and unload correctly, zero-delay and timed at slow and fast | scan shift simulations |
| scan capture with scan_en at the latest point of its budget | 748 falling-edge and 6,984 rising-edge flops, 50 open and 563 closed bank gates compared with the netlist without delays, 0 mismatches at slow and fast | timed scan capture test |
| a layout that repeats on another machine: no stage stops on a time | a second build of commit 6aa92e3, whose layout equals 5d32378's, from an empty folder on 4 of 15 cores at 8 threads (474 s) gave final DEF, netlist and GDS equal to the first build's | `make repeat-build repeat-compare`, `scripts/compare_builds.py` |
| bench coverage 90%, mutants 85% and 70% | lines and branches 100%, mutants 26/30 and 16/20 (see Open items) | sign-off |
| release 1.2's function: link B's events set no flag in mode_b | bench run clock_stop (18 of 18 runs pass on the RTL, netlists and gate-level) | sign-off bench and gatesim |
| the mends of releases 2.3 and 2.4 | bench runs deskew_window_64/16, deskew_wrap_16/40, picker_edge/sweep/lead/jitter/clear, lock_slip_later/earlier, commit_ready_a/b/gap_b/held_a/held_b, core_reset_b/_link_b, link_reset_flags and link_reset_skew pass (20 runs); release 2.4's four new runs fail on release 2.3's RTL, and release 2.3's runs fail on release 2.2's | `make bench-runs` |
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

Releases 1.0, 1.1, 1.2, 2.0, 2.1, 2.2 and 2.3 are built from their own
commits, as the table in Status gives.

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
| eco/ | scripts and patches of earlier layout changes, outside the build, each with the commit at which it runs |
| runs/ | run records, report excerpts and layout pictures |
| doc/ | specification, interface, design review and integration notes |
