# Hazelnut-LDB

Hazelnut-LDB is the digital core of a dual-link LVDS to MIPI DSI display
bridge. It recovers the bits of two 7:1 LVDS links from oversampled words,
aligns and merges them into one pixel stream, buffers three lines in nine
two-port SRAMs and sends DSI video packets to the D-PHY transmitter over the
PPI. It runs 1920 x 1080p60 over two links and four DSI lanes (mode_a), or
1280 x 720p60 over one link and three lanes (mode_b), and both modes and scan
shift are closed on one flat layout in IHP SG13G2.

![placement after the clock trees, cells coloured by clock domain (route_04, drawn by flow/picture_clocks.py)](runs/route_04_clocks_small.png)

The specification is in [doc/specification.rst](doc/specification.rst), the
ports, registers and packet formats in [doc/interface.rst](doc/interface.rst),
the review of the plan in [doc/design_review.rst](doc/design_review.rst) and
the notes for chip integration, with the hand-off views, in
[doc/integration.rst](doc/integration.rst). Run records are in
[runs/](runs/index.rst).

## Status

**Release 1.0, signed off.** The figures below come from the release runs on
commit c312c52 ([runs/release_1_0.rst](runs/release_1_0.rst)), whose layout is
the one of run route_04 ([runs/route_04.rst](runs/route_04.rst)): `make
signoff SIGNOFF_FLAGS=--record` gave SIGNOFF PASS (29 checks passed, DRC and
LVS included) and `10 passed, 0 failed` with every own check, and `signoff run
signoff/hazelnut_ldb.toml --release` then gave SIGNOFF PASS with 30 checks
passed. The README itself is from the commit that holds it. The own checks
are clock skew and insertion in every mode at both corners, the floorplan and
scan targets, scan shift through every chain (zero-delay and timed at slow and
fast), the mode-switch test (RTL, routed netlist, and timed at slow and fast),
the unknown-output check and the chip-level timing of the hand-off views.
`signoff/pending` is empty.

The outline is 2341.92 x 1757.70 um (die_area_um2 4,116,393), with 27,970
cells after synthesis (25,729 without buffers and ties), 804,852 um2 of cells
after routing and nine macros.

The clock trees are built by the flow's own script: buffered trunks from pins
placed at the end of their runs nearest the hub, a hub with two cells ahead of
each test mux, and trees of five levels split from the top, padded and
balanced ([runs/clock_03.rst](runs/clock_03.rst)). The worst insertion fell
from 3.036 ns (route_03) to 2.402 ns and the worst skew from 0.615 to 0.370 ns.

Open items and known weaknesses:

- The block is delivered without metal fill, and the density rules were not
  run; the chip's fill step covers the block. The kit's extra DRC rules, which
  sign-off leaves out at this size, passed on the final GDS in a run of their
  own (862 rules, no marker).
- Two mutants survive the default draw (29 of 30 and 19 of 20 caught). Both
  are explained in [runs/bench_01.rst](runs/bench_01.rst) and
  [runs/bench_02.rst](runs/bench_02.rst).
- A copy of the line buffer that takes the bank select one cycle early passes
  the bench, because the bank never changes in the cycle after a read request,
  so no port can tell (argued in [runs/bench_02.rst](runs/bench_02.rst)). Only
  an assertion inside the line buffer would catch such a slip.
- In the timed mode-switch run the shortest clk_core low phase at a register
  clock pin is 4.077 ns at the slow corner, against 4.0 ns, with an exact 50%
  clk_pll duty cycle. The chip must keep the PLL's duty cycle within
  the range given in the integration notes.
- On route_01's layout the timed scan run still passed at both corners with
  the three lockup latches bypassed, so they were not needed at that skew.
  That test was not repeated on route_04.
- The register rewrite across a frame start (review case S6) is checked inside
  the bench run `config`, not in a run of its own, because sign-off takes at
  most twelve runs and the bench has twelve.
- clk_pll now enters at the lower end of the PPI pins, about 230 um below the
  keep-out, so the chip carries the PLL's clock that far down the east edge.
- The cell and technology views are read from the flow's copy of the IHP
  SG13G2 kit, because sign-off reads that copy and the kit's own LEF names a
  TopMetal1 via rule differently.

## Targets and results

