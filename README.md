# Hazelnut-LDB

Hazelnut-LDB is the digital core of a dual-link LVDS to MIPI DSI display
bridge. It recovers the bits of two 7:1 LVDS links from oversampled words,
aligns and merges them into one pixel stream, buffers three lines in nine
two-port SRAMs and sends DSI video packets to the D-PHY transmitter over the
PPI. It runs 1920 x 1080p60 over two links and four DSI lanes (mode_a), or
1280 x 720p60 over one link and three lanes (mode_b), and both modes, scan
shift and scan capture are closed on one flat layout in IHP SG13G2.

![placement after the clock trees, cells coloured by clock domain, spare-cell clusters in black, clk_pll entering at the keep-out's south-west corner (release 2.1, drawn by flow/picture_clocks.py)](runs/release_2_1_clocks_small.png)

The specification is in [doc/specification.rst](doc/specification.rst), the
ports, registers and packet formats in [doc/interface.rst](doc/interface.rst),
the reviews of the plan, of release 1.1's floorplan and of releases 1.2,
2.0 and 2.1 in [doc/design_review.rst](doc/design_review.rst) and the notes for chip
integration, with the hand-off views, in
[doc/integration.rst](doc/integration.rst). Run records are in
[runs/](runs/index.rst).

## Status

**Release 2.1: SIGNOFF PASS, and every own check passes.** Release 2.1 times
the scan capture mode as a fourth mode, and is a new layout of release 2.0's
RTL by the flow, with release 2.0's outline, pins, tree plan, spare rule and
bank gates. Capture holds test_mode high and times scan_en from its pin,
changing within 10 ns after a rising edge of clk_tst, to the SE pins of the
7,508 scan and head flops and the test enables of the 466 bank gates, and
the gates' enables with scan_en low.

Release 2.0's layout met capture as it stood ([runs/test_01.rst](runs/test_01.rst)),
and the first runs of release 2.1 kept it. Once the own checks' extraction
took the kit's via resistance, though, the own clock check found its trees
over the specification's 2.7 ns insertion target at the slow corner
(clk_la 2.735 ns, clk_core 2.785 ns in mode_b;
[runs/extract_01.rst](runs/extract_01.rst)). The core tree's long
upper-level nets were much slower routed than estimated, and every tree is
padded to the latest one. Release 2.1 is therefore laid out again, with
those nets on the trunks' double-width rule and the kit's via resistance in
every flow stage ([runs/route_07.rst](runs/route_07.rst), which also covers
the four layouts that were not released). Its worst insertion is now
2.542 ns (clk_core in mode_a), inside the 2.55 ns latency budget.

The figures come from the runs named in
[runs/release_2_1.rst](runs/release_2_1.rst):

- `make signoff SIGNOFF_FLAGS=--record` on commit 4e52c34, from an empty
  build folder, rebuilt the layout from the RTL and gave SIGNOFF PASS (29
  checks, in mode_a, mode_b, shift and capture, DRC and LVS included) and
  `12 passed, 0 failed` over sign-off and the own checks, in 69 minutes.
  runs/signoff.csv holds its recorded figures (commit 029e15a).
- `signoff run signoff/hazelnut_ldb.toml --release` on commit 029e15a gave
  SIGNOFF PASS with 30 checks, the record of 17 figures included, in 22 minutes.
- The landing checks (`.ci/run`) passed on clean clones with an empty HOME:
  `7 passed, 0 failed` on commit 029e15a in 12 min 17 s, and on commit
  882e492 in 9 min 31 s.
- `signoff/pending` is empty.
- The commits after 029e15a change documents, run records and the script
  that writes the report excerpts, not the flow, the tests or the layout.

What changed from release 2.0, and why:

- Release 2.0 held scan_en by case analysis in every mode, so nothing timed
  it across the change between shift and capture, and the integration notes
  gave the tester a rule that no run supported. `constraints/hazelnut_ldb_capture.sdc`
  adds the capture mode, and the locked limits give scan_en its own capture
  budget of 0 to 10 ns, because the 748 falling-edge scan flops capture half
  a period after it may change.
- In capture the status flops take the unscanned hub's dead flags and mode
  register on clk_tst. That crossing is listed for the capture mode alone,
  because test is entered from a functional reset with mode_sel low and the
  tester holds the functional clocks still, rather than masked in pattern
  generation (integration notes, Test and scan).
- The layout is new, with these flow changes: every stage takes the kit's
  via resistance (`flow/rc.tcl`), the trees' root nets and levels two to
  five take the double-width rule, capture is repaired wherever shift is and
  the routed ECO runs hold rounds in every mode, a scan_en hold miss is
  padded in front of its own pin (`flow/scan_enable_hold.tcl`), rows stop
  2.4 um short of an SRAM's sides (well rule NW.b1), the ECO keeps the
  trees' padding and trims only the hub chains, an ECO round's route stops
  after 15 minutes and the nets in its markers are routed again
  (`flow/eco_route.tcl`), and the repairs after global routing take their
  estimates from a full global route. Each change's reason is in the
  release record.
- Against release 2.0, sign-off's setup slack is better in every mode and
  its hold slack is better in mode_a and mode_b. In shift and capture the
  worst hold is 2 ps under release 2.0's, on another path (see Targets and
  results), which the release record states as noise. Power rose by
  0.32 mW to 52.10 mW.
