# Hazelnut-LDB

Hazelnut-LDB is the digital core of a dual-link LVDS to MIPI DSI display
bridge. It recovers the bits of two 7:1 LVDS links from oversampled words,
aligns and merges them into one pixel stream, buffers three lines in nine
two-port SRAMs and sends DSI video packets to the D-PHY transmitter over the
PPI. It runs 1920 x 1080p60 over two links and four DSI lanes (mode_a), or
1280 x 720p60 over one link and three lanes (mode_b), and both modes and scan
shift are closed on one flat layout in IHP SG13G2.

![routed layout](runs/route_03.png)

The specification is in [doc/specification.rst](doc/specification.rst), the
ports, registers and packet formats in [doc/interface.rst](doc/interface.rst),
the review of the plan in [doc/design_review.rst](doc/design_review.rst) and
the notes for chip integration in [doc/integration.rst](doc/integration.rst).
Run records are in [runs/](runs/index.rst).

## Status

The figures below come from commit 765c5f6 (run route_03, `make signoff
SIGNOFF_FLAGS=--record`), and the README itself is from the commit that holds
it. The RTL is frozen at commit ed1a616, with 27,874 logic cells after
synthesis (25,625 without buffers), 794,999 um2 of cells after routing, nine
macros, and an outline of 2341.44 x 1757.70 um (die_area_um2 4,115,549).

**Not signed off.** The full sign-off gives SIGNOFF PASS on the routed layout
(29 checks passed, DRC and LVS included), but the project's own clock check
misses the 2.7 ns insertion target at the slow corner on four clocks and the
0.6 ns skew target on clk_tst in shift. That miss stands in `signoff/pending`
with its figures. The best earlier layout (route_01) missed only clk_tst in
shift, at 2.791 ns, but it came from RTL before the last aligner fix.

Open items:

- Clock insertion and shift skew, as above. Moving the hub to the array's
  centre, smaller sink clusters and trees on Metal4 and Metal5 were tried.
- The kit's extra DRC rules and its density rules were not run
  (`[decks] extra_rules = false`).
- The scan, mode-switch and unknown-output simulations are zero-delay, and the
  scan shift check cannot see a missing lockup latch without clock skew.
- Four mutants survive in the last draw (27 of 30 and 19 of 20 caught). Each
  is explained in [runs/bench_01.rst](runs/bench_01.rst), with the RTL faults
  that the bench found.
- The cell and technology views are read from the flow's copy of the IHP
  SG13G2 kit, because sign-off reads that copy and the kit's own LEF names a
  TopMetal1 via rule differently.
- The black-box views of the front ends, PLL and D-PHY and the hand-off views
  (LEF, Liberty, SPEF, SDC copies) are not built yet.

## Targets and results

| target (specification) | result | from |
|---|---|---|
| setup at slow with 5% OCV, all modes: clk_core 8.333 ns (mode_a), 13.468 ns (mode_b), links 13.468 ns, clk_tst 40 ns | slack +0.165 ns (mode_a), +0.218 ns (mode_b), +0.933 ns (shift) | route_03 sign-off |
| hold at slow and fast, all modes | slack +0.058 ns worst (fast, shift) | route_03 sign-off |
| skew 0.6 ns or less per domain and mode | 0.594 ns worst in mode_a and mode_b; **0.615 ns on clk_tst in shift** | route_03 clock check, slow, no derates |
| insertion 2.7 ns or less from each clock pin | **2.768 (clk_la), 2.746 (clk_pll), 2.821 (clk_core in mode_b), 3.036 ns (clk_tst)**; every clock met at fast | route_03 clock check |
| 4:3 rectangle at 53% starting utilization | 2341.44 x 1757.70 um, 53.0% at the floorplan, 55.4% after routing | route_03 floorplan check |
| PLL keep-out, a square of one sixth of the width, empty | 390.24 um square, no cells, routes or grid | route_03 floorplan check |
| signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 free | signals on Metal2 to Metal5, grid on Metal1 rails, Metal5 over the SRAMs and TopMetal1 | route_03 floorplan check, sign-off routing |
| static IR drop 3% or less per rail | 0.15% (fed over the rails' TopMetal1 pin shapes) | route_03 sign-off |
| DRC and LVS clean | 0 router violations, kit DRC and LVS pass (extra rules not run) | route_03 sign-off |
| mode switch: 20 each way at random phase, no phase under 4.0 ns, done within 16 cycles of the slower clock (clk_pll when clk_la stopped) | shortest phase 4.166 ns, longest switch 108.1 ns of 215.5, 49.9 ns of 133.3 with clk_la stopped | mode-switch test on the RTL and the route_03 netlist, zero-delay |
| throughput 4 bytes a core cycle in mode_a, 3 in mode_b (goals 3.95, 2.95) | 3.9986 and 2.999 | bench workload_a and stream_b |
| vote-to-select loop of four link cycles or fewer | 3 link cycles over 144 coarse moves | bench wander |
| about 30,000 cells and nine SRAMs | 27,874 logic cells at DESKEW_DEPTH 64 | synthesis, commit ed1a616 |
| 16 scan chains | 16 chains of 468 and 469, all shift and unload correctly | route_03 scan shift simulation |
| bench coverage 90%, mutants 85% and 70% | lines and branches 100%, mutants 27/30 and 19/20 | route_03 sign-off |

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
| `make signoff` | the whole flow from the RTL to GDS (synthesis, floorplan, scan, clock trees, routing, ECO), the full sign-off, and the project's own checks of the routed layout: clock skew and insertion, floorplan and scan targets, scan shift through every chain, the mode-switch test on the RTL and on the routed netlist, and the unknown-output check |
| `make synth` | synthesis, with the cell count |
| `make place timing pictures` | floorplan and placement, per-mode timing and the layout pictures |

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
| flow/ | floorplan, pins, SRAM array, grid, scan, placement, clock tree, routing, ECO and GDS scripts |
| scripts/ | floorplan, scan and clock-tree checks |
| signoff/ | sign-off configuration, locked limits and pending items |
| tools/ | everything that names the team's tools |
| runs/ | run records, report excerpts and layout pictures |
| doc/ | specification, interface, design review and integration notes |
