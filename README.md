# Hazelnut-LDB

Hazelnut-LDB is the digital core of a dual-link LVDS to MIPI DSI display
bridge. It recovers the bits of two 7:1 LVDS links from oversampled words,
aligns and merges them into one pixel stream, buffers three lines in nine
two-port SRAMs and sends DSI video packets to the D-PHY transmitter over the
PPI. It runs 1920 x 1080p60 over two links and four DSI lanes (mode_a), or
1280 x 720p60 over one link and three lanes (mode_b), and both modes, scan
shift and scan capture are closed on one flat layout in IHP SG13G2.

![placement after the clock trees, cells coloured by clock domain, spare-cell clusters in black, clk_pll entering at the keep-out's south-west corner (release 2.2, drawn by flow/picture_clocks.py)](runs/release_2_2_clocks_small.png)

The specification is in [doc/specification.rst](doc/specification.rst), the
ports, registers and packet formats in [doc/interface.rst](doc/interface.rst),
the reviews of the plan, of release 1.1's floorplan and of releases 1.2,
2.0, 2.1 and 2.2 in [doc/design_review.rst](doc/design_review.rst) and the notes for chip
integration, with the hand-off views, in
[doc/integration.rst](doc/integration.rst). Run records are in
[runs/](runs/index.rst).

## Status

**Release 2.2: SIGNOFF PASS, every own check passes, and every floor holds.**
Release 2.2 is a new layout of release 2.1's RTL and synthesized netlist,
with release 2.1's outline, pins, tree plan, spare rule and bank gates. It
gives scan_en a buffer tree of its own design, lets constant pins share tie
cells, and stops every flow stage on a count instead of a time, so that a
slower or busier machine builds the same layout at the fixed thread count
(two builds on one machine, on 11 and on 4 cores, came out equal). A cell census of
the routed layout says where the cells beyond synthesis go
([runs/census_01.rst](runs/census_01.rst)).

The first signed-off layout of release 2.2 (commit 1ba7d95) left the duty
range that the chip must keep at the clk_pll pin 0.11 points short of
release 2.1's at its low end. The routed ECO now swaps the padding buffers
ahead of the subtrees with bank gates for `sg13g2_buf_2`, whose rising and
falling delays match, and the range is 48.40% to 51.03%, which holds release
2.1's 48.46% to 50.98% (runs/release_2_2.rst, clk_pll's duty range, with the
other layouts tried).

The figures come from the runs named in
[runs/release_2_2.rst](runs/release_2_2.rst):

- `make signoff SIGNOFF_FLAGS=--record` on commit be92266, from an empty
  build folder, rebuilt the layout from the RTL and gave SIGNOFF PASS (29
  checks, in mode_a, mode_b, shift and capture, DRC and LVS included) and
  `12 passed, 0 failed` over sign-off and the own checks, in 48 minutes.
  runs/signoff.csv holds its recorded figures (commit b14e5fc).
- `signoff run signoff/hazelnut_ldb.toml --release` on commit b14e5fc gave
  SIGNOFF PASS with 30 checks, the record of 17 figures included.
- `make repeat-build` built a second layout of commit be92266 from an empty
  folder on 4 of the machine's 15 cores, beside the release build on 11, both
  at 8 threads, and `make repeat-compare` found the final DEF, netlist and
  GDS equal ([runs/repeat_01.rst](runs/repeat_01.rst)).
- `make drc-extra` on the release build: the kit's extra DRC rules, 862
  rules, no marker, 3,373 s.