- A timed scan capture test at slow and fast drops scan_en at the latest
  point of its budget and compares every scan flop, every gate's enable and
  the unloaded chains with the netlist without delays; it fails with scan_en
  dropped after the falling edge.
- The timed mode-switch test now accepts only recovery and removal
  violations on the status block's clk_pll copies of the error toggles.
- The views, the hand-off SDC and the chip-level timing gain the capture
  mode, and the review of the plan (design review, Review of release 2.1)
  is covered in the review table.
- The own clock, breakdown and duty checks, the timed runs' SDF and the
  hand-off views extract with the kit's via resistance
  (`flow/cut_resistance.tcl`), as sign-off does.

Release 2.0 (commit e016569, record [runs/release_2_0.rst](runs/release_2_0.rst))
was a new layout of release 1.2's function with 466 clock gates
(`sg13g2_slgcp_1` behind `ldb_bank_gate`, test enable on `scan_en`) on the
register file's main registers and shadow copy and on the deskew FIFO's
entries, which brought the bench's workload_a from 65.1 mW to 51.77 mW
under the 55.0 mW goal. Each gate stands in place of a second-level clock
buffer and drives a leaf buffer of its own, and the outline follows the 53%
rule with its smaller netlist. Its register file and deskew FIFO are proved
equal to release 1.2's RTL (`make equiv-release`).

Open items and known weaknesses:

- The PLL duty range that the chip must keep is narrower than release
  1.1's: 48.46% to 50.98% on release 2.1's views (release 2.0's layout:
  48.72% to 50.87% with the kit's via resistance) against 48.7% to 51.7%.
  The gates pass the falling edge earlier than the rising one, which
  shortens the high phase at gated registers, and the upper end is set at
  the slow corner (integration notes, Clocks). The PLL's own duty-cycle
  figure must be held against it.
- The trees are balanced at the tree stage on placement estimates, which
  read the routed arrivals about 0.16 ns early on average and up to 0.34 ns
  on some subtrees (route run 7). The ECO no longer takes padding off, since
  doing so rerouted the parent nets, so the routed skew is what the tree
  stage left: 0.415 ns at most (clk_tst), inside the 0.6 ns target.
- An ECO round's route stops at a wall-clock limit of 15 minutes, and the
  nets in the markers left are routed again. In the release build every
  round closed inside the limit (the first in about 11 minutes), so no net
  was routed again, but a slower or busier machine could reach the limit,
  and its rebuild would then differ from the release layout.
- The power budgets were split again after release 2.0's first routed
  layout that passed every other check: the deskew's budget is 10.5 mW and
  the clock tree's 14.5 mW, for the same 55.0 mW total (specification,
  Power; runs/power_02.rst). Holding the FIFO registers' D pins still while
  their clocks are held would save about 2.6 mW more, and is not done. The
  packetizer is not gated, and no buffer was downsized.
- Sign-off takes the capture crossing from the hub into the status flops on
  its written reason and prints it as not verified. Nothing in the block
  holds the functional clocks still in test; the chip's test logic must.
- scan_en reaches its sinks through up to 20 levels of repair buffers, not a
  designed tree, and the falling-edge flops keep +1.558 ns of SE setup at
  slow, about 1.4 ns less than on release 2.0's layout. The capture view
  reads scan_en at the chip level from the views' own extraction, which
  differs in its build from sign-off's (integration notes, Chip-level
  timing).
