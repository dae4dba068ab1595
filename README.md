# Hazelnut-LDB

Hazelnut-LDB is the digital core of a dual-link LVDS to MIPI DSI display
bridge. It recovers the bits of two 7:1 LVDS links from oversampled words,
aligns and merges them into one pixel stream, buffers three lines in nine
two-port SRAMs and sends DSI video packets to the D-PHY transmitter over the
PPI. It runs 1920 x 1080p60 over two links and four DSI lanes (mode_a), or
1280 x 720p60 over one link and three lanes (mode_b), and both modes, scan
shift and scan capture are closed on one flat layout in IHP SG13G2.

![placement after the clock trees, cells coloured by clock domain, spare-cell clusters in black, clk_pll entering at the keep-out's south-west corner (release 2.0, whose layout release 2.1 keeps, drawn by flow/picture_clocks.py)](runs/release_2_0_clocks_small.png)

The specification is in [doc/specification.rst](doc/specification.rst), the
ports, registers and packet formats in [doc/interface.rst](doc/interface.rst),
the reviews of the plan, of release 1.1's floorplan and of releases 1.2,
2.0 and 2.1 in [doc/design_review.rst](doc/design_review.rst) and the notes for chip
integration, with the hand-off views, in
[doc/integration.rst](doc/integration.rst). Run records are in
[runs/](runs/index.rst).

## Status

**Release 2.1: SIGNOFF PASS; one own check fails, so the release is not
closed against the specification.** Release 2.1 is release 2.0's layout (the
same netlist and DEF, and the same GDS apart from its dates) with the scan
capture mode timed as a fourth mode. Capture holds test_mode high and times
scan_en from its pin, changing within 10 ns after a rising edge of clk_tst,
to the SE pins of the 7,508 scan and head flops and the test enables of the
466 bank gates, and the gates' enables with scan_en low.

The own checks' extractions read the vias at a tenth of the kit's
resistance until commit cbbc32f: the platform's RC settings write 2 ohm a
cut into the database where the technology LEF, and sign-off, give 20
([runs/extract_01.rst](runs/extract_01.rst)). With the kit's values the own
clock check finds the trees' insertion at the slow corner over the
specification's 2.7 ns target: clk_la 2.735 ns, and clk_core 2.724 ns in
mode_a and 2.785 ns in mode_b. Release 2.0's record gave 2.628 ns. The miss
is the layout's, release 2.0's as much as release 2.1's; sign-off has no
insertion check, so it passes. Closing it needs a new clock tree, which was
not built here; the failing check stays in as a listed miss.

The figures come from the runs named in
[runs/release_2_1.rst](runs/release_2_1.rst):

- `make signoff SIGNOFF_FLAGS=--record` on commit ff7fc30, from an empty
  build folder, rebuilt the layout from the RTL and gave SIGNOFF PASS (29
  checks, in mode_a, mode_b, shift and capture, DRC and LVS included) and
  `12 passed, 0 failed` over sign-off and the own checks, in 44 minutes,
  with the own checks' old extraction. The final DEF and netlist are byte
  for byte release 2.0's, and the GDS differs only in its stream dates
  (`scripts/gds_compare.py` against a rebuild of release 2.0 by `make final`
  on commit 640a51b). runs/signoff.csv holds the recorded figures (commit
  117da1f).
- `signoff run signoff/hazelnut_ldb.toml --release` on commit 117da1f,
  which adds the recorded figures, then gave SIGNOFF PASS with 30 checks,
  the record of 17 figures included, in 22 min 31 s.
- `make signoff SIGNOFF_FLAGS=--record` on commit cbbc32f, in a clean
  checkout from an empty build folder, rebuilt the same DEF and netlist
  again and gave SIGNOFF PASS (28 checks; that checkout had no locked copy
  beside it, so the lock check had nothing to compare) and `11 passed,
  1 failed` in 52 minutes: the clock check fails on the insertion above,
  and every other own check passes with the kit's via resistance. The
  recorded figures did not change.