- The landing checks (`.ci/run`) passed on a clean clone of commit 43e6cf2
  with an empty HOME: `7 passed, 0 failed` in 7 min 19 s (and on commit
  ac62ec5, before the ECO's pad swap, in 11 min 15 s).
- `signoff/pending` is empty.
- The commits after b14e5fc change documents and run records, not the flow,
  the tests or the layout. This README's figures are those of commit
  be92266's build.

What changed from release 2.1, and why:

- scan_en is held out of the placer's and the repairs' buffering, and
  `flow/scan_enable.tcl` builds its tree after the clock trees: leaves of at
  most eight test enables grouped by place, upper levels of at most eight
  within span limits, one root that the port buffer drives, sizes chosen for
  0.12 ns of slew at the test enables at typical (specification, Scan,
  scan_en distribution). Later repairs hold it untouched. It has 1,168 cells
  in six levels, against release 2.1's 1,464 repair cells in up to 20, and
  SE setup at slow rose from +1.558 to +4.552 ns, SE hold at fast from
  +0.085 to +1.007 ns (sign-off's parasitics, `make timing-classes`). No
  test enable was padded and no delay cell was needed.
- The routed ECO swaps the 18 padding buffers ahead of gated subtrees for
  `sg13g2_buf_2` (`flow/eco_clock.tcl`), which brought clk_pll's duty range
  from 48.57% to 51.21% on the first signed-off layout to 48.40% to 51.03%.
- `flow/tie_groups.tcl` gives each group of up to eight nearby constant pins
  a tie cell of its own, where release 2.1 had 1,447 buffers and inverters
  behind two synthesis ties. The tied SRAM pins still get one tie cell each
  from the placement repair.
- The main route stops after 64 iterations a start and an ECO round's route
  after 24, in place of the one-hour and 15-minute wall-clock limits, and
  `THREADS` is fixed at 8 in the Makefile.
- Placed cells fell from 34,084 to 32,905 and power from 52.10 to 51.40 mW.
  Setup slack is +0.572 / +0.336 / +1.419 ns (mode_a / mode_b / shift and
  capture) against +0.624 / +0.272 / +1.089, and hold +0.093 ns in every
  mode against +0.103 / +0.043. Worst insertion at slow fell from 2.542 to
  2.392 ns, skew from 0.415 to 0.296 ns.
- The design review's Review of release 2.2 covers the plan's four cases.

Release 2.1 (commit 4e52c34, record [runs/release_2_1.rst](runs/release_2_1.rst))
added the scan capture mode to release 2.0's RTL and was a new layout with
the kit's via resistance in every flow stage and the trees' long nets on the
double-width rule, which brought the worst insertion from 2.785 to 2.542 ns.
Release 2.0 (commit e016569, record [runs/release_2_0.rst](runs/release_2_0.rst))
put 466 clock gates on the register banks and brought workload_a from
65.1 mW to 51.77 mW.

Open items and known weaknesses:

- clk_pll's duty range at the pin, 48.40% to 51.03%, holds release 2.1's
  but is 2.62 points wide against release 1.1's 3.0, and the PLL's own
  duty-cycle figure must be held against it (integration notes, Clocks). Its
  ends lie 5 ps and 4 ps of phase inside release 2.1's, so a new layout can lose them.
- The tree stage balances the trees on placement estimates, which read the
  routed arrivals early, so the routed skew is what the tree stage left:
  0.296 ns at most, inside the 0.6 ns target.
- Without a time limit, an ECO round's route runs until its starts stop
  gaining. In the release build every round closed in 30 s or less, but one
  of the duty range's trial layouts took 57 starts and about 20 minutes in
  one round. The result repeats; only the time varies.
- The scan_en tree's upper nets run up to a millimetre on the default rule,
  with slews of up to 0.67 ns at typical by the stage's estimates. The 0.15 ns
  clock-pin target holds at every test enable (0.10 ns), not on those nets.
  The tree takes 18,837 um2, more than the repair network's 10,021 um2.
- The census lists what stays above its cause: about 2,300 tie cells, one a
  tied SRAM pin, and hold pads that the shift constraints' output budgets
  and the library's unconditioned scan-data hold check call for
  (runs/release_2_2.rst, Census).
- The FIFO registers' D pins follow the bus while their clocks are held,
  which costs about 2.6 mW, and the packetizer is not gated. Every unit is
  inside its power budget, the merge, spares, hub, configuration and status
  group by 0.005 mW; release 2.1's layout was 0.07 mW over in that group
  ([runs/power_03.rst](runs/power_03.rst)).
- Sign-off takes the capture crossing from the hub into the status flops on
  its written reason and prints it as not verified. Nothing in the block
  holds the functional clocks still in test; the chip's test logic must.
- Sign-off holds the wide-rule clock nets to the LEF's spacing, not to the
  rule's wider one, so the wider spacing rests on the router alone.
- The timed capture test runs one seed with delays, up to its first pattern
  that covers every count; other seeds run only without delays.
- The register file's gates are open in reset, so the edge at which its reset
  ends also clocks its registers; removal timing keeps that edge from loading
  data, and the stuck-at faults of the reset term in the 194 gates' enables
  can't be tested (integration notes, Test and scan).
- The whole block was not proved against release 1.2's RTL (no answer in
  1,156 s); only its two changed units were.
- The block is delivered without metal fill, and the density rules were not
  run; the chip's fill step covers the block.
- Two mutants survive the default draw (29 of 30 and 19 of 20 caught), as in
  release 1.1 ([runs/bench_01.rst](runs/bench_01.rst),
  [runs/bench_02.rst](runs/bench_02.rst)).
- A copy of the line buffer that takes the bank select one cycle early
  passes the bench, because no port can tell ([runs/bench_02.rst](runs/bench_02.rst)).
- The mode register is an unscanned hub flop that test_mode holds out of
  reset, so pattern generation must take it as 0 after the test entry that
  the integration notes give.
- A configuration request raised within two core cycles after the core
  leaves reset may be acknowledged without a write, as in release 1.2. The
  host writes its settings after rst_core_n has ended (specification,
  Resets).
- The register rewrite across a frame start is checked inside the bench run
  `config`, not in a run of its own, because sign-off takes at most twelve
  runs.
- The D-PHY's byte clock in mode_a must branch from the PLL's output at the
  clk_pll pin and reach the D-PHY by a chip wire over the keep-out.
- The cell and technology views are read from the flow's copy of the IHP
  SG13G2 kit, because sign-off reads that copy.

Older releases are built from their own commits in a clean clone, each with
`make signoff` in an empty build folder:

| release | commit | layout | record |
|---|---|---|---|
| 2.1 | 4e52c34 (or 24abbea, the last commit of that release); its ECO route stops on wall-clock time, so a slower machine may build another layout | `build/layout` | runs/release_2_1.rst |
| 2.0 | e016569 (or 548192d, the last commit of that release) | `build/layout` | runs/release_2_0.rst |
| 1.2 | 536b61a | `build/eco/link_b_error_mask/layout` (release 1.1's layout in `build/layout`) | runs/release_1_2.rst |
| 1.1 | 536b61a (or 6685cff, its release commit) | `build/layout` | runs/release_1_1.rst |
| 1.0 | c312c52 | `build/layout` | runs/release_1_0.rst |

## Targets and results

Figures are release 2.2's, from `make signoff` on commit be92266 (sign-off
and the own checks) and from `make clock-breakdown duty-breakdown` on that
run's build, unless the last column says otherwise. Release 2.1's, 2.0's and
1.2's figures are in [runs/release_2_1.rst](runs/release_2_1.rst),
[runs/release_2_0.rst](runs/release_2_0.rst) and
[runs/release_1_2.rst](runs/release_1_2.rst).

| target (specification) | result | from |
|---|---|---|
| power 55.0 mW or less on the bench's workload_a, mode_a, typical corner | 51.40 mW (release 2.1: 52.10 mW, release 2.0: 51.77 mW, release 1.2: 65.12 mW); every unit inside its budget ([runs/power_03.rst](runs/power_03.rst)) | sign-off power, `scripts/power_breakdown.py` |
| power in mode_b on the bench's stream_b, no target | 38.78 mW (release 2.1: 39.37 mW, release 2.0: 39.05 mW, release 1.2: 52.68 mW), an estimate on the bench's workload, whose DE is high less often than in a real frame (`signoff run signoff/hazelnut_ldb_power_b.toml --only power` on the release build) | sign-off power, signoff/hazelnut_ldb_power_b.toml |
| setup at slow with 5% OCV, all modes: clk_core 8.333 ns (mode_a), 13.468 ns (mode_b), links 13.468 ns, clk_tst 40 ns | slack +0.572 ns (mode_a), +0.336 ns (mode_b), +1.419 ns (shift and capture); floors (release 2.0) +0.404, +0.217, +1.004; release 2.1: +0.624, +0.272, +1.089 | sign-off |
| hold at slow and fast, all modes, at least +0.064 ns in mode_a and mode_b and +0.043 ns in shift and capture | +0.093 ns in every mode at fast, in the hub's clk_la toggle synchronizer (release 2.1: +0.103 and +0.043 ns) | sign-off |
| capture: scan_en 0 to 10 ns after the rising edge of clk_tst, into the scan flops' SE pins and the bank gates' test enables; the gates' enables with scan_en low | SE pins +4.552 ns setup (slow, target +2.951), +1.007 ns hold (fast, target +0.085); gates' test enables +24.627 / +1.215 ns; enables +31.461 / +0.450 ns (release 2.1: SE +1.558 / +0.085 ns) | sign-off, `make timing-classes` |
| scan_en tree: at most 7 cells from the pin to any test enable, count beside release 2.1's 1,464 | 6 cells to every test enable, 1,168 cells with the port buffer, no delay cell, no test enable padded; 2.518 to 3.985 ns from the pin at slow, 1.085 to 1.863 ns at fast | `make timing-classes`, the scan_en stage's log |
| capture crossings | the hub's dead flags and mode register into four status flops, listed for capture alone; no reset crossing | sign-off crossings |
| skew 0.6 ns or less per domain and mode | 0.296 ns worst (clk_tst in shift and capture), 0.284 ns on clk_lb, 0.265 ns on clk_core, 0.236 ns on clk_la (mode_a) at slow; 0.207 ns (clk_tst) at fast | own clock check, no derates (sign-off's clock_skew figure with its 5% derates: 0.412 ns) |
| insertion 2.7 ns or less from each clock pin, inside the latency budget of 2.55 ns | 2.392 ns worst (clk_core in mode_a), 2.360 ns (clk_core in mode_b), 2.314 ns (clk_pll's hub registers), 2.306 ns (clk_la), 2.045 ns (clk_lb) at slow; 1.186 ns at most (clk_core, mode_a) at fast (release 2.1: 2.542 ns) | own clock check |
| clock-pin slew 150 ps or less at typical (sign-off) | 96.9 ps worst (release 2.1: 61.2 ps) | sign-off clocks, own clock check |
| clk_pll's pin on the keep-out edge | Metal4 pin on the keep-out's south side, 10.08 um from its south-west corner | floorplan check, sign-off |
| no clk_core phase under 4.0 ns at the mux output; PLL duty range | the chip must keep clk_pll at 48.40% to 51.03% duty, which holds release 2.1's 48.46% to 50.98% (release 1.1: 48.7% to 51.7%); 47.88% to 51.69% at the switch cell's output and 48.02% to 51.17% at the register pins | views and duty breakdown |
| spare cells for metal-only changes, a cluster within about 150 um of every register (400 um between SRAMs) | 81 clusters, 1,053 spare and tie cells, with every register within 134.7 um of a cluster of its domain and 383.8 um between SRAMs | floorplan check on the routed layout |
| 4:3 rectangle at 53% starting utilization, die area goal | 2313.12 x 1735.02 um, die_area_um2 4,013,309 (goal 3,973,000 to 4,054,000) | sign-off, floorplan check |
| PLL keep-out, a square of one sixth of the width, empty | 385.92 um square (one sixth of the width, rounded up to the placement site), no cells, routes or grid | floorplan check and layout |
| signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 free | signals on Metal2 to Metal5, grid on Metal1 rails, Metal5 over the SRAMs and TopMetal1 | floorplan check, sign-off routing |
| static IR drop 3% or less per rail | 0.120% worst (VSS) | sign-off |
| DRC and LVS clean | 0 router violations, kit DRC (590 rules) and LVS pass; the kit's extra rules pass (862 rules, no marker, 2,730 s) | sign-off, `make drc-extra` on the release build |
| mode switch: 20 each way at random phase, no phase under 4.0 ns, done within 16 cycles of the slower clock (clk_pll when clk_la stopped) | timed: shortest phases 4.111 ns high and 4.094 ns low at slow, 4.150 and 4.130 ns at fast; longest switch 108.6 ns at slow and 107.8 ns at fast of 215.5, 49.4 ns of 133.3 with clk_la stopped | timed mode-switch test |
| throughput 4 bytes a core cycle in mode_a, 3 in mode_b (goals 3.95, 2.95) | 3.9986 and 2.999 | sign-off (bench workload_a and stream_b) |
| about 30,000 cells and nine SRAMs; sign-off ceiling 60,000 | 20,458 cells after synthesis (27,983 in release 1.2) with 466 clock gates, 32,905 placed cells with spares, ties, trees and repairs (release 2.1: 34,084), counted by role in the census | sign-off, `make census` |
| 16 scan chains | 16 chains of 469 to 470 flops with 4 head flops and 3 lockup latches; all shift, capture and unload correctly, zero-delay and timed at slow and fast | scan shift simulations |
| scan capture with scan_en at the latest point of its budget | 748 falling-edge and 6,756 rising-edge flops, 97 open and 369 closed bank gates compared with the netlist without delays, 0 mismatches at slow and fast; fails with scan_en dropped after the falling edge (seen on release 2.0's netlist, run record test_01) | timed scan capture test |
| a layout that repeats on another machine: no stage stops on a time | two builds of commit be92266 from empty folders, on 11 and on 4 cores at 8 threads, gave equal final DEF, netlist and GDS | `make repeat-build repeat-compare` ([runs/repeat_01.rst](runs/repeat_01.rst)) |
| bench coverage 90%, mutants 85% and 70% | lines and branches 100%, mutants 29/30 and 19/20 | sign-off |
| release 1.2's function: link B's events set no flag in mode_b | bench run clock_stop (18 of 18 runs pass on the RTL, netlists and gate-level) | sign-off bench and gatesim |
| release 2.0's gated units equal release 1.2's RTL | register file and deskew FIFO proved (`make equiv-release`); whole block not proved | equivalence, commit e13019d |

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
| `make signoff` | the whole flow from the RTL to GDS (synthesis, floorplan, scan, clock trees, routing, ECO), the pictures, the hand-off views, the full sign-off (`signoff/hazelnut_ldb.toml`), and the project's own checks of the routed layout: clock skew and insertion, floorplan and scan targets, scan shift through every chain, the mode-switch test on the RTL and on the routed netlist, the timed mode-switch, scan shift and scan capture runs at slow and fast, the unknown-output check, the chip-level timing and the capture slack by class; it ends with a line `N passed, N failed` |
| `make views` | the hand-off views (GDS, LEF, Liberty per mode and corner, netlists, SPEF, SDC, pin table) in `build/views` |
| `make timing-classes` | capture's slack by endpoint class and the scan_en network, on the routed database with the last sign-off run's parasitics |
| `make chip-timing` | the views joined to the neighbours' black boxes in `neighbours/`, timed in every mode at both corners |
| `make check-clocks-cts clock-breakdown duty-breakdown` | the clock check on the tree stage's database, the split of insertion into trunk, hub, tree and bank gate on the routed one, and the duty-cycle distortion of each clock stage with the PLL duty range |
| `make drc-extra` | the kit's extra DRC rules on the final GDS, in a run of their own (about 45 minutes) |
| `make census` | the routed layout's placed cells by role, with area and typical leakage (`scripts/cell_census.py`) |
| `make repeat-build repeat-compare` | a second layout from an empty folder on a quarter of the cores at the same thread count, and the comparison of its final DEF, netlist and GDS with this build's |
| `make equiv-release` | release 2.0's register file and deskew FIFO proved equal to release 1.2's RTL (commit 3f6835a), unit by unit |
| `make synth` | synthesis, with the cell count |
| `make place timing pictures clock-picture` | floorplan and placement, per-mode timing and the layout pictures |

Every stage restarts only when the content of its inputs changes. `build/` is
created by the first command and is never committed.

Releases 1.0, 1.1, 1.2, 2.0 and 2.1 are built from their own commits, as
the table in Status gives.

## Repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, top `hazelnut_ldb` |
| model/ | reference model used by the testbench |
| tb/ | self-checking top-level testbench (twelve runs) |
| tests/ | the project's own tests: mode switch, unknown outputs, scan shift, scan capture, and the register file's harness for the proof against release 1.2 |
| constraints/ | SDC for mode_a, mode_b, shift and capture |
| flow/ | floorplan, pins, SRAM array, grid, scan, placement, clock distribution, routing, ECO, GDS, views and pictures |
| scripts/ | floorplan, scan and clock checks, clock and duty-cycle breakdowns, power breakdown, chip-level timing |
| neighbours/ | black-box views of the LVDS front ends, the chip PLL and the D-PHY transmitter |
| signoff/ | sign-off configuration, locked limits and pending items |
| tools/ | everything that names the team's tools |
| runs/ | run records, report excerpts and layout pictures |
| doc/ | specification, interface, design review and integration notes |