- Sign-off holds the wide-rule clock nets to the LEF's spacing, not to the
  rule's wider one, so the wider spacing rests on the router alone.
- The timed capture test runs one seed with delays, up to its first
  pattern that covers every count (pattern 4 on release 2.1's netlist, with
  97 gates open and 369 closed); other seeds run only without delays.
- The register file's gates are open in reset, so the edge at which its reset
  ends also clocks its registers; removal timing keeps that edge from loading
  data, and the stuck-at faults of the reset term in the 194 gates' enables
  can't be tested (integration notes, Test and scan).
- The whole block was not proved against release 1.2's RTL (no answer in
  1,156 s); only its two changed units were.
- The registers of one FIFO entry's gates can lie far apart, so their leaf
  nets are the widest: 293.9 um on release 2.1's layout
  (`clknet_lb_1_gate_43`; the floorplan check allows 400 um).
- The block is delivered without metal fill, and the density rules were not
  run; the chip's fill step covers the block. The kit's extra DRC rules,
  which sign-off leaves out at this size, passed on release 2.0's layout in
  a run of their own (`make drc-extra`: 862 rules, no marker, 3,823 s).
  On release 2.1's layout that run (`make drc-extra` on the release build)
  had not finished when this README was written; its result is not claimed.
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
| 2.0 | e016569 (or 548192d, the last commit of that release) | `build/layout` | runs/release_2_0.rst |
| 1.2 | 536b61a | `build/eco/link_b_error_mask/layout` (release 1.1's layout in `build/layout`) | runs/release_1_2.rst |
| 1.1 | 536b61a (or 6685cff, its release commit) | `build/layout` | runs/release_1_1.rst |
| 1.0 | c312c52 | `build/layout` | runs/release_1_0.rst |

## Targets and results

Figures are release 2.1's, from `make signoff` on commit 4e52c34 (sign-off
and the own checks) and from `make clock-breakdown duty-breakdown` on that
run's build, unless the last column says otherwise. Release 2.0's and 1.2's
figures are in [runs/release_2_0.rst](runs/release_2_0.rst) and
[runs/release_1_2.rst](runs/release_1_2.rst).