- The landing checks (`.ci/run`) passed on a clean clone of commit 117da1f
  with an empty HOME: `7 passed, 0 failed` in 11 min 5 s, and on a clean
  clone of commit ce086ca in 6 min 41 s.
- `signoff/pending` is empty: the insertion target is the specification's,
  not a sign-off limit.
- The commits after cbbc32f change documents and run records, not the
  flow, the tests or the layout.

What changed from release 2.0, and why:

- Release 2.0 held scan_en by case analysis in every mode, so nothing timed
  it across the change between shift and capture, and the integration notes
  gave the tester a rule that no run supported. `constraints/hazelnut_ldb_capture.sdc`
  adds the capture mode, and the locked limits give scan_en its own capture
  budget of 0 to 10 ns, because the 748 falling-edge scan flops capture half
  a period after it may change.
- Release 2.0's routed layout met capture at slow and fast as it stood
  ([runs/test_01.rst](runs/test_01.rst)), so the layout was kept and no
  repair was added. The tightest new path is SE hold at a head flop,
  +0.069 ns at fast; SE setup at the falling-edge flops holds +2.951 ns at
  slow.
- In capture the status flops take the unscanned hub's dead flags and mode
  register on clk_tst. That crossing is listed for the capture mode alone,
  because test is entered from a functional reset with mode_sel low and the
  tester holds the functional clocks still, rather than masked in pattern
  generation (integration notes, Test and scan).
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
  hand-off views now extract with the kit's via resistance
  (`flow/cut_resistance.tcl`, commit cbbc32f). This moved the views' clock
  arrivals by up to 0.13 ns, and it is what shows the insertion miss above.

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

- Insertion is over the specification's 2.7 ns target at the slow corner
  (own clock check on commit cbbc32f, with the kit's via resistance): clk_la
  2.735 ns at its SRAM input flops in a channel, clk_core 2.724 ns in mode_a
  and 2.785 ns in mode_b, where the hub passes clk_la. The hub's registers on
  clk_pll reach 2.628 ns behind their delay chain, over the 2.55 ns latency
  budget. An ECO round whose padding trim and hub chains read the kit's
  values took no padding off clk_la's tree, because the subtree with the
  latest sinks also holds sinks near the tree's earliest
  ([runs/extract_01.rst](runs/extract_01.rst)); it was stopped. The flow's
  own stages (tree, repair, ECO and their reports) still read the
  platform's tenth. A trial of the flow with the kit's values in every
  stage came out worse (clk_la 2.783 ns, clk_pll's hub registers 2.748 ns,
  and a shift hold miss of 0.010 ns that the mode_a hold rounds leave), and
  was not kept: the next layout needs the kit's values in every stage, the
  channel leaves rebuilt, and hold rounds in shift and capture
  (specification, Clock distribution).
- The PLL duty range that the chip must keep is narrower than release
  1.1's: 48.72% to 50.87% with the kit's via resistance (48.83% to 51.06% in
  release 2.0's record) against 48.7% to 51.7%. The gates pass the falling
  edge earlier than the rising one, which shortens the high phase at gated
  registers, and both ends are set at the slow corner (integration notes,
  Clocks). The PLL's own duty-cycle figure must be held against it.
- The power budgets were split again after release 2.0's first routed
  layout that passed every other check: the deskew's budget is 10.5 mW and
  the clock tree's 14.5 mW, for the same 55.0 mW total (specification,
  Power; runs/power_02.rst). Holding the FIFO registers' D pins still while
  their clocks are held would save about 2.6 mW more, and is not done. The
  packetizer is not gated, and no buffer was downsized.
- The routed ECO's hold pass covers mode_a only (two rounds at a 0.08 ns
  margin), and capture is not among the repair passes. The plan's review
  (C4) asks for both on a new layout; release 2.1 kept release 2.0's layout,
  so neither was exercised.