| target (specification) | result | from |
|---|---|---|
| setup at slow with 5% OCV, all modes: clk_core 8.333 ns (mode_a), 13.468 ns (mode_b), links 13.468 ns, clk_tst 40 ns | slack +0.445 ns (mode_a), +0.279 ns (mode_b), +1.338 ns (shift) | release 1.0 sign-off |
| hold at slow and fast, all modes | slack +0.028 ns worst (fast) | release 1.0 sign-off |
| skew 0.6 ns or less per domain and mode | 0.346 ns worst in mode_a and mode_b (clk_lb), 0.370 ns on clk_tst in shift; fast 0.334 ns at most | route_04 clock check, no derates (sign-off's clock_skew figure with its 5% derates: 0.609 ns) |
| insertion 2.7 ns or less from each clock pin | 2.402 ns worst (clk_core in mode_b), 2.081 ns clk_tst; fast 1.195 ns at most | route_04 clock check |
| 4:3 rectangle at 53% starting utilization, die area goal | 2341.92 x 1757.70 um, 53.6%, die_area_um2 4,116,393 (goal 4,074,000 to 4,157,000) | route_04 sign-off, floorplan check |
| PLL keep-out, a square of one sixth of the width, empty | 390.72 um square (one sixth of the width, rounded up to the placement site), no cells, routes or grid | route_04 floorplan check and layout |
| signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 free | signals on Metal2 to Metal5, grid on Metal1 rails, Metal5 over the SRAMs and TopMetal1 | route_04 floorplan check, sign-off routing |
| static IR drop 3% or less per rail | 0.118% (VDD), 0.104% (VSS) | route_04 sign-off |
| DRC and LVS clean | 0 router violations, kit DRC and LVS pass; the kit's extra rules pass too | route_04 sign-off, `make drc-extra` |
| mode switch: 20 each way at random phase, no phase under 4.0 ns, done within 16 cycles of the slower clock (clk_pll when clk_la stopped) | timed at slow: shortest phase 4.077 ns at a register clock pin, longest switch 108.6 ns of 215.5, 49.4 ns of 133.3 with clk_la stopped | route_04 timed mode-switch test |
| throughput 4 bytes a core cycle in mode_a, 3 in mode_b (goals 3.95, 2.95) | 3.9986 and 2.999 | release 1.0 sign-off (bench workload_a and stream_b) |
| vote-to-select loop of four link cycles or fewer | 3 link cycles over 144 coarse moves | bench wander |
| about 30,000 cells and nine SRAMs; sign-off ceiling 60,000 | 27,970 cells at DESKEW_DEPTH 64 | route_04 sign-off |
| 16 scan chains | 16 chains of 469, all shift, capture and unload correctly, timed at slow and fast | route_04 scan shift simulations |
| bench coverage 90%, mutants 85% and 70% | lines and branches 100%, mutants 29/30 and 19/20 | release 1.0 sign-off |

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
| `make signoff` | the whole flow from the RTL to GDS (synthesis, floorplan, scan, clock trees, routing, ECO), the pictures, the hand-off views, the full sign-off, and the project's own checks of the routed layout: clock skew and insertion, floorplan and scan targets, scan shift through every chain, the mode-switch test on the RTL and on the routed netlist, the timed mode-switch and scan runs at slow and fast, the unknown-output check and the chip-level timing; it ends with a line `N passed, N failed` |
| `make views` | the hand-off views of the final layout in `build/views` (GDS, LEF, Liberty per mode and corner, netlists, SPEF, SDC, pin table) |
| `make chip-timing` | the views joined to the neighbours' black boxes in `neighbours/`, timed in every mode at both corners |
| `make check-clocks-cts clock-breakdown` | the clock check on the tree stage's database, and the split of insertion into trunk, hub and tree on the routed one |
| `make drc-extra` | the kit's extra DRC rules on the final GDS, in a run of their own (over an hour) |
| `make synth` | synthesis, with the cell count |
| `make place timing pictures clock-picture` | floorplan and placement, per-mode timing and the layout pictures |

Every stage restarts only when the content of its inputs changes. `build/` is
created by the first command and is never committed.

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
| tools/ | everything that names the team's tools |
| runs/ | run records, report excerpts and layout pictures |
| doc/ | specification, interface, design review and integration notes |