| target (specification) | result | from |
|---|---|---|
| power 55.0 mW or less on the bench's workload_a, mode_a, typical corner | 52.10 mW (release 2.0: 51.77 mW, release 1.2: 65.12 mW); the split by unit was not run again for release 2.1 | sign-off power |
| power in mode_b on the bench's stream_b, no target | 39.37 mW (release 2.0: 39.05 mW, release 1.2: 52.68 mW), an estimate on the bench's workload, whose DE is high less often than in a real frame (`signoff run signoff/hazelnut_ldb_power_b.toml --only power` on the same build) | sign-off power, signoff/hazelnut_ldb_power_b.toml |
| setup at slow with 5% OCV, all modes: clk_core 8.333 ns (mode_a), 13.468 ns (mode_b), links 13.468 ns, clk_tst 40 ns | slack +0.624 ns (mode_a), +0.272 ns (mode_b), +1.089 ns (shift and capture); release 2.0: +0.404, +0.217, +1.004 | sign-off |
| hold at slow and fast, all modes, no worse than release 2.0 (+0.045 ns) beyond noise | +0.103 ns in mode_a and mode_b (release 2.0: +0.064); +0.043 ns in shift and capture at fast, on scan_in[3] into scan_head_3, 2.2 ps under release 2.0's, stated as noise in the release record | sign-off |
| capture: scan_en 0 to 10 ns after the rising edge of clk_tst, into the scan flops' SE pins and the bank gates' test enables; the gates' enables with scan_en low | SE pins +1.558 ns setup (slow), +0.085 ns hold (fast); gates' test enables +21.258 / +0.555 ns; enables +31.231 / +0.268 ns (release 2.0's layout: SE +2.951 / +0.069 ns) | sign-off, `make timing-classes` |
| capture crossings | the hub's dead flags and mode register into four status flops, listed for capture alone; no reset crossing | sign-off crossings |
| skew 0.6 ns or less per domain and mode | 0.415 ns worst (clk_tst in shift and capture), 0.356 ns on clk_la, 0.341 ns on clk_core (mode_a) at slow; 0.320 ns (clk_tst) at fast | own clock check, no derates (sign-off's clock_skew figure with its 5% derates: 0.542 ns) |
| insertion 2.7 ns or less from each clock pin, inside the latency budget of 2.55 ns | 2.542 ns worst (clk_core in mode_a), 2.538 ns (clk_core in mode_b), 2.532 ns (clk_la), 2.466 ns (clk_pll's hub registers), 1.977 ns (clk_lb) at slow; 1.317 ns at most (clk_core, mode_a) at fast (release 2.0's layout with the kit's via resistance: 2.785 ns) | own clock check and clock breakdown |
| clock-pin slew 150 ps or less at typical (sign-off) | 61.2 ps worst | sign-off clocks, own clock check |
| clk_pll's pin on the keep-out edge | Metal4 pin on the keep-out's south side, 10.08 um from its south-west corner | floorplan check, sign-off |
| no clk_core phase under 4.0 ns at the mux output; PLL duty range | the chip must keep clk_pll at 48.46% to 50.98% duty (release 2.0's layout with the kit's vias: 48.72% to 50.87%; release 1.1: 48.7% to 51.7%); 47.87% to 51.68% at the switch cell's output and 48.14% to 51.13% at the register pins | views and duty breakdown |
| spare cells for metal-only changes, a cluster within about 150 um of every register (400 um between SRAMs) | 86 clusters, 1,118 spare and tie cells, with every register within 138.0 um of a cluster of its domain and 384.4 um between SRAMs | floorplan check on the routed layout |
| 4:3 rectangle at 53% starting utilization, die area goal | 2313.12 x 1735.02 um, die_area_um2 4,013,309 (goal 3,973,000 to 4,054,000) | sign-off, floorplan check |
| PLL keep-out, a square of one sixth of the width, empty | 385.92 um square (one sixth of the width, rounded up to the placement site), no cells, routes or grid | floorplan check and layout |
| signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 free | signals on Metal2 to Metal5, grid on Metal1 rails, Metal5 over the SRAMs and TopMetal1 | floorplan check, sign-off routing |
| static IR drop 3% or less per rail | 0.097% worst | sign-off |
| DRC and LVS clean | 0 router violations, kit DRC (590 rules) and LVS pass; the kit's extra rules passed on release 2.0's layout and were still running on release 2.1's when this was written | sign-off, `make drc-extra` |
| mode switch: 20 each way at random phase, no phase under 4.0 ns, done within 16 cycles of the slower clock (clk_pll when clk_la stopped) | timed: shortest phases 4.115 ns high (at a gated register) and 4.095 ns low at slow, 4.141 and 4.137 ns at fast; longest switch 110.0 ns at slow and 107.8 ns at fast of 215.5, 50.7 ns of 133.3 with clk_la stopped | timed mode-switch test |
| throughput 4 bytes a core cycle in mode_a, 3 in mode_b (goals 3.95, 2.95) | 3.9986 and 2.999 | sign-off (bench workload_a and stream_b) |
| about 30,000 cells and nine SRAMs; sign-off ceiling 60,000 | 20,458 cells after synthesis (27,983 in release 1.2) with 466 clock gates, 34,084 placed cells with spares, ties, tree and repairs | sign-off |
| 16 scan chains | 16 chains of 469 to 470 flops with 4 head flops and 3 lockup latches; all shift, capture and unload correctly, zero-delay and timed at slow and fast | scan shift simulations |
| scan capture with scan_en at the latest point of its budget | 748 falling-edge and 6,756 rising-edge flops, 97 open and 369 closed bank gates compared with the netlist without delays, 0 mismatches at slow and fast; fails with scan_en dropped after the falling edge (seen on release 2.0's netlist, run record test_01) | timed scan capture test |
| bench coverage 90%, mutants 85% and 70% | lines and branches 100%, mutants 29/30 and 19/20 | sign-off |
| release 1.2's function: link B's events set no flag in mode_b | bench run clock_stop (18 of 18 runs pass on release 2.0's RTL, netlists and gate-level) | sign-off bench and gatesim |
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
| `make drc-extra` | the kit's extra DRC rules on the final GDS, in a run of their own (over an hour) |
| `make equiv-release` | release 2.0's register file and deskew FIFO proved equal to release 1.2's RTL (commit 3f6835a), unit by unit |
| `make synth` | synthesis, with the cell count |
| `make place timing pictures clock-picture` | floorplan and placement, per-mode timing and the layout pictures |

Every stage restarts only when the content of its inputs changes. `build/` is
created by the first command and is never committed.

Releases 1.0, 1.1, 1.2 and 2.0 are built from their own commits, as the
table in Status gives.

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