- Sign-off takes the capture crossing from the hub into the status flops on
  its written reason and prints it as not verified. Nothing in the block
  holds the functional clocks still in test; the chip's test logic must.
- scan_en reaches its sinks through up to 21 levels of repair buffers, not a
  designed tree. The capture view reads 0.006 ns more scan_en hold slack
  than the block's own timing on sign-off's parasitics, and 0.055 ns less
  setup (integration notes, Chip-level timing); the two extractions differ
  in their build.
- The timed capture test runs one pattern of one seed with delays. Its open
  gates are two main gates of the register file; the shadow and FIFO gates
  were seen open only in zero-delay runs of other seeds.
- The register file's gates are open in reset, so the edge at which its reset
  ends also clocks its registers; removal timing keeps that edge from loading
  data, and the stuck-at faults of the reset term in the 194 gates' enables
  can't be tested (integration notes, Test and scan).
- The whole block was not proved against release 1.2's RTL (no answer in
  1,156 s); only its two changed units were.
- The registers of one FIFO entry's gates can lie about 320 um apart, so
  their leaf nets are the widest (the floorplan check allows 400 um).
- The block is delivered without metal fill, and the density rules were not
  run; the chip's fill step covers the block. The kit's extra DRC rules,
  which sign-off leaves out at this size, passed on release 2.0's layout in
  a run of their own (`make drc-extra`: 862 rules, no marker, 3,823 s), and
  release 2.1's GDS is the same apart from its dates.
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
| 2.0 | e016569 (or 548192d, the last commit of that release) | `build/layout`, the same DEF and netlist as release 2.1 | runs/release_2_0.rst |
| 1.2 | 536b61a | `build/eco/link_b_error_mask/layout` (release 1.1's layout in `build/layout`) | runs/release_1_2.rst |
| 1.1 | 536b61a (or 6685cff, its release commit) | `build/layout` | runs/release_1_1.rst |
| 1.0 | c312c52 | `build/layout` | runs/release_1_0.rst |

## Targets and results

Figures are release 2.1's, from `make signoff` on commit ff7fc30 (sign-off
and the own checks) and, for skew, insertion, the duty range and the timed
tests, from `make signoff` on commit cbbc32f, whose own extractions take
the kit's via resistance, unless the last column says otherwise. The layout is
release 2.0's, so every figure outside the capture mode equals release 2.0's
from commit e016569. Release 1.2's figures are in
[runs/release_1_2.rst](runs/release_1_2.rst).

| target (specification) | result | from |
|---|---|---|
| power 55.0 mW or less on the bench's workload_a, mode_a, typical corner | 51.77 mW (release 1.2: 65.12 mW), 20.5% less; every unit inside its budget ([runs/power_02.rst](runs/power_02.rst)) | sign-off power |
| power in mode_b on the bench's stream_b, no target | 39.05 mW (release 1.2: 52.68 mW), an estimate on the bench's workload, whose DE is high less often than in a real frame | sign-off power, signoff/hazelnut_ldb_power_b.toml |
| setup at slow with 5% OCV, all modes: clk_core 8.333 ns (mode_a), 13.468 ns (mode_b), links 13.468 ns, clk_tst 40 ns | slack +0.404 ns (mode_a), +0.217 ns (mode_b), +1.004 ns (shift and capture) | sign-off |
| hold at slow and fast, all modes, no worse than release 2.0 (+0.045 ns) | slack +0.045 ns worst (shift and capture, fast), +0.064 ns in mode_a and mode_b | sign-off |
| capture: scan_en 0 to 10 ns after the rising edge of clk_tst, into the scan flops' SE pins and the bank gates' test enables; the gates' enables with scan_en low | SE pins +2.951 ns setup (slow), +0.069 ns hold (fast); gates' test enables +21.269 / +0.441 ns; enables +30.608 / +0.465 ns | sign-off, `make timing-classes` |
| capture crossings | the hub's dead flags and mode register into four status flops, listed for capture alone; no reset crossing | sign-off crossings |
| skew 0.6 ns or less per domain and mode | 0.405 ns worst (clk_core in mode_a), 0.404 ns (clk_tst in shift and capture), 0.264 ns on clk_la; fast 0.354 ns at most (release 2.0's record, with a tenth of the via resistance: 0.307 ns) | own clock check, no derates (sign-off's clock_skew figure with its 5% derates: 0.441 ns) |
| insertion 2.7 ns or less from each clock pin, inside the latency budget of 2.55 ns | **missed**: 2.785 ns worst (clk_core in mode_b), 2.735 ns (clk_la), 2.724 ns (clk_core in mode_a), over the target; clk_pll's hub registers 2.628 ns, over the budget; clk_lb 2.226 ns inside it; fast 1.461 ns at most (release 2.0's record, with a tenth of the via resistance: 2.628 ns worst) | own clock check (fails) and clock breakdown |
| clock-pin slew 150 ps or less at typical (sign-off) | 74.0 ps worst (own check: 76 ps) | sign-off clocks, own clock check |
| clk_pll's pin on the keep-out edge | Metal4 pin on the keep-out's south side, 10.08 um from its south-west corner | floorplan check, sign-off |
| no clk_core phase under 4.0 ns at the mux output; PLL duty range | the chip must keep clk_pll at 48.72% to 50.87% duty (release 2.0's record: 48.83% to 51.06%; release 1.1: 48.7% to 51.7%); 47.87% to 51.67% at the switch cell's output and 48.45% to 51.09% at the register pins | views and duty breakdown |
| spare cells for metal-only changes, a cluster within about 150 um of every register (400 um between SRAMs) | 81 clusters, 1,053 spare and tie cells, with every register within 139.0 um of a cluster of its domain and 386.1 um between SRAMs | floorplan check on the routed layout |
| 4:3 rectangle at 53% starting utilization, die area goal | 2313.12 x 1735.02 um, die_area_um2 4,013,309 (goal 3,973,000 to 4,054,000) | sign-off, floorplan check |
| PLL keep-out, a square of one sixth of the width, empty | 385.92 um square (one sixth of the width, rounded up to the placement site), no cells, routes or grid | floorplan check and layout |
| signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 free | signals on Metal2 to Metal5, grid on Metal1 rails, Metal5 over the SRAMs and TopMetal1 | floorplan check, sign-off routing |
| static IR drop 3% or less per rail | 0.133% worst | sign-off |
| DRC and LVS clean | 0 router violations, kit DRC and LVS pass; the kit's extra rules pass too (862 rules, no marker) | sign-off, `make drc-extra` |
| mode switch: 20 each way at random phase, no phase under 4.0 ns, done within 16 cycles of the slower clock (clk_pll when clk_la stopped) | timed: shortest phases 4.090 ns high (at a gated register) and 4.091 ns low at slow, 4.135 and 4.139 ns at fast; longest switch 108.5 ns at slow and 108.9 ns at fast of 215.5, 49.3 ns of 133.3 with clk_la stopped | timed mode-switch test |
| throughput 4 bytes a core cycle in mode_a, 3 in mode_b (goals 3.95, 2.95) | 3.9986 and 2.999 | sign-off (bench workload_a and stream_b) |
| about 30,000 cells and nine SRAMs; sign-off ceiling 60,000 | 20,458 cells after synthesis (27,983 in release 1.2) with 466 clock gates, 33,151 placed cells with spares, ties, tree and repairs | sign-off |
| 16 scan chains | 16 chains of 469 to 470 flops with 4 head flops and 3 lockup latches; all shift, capture and unload correctly, zero-delay and timed at slow and fast | scan shift simulations |
| scan capture with scan_en at the latest point of its budget | 748 falling-edge and 6,756 rising-edge flops, 2 open and 464 closed bank gates compared with the netlist without delays, 0 mismatches at slow and fast; fails with scan_en dropped after the falling edge | timed scan capture test |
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
