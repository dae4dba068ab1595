Release 2.2
===========

Release 2.2 is a new layout of release 2.1's RTL, synthesized netlist,
outline, pins, tree plan, spare rule and bank gates. Two parts of release
2.1's layout had been left to the tools. scan_en reached its 7,974 test
enables through 1,464 repair buffers and inverters in up to 20 levels, and
the routes stopped on wall-clock limits, so another machine could build
another layout. Release 2.2 builds scan_en's tree in a stage of its own,
stops every stage on a count, and counts where the placed cells beyond
synthesis go (run record census_01).

.. image:: release_2_2_clocks_small.png
   :alt: placement after the clock trees, cells coloured by clock domain, spare clusters in black, with the tree wires, the hub, the SRAMs and the PLL keep-out

Flow changes
------------

.. list-table::
   :header-rows: 1

   * - change
     - commit
     - reason
   * - scan_en held out of the placer's and the placement repair's
       buffering, and built in its own stage after the clock trees
       (``flow/scan_enable.tcl``); later repairs hold it untouched
     - 66569f8
     - release 2.1's 20-level repair network and its +1.558 ns of SE setup;
       design review, Review of release 2.2, E1 and E2
   * - constant pins share tie cells in groups of up to eight nearby pins
       (``flow/tie_groups.tcl``)
     - 29de2d3
     - 932 repair buffers behind the synthesis tie cells (census_01)
   * - routes stop on iteration counts, the thread count is fixed at 8, and
       ``make repeat-build`` and ``make repeat-compare`` build and compare a
       second layout
     - 7bb5c2e
     - the ECO route's 15-minute cut and the main route's one-hour limit;
       design review, E4
   * - a shared tie cell's net takes a name of its own
     - 1ba7d95
     - the first release build's tie cells and nets shared names, which the
       netlist reader of sign-off's netlist checks refused (945 names)
   * - the routed ECO swaps the 18 pads ahead of subtrees with bank gates
       for ``sg13g2_buf_2``
     - 902046f
     - clk_pll's duty range at the pin came out 0.11 points short of
       release 2.1's at its low end (clk_pll's duty range, below)

The first release build, on commit 1ab5420, gave SIGNOFF FAIL: the netlist
reader stopped on ``tie_lo_33``, a net and an instance of one name, and nine
checks that read the netlist failed with it, while the extraction left the
764 loaded tie nets without parasitics. Commit 1ba7d95 renames the nets, and
the layout was built again from an empty folder. That second build gave
SIGNOFF PASS and ``12 passed, 0 failed``, the release run passed on it, its
repeat build matched and the kit's extra DRC rules passed on its GDS (862
rules, no marker, 2,730 s), but clk_pll's duty range missed release 2.1's low
end by 0.11 points. The released layout is the third build, on commit
be92266, which adds the ECO's pad swap. Its stages up to detailed routing are
the second build's, byte for byte.

Runs
----

- ``make signoff SIGNOFF_FLAGS=--record`` on commit be92266, from an empty
  build folder, in 48 minutes on cores 4 to 14 beside the other runs below:
  SIGNOFF PASS with 29 checks in mode_a, mode_b, shift and capture, DRC, LVS
  and antenna included, and ``12 passed, 0 failed`` over sign-off and the
  eleven own checks. It wrote release 2.2's figures to runs/signoff.csv
  (commit b14e5fc).
- ``signoff run signoff/hazelnut_ldb.toml --release`` on commit b14e5fc,
  with ``--out`` a folder of its own: SIGNOFF PASS with 30 checks, the record
  of 17 figures included.
- ``make repeat-build`` beside the release build, on cores 0 to 3, and
  ``make repeat-compare``: equal final DEF, netlist and GDS (run record
  repeat_01).
- ``make drc-extra`` on the release build: the kit's extra rules, 862 rules,
  no marker, in 3,373 s beside the other runs.
- ``make census``, ``make clock-breakdown duty-breakdown`` and the power
  split by unit (run record power_03) on the release build.
- Trial layouts of the same flow, and the three layouts for clk_pll's duty
  range below, in build folders of their own.

Stages and margins
------------------

The flow's own timing after each stage (worst setup at slow and worst hold
at fast, in ns), on the estimates of each stage as in release 2.1's record.
Every stage ran in 47 s or less on the second build but the main route,
which took about 5 minutes on the third, and the layout from synthesis to GDS
took 426 s.

.. list-table::
   :header-rows: 1

   * - stage
     - repair in modes, with margins
     - setup mode_a / mode_b / shift / capture
     - hold
   * - placement
     - slew and load repair in mode_a, 0.8 ns slew with 15% in hand;
       scan_en left unbuffered
     - +0.060 / +0.453 / +2.361 / -90.528
     - +0.058
   * - clock trees and scan_en
     - the scan_en tree; then mode_a first and shift, capture, mode_b and
       mode_a adding and enlarging cells only, setup margin 0, hold margin
       0.03
     - +0.383 / +0.293 / +1.578 / +1.578
     - +0.037
   * - global routing
     - the same five passes on a full global route's estimates
     - +0.553 / +0.296 / +1.450 / +1.450
     - +0.066
   * - detailed routing
     - none, 64 iterations at most
     - +0.581 / +0.303 / +1.367 / +1.367
     - +0.069
   * - ECO
     - hub chains trimmed and 18 gated subtrees' pads swapped in shift;
       rounds in mode_a, shift, capture, mode_b and mode_a with slew and load
       15% in hand, setup margin 0.6, hold margin 0.08; routes of 24
       iterations at most
     - +0.567 / +0.339 / +1.434 / +1.434
     - +0.098

Capture's -90.5 ns at placement is the unbuffered scan_en net, which reaches
its far test enables through 7,974 pins of wire. Every ECO round's route
closed without markers, so no net was routed again, and the first round took
30 s, against about 11 minutes in release 2.1. No capture pass padded a test
enable (``scan_en hold: 0 pins padded`` in each).

scan_en tree
------------

The stage grouped the 7,974 test enables into 1,013 leaves and built four
levels above them up to one root (``3_2_scan_enable.log``):

.. list-table::
   :header-rows: 1

   * - level
     - buffers
     - cell
     - slew at typical on placement estimates (ns)
   * - leaves
     - 1,013
     - ``sg13g2_buf_4``
     - 0.100
   * - 2
     - 131
     - ``sg13g2_buf_8``
     - 0.320
   * - 3
     - 18
     - ``sg13g2_buf_16``
     - 0.490
   * - 4
     - 4
     - ``sg13g2_buf_16``
     - 0.440
   * - root
     - 1
     - ``sg13g2_buf_16``
     - 0.580
   * - port buffer
     - 1
     - ``sg13g2_buf_4``
     - 0.670

The shortest path from the pin took 1.075 ns at fast by the stage's
estimates, against the 0.39 ns that hold needs, so no delay cell went in.
With sign-off's parasitics (``make timing-classes``):

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - release 2.1
     - release 2.2
   * - SE setup at slow (ns)
     - +2.951
     - +1.558
     - +4.552
   * - SE hold at fast (ns)
     - +0.085
     - +0.085
     - +1.007
   * - SCE setup at slow / hold at fast (ns)
     - as SE
     - +21.258 / +0.555
     - +24.627 / +1.215
   * - cells from the pin to a test enable
     - 7 at most
     - 20
     - 6
   * - network cells with the port buffer
     - near 1,150
     - 1,464
     - 1,168
   * - delay from the pin, slow (ns)
     -
     - 0.744 to 6.877
     - 2.518 to 3.985
   * - delay from the pin, fast (ns)
     -
     - 0.216 to 2.376
     - 1.085 to 1.863

The stage's estimate at slow (3.026 ns to the farthest pin) fell about 1 ns
short of the routed tree's 3.985 ns, since its upper nets run up to a
millimetre on the default rule. The setup window allows 5.3 ns. At fast the
estimate was within 0.03 ns. The tree takes 18,837 um2 against the repair
network's 10,021 um2, because its upper levels use larger buffers. It leaks
0.46 uW and draws no switching power in the functional modes, where scan_en
is held low.

Figures
-------

Release 2.1's figures are from ``make signoff`` on 4e52c34 and release
2.2's from ``make signoff`` on be92266.

.. list-table::
   :header-rows: 1

   * - figure
     - floor
     - release 2.1
     - release 2.2
   * - setup slack mode_a / mode_b / shift and capture, slow (ns)
     - +0.404 / +0.217 / +1.004
     - +0.624 / +0.272 / +1.089
     - +0.572 / +0.336 / +1.419
   * - hold slack, mode_a and mode_b / shift and capture, fast (ns)
     - +0.064 / +0.043
     - +0.103 / +0.043
     - +0.093 / +0.093
   * - power_mw, workload_a (goal 55.0)
     - 52.10
     - 52.096
     - 51.395
   * - insertion at slow, own check (ns), budget 2.55
     - 2.55
     - 2.542 (clk_core, mode_a)
     - 2.392 (clk_core, mode_a), 2.314 (clk_pll's hub registers), 2.306
       (clk_la), 2.045 (clk_lb)
   * - skew, own check (ns)
     - 0.6
     - 0.415 (clk_tst)
     - 0.296 (clk_tst) at slow, 0.207 at fast
   * - clk_pll duty range at the pin, views
     - 48.46% to 50.98%, or wider
     - 48.46% to 50.98%
     - 48.40% to 51.03%
   * - clock-pin slew at typical, sign-off (ps)
     - 150
     - 61.2
     - 96.9
   * - IR drop (%)
     - 3
     - 0.097
     - 0.120
   * - placed cells, cell area (um2)
     -
     - 34,084, 793,272
     - 32,905, 802,313
   * - wire length (m)
     -
     - 2.82
     - 2.54
   * - timed mode switch, shortest high / low phase at slow (ns)
     - 4.0
     - 4.115 / 4.095
     - 4.111 / 4.094

Every floor holds. The hold in shift and capture is now set by the same path
as in mode_a, the clk_la toggle synchronizer in the hub, and setup in mode_a
is 0.052 ns under release 2.1's aim, on an SRAM read into its output flop.

The own checks passed: the clock check at slow, typical and fast in every
mode, the floorplan and spare check (81 clusters, every register within
134.7 um of a cluster of its domain and 383.8 um between SRAMs), scan shift,
the mode-switch tests, the unknown-output check, the chip-level timing, the
timed mode-switch, scan shift and scan capture runs at slow and fast, and the
capture classes. The power split by unit keeps every unit inside its budget
(run record power_03), and release 2.1's layout had exceeded the budget of
the merge, spares, hub, configuration and status by 0.07 mW, which its split,
not run then, would have shown.

clk_pll's duty range
--------------------

The range at the pin follows from the block's own pulse-width check, which
the views write as the clk_pll pin's ``min_pulse_width``. Its low end is set
by the high phase that the register file's gated registers lose, and its
high end by the low phase that the SRAMs' clock pins lose. Each
``sg13g2_buf_4`` padding stage gives the falling edge about 22 ps less delay
than the rising one at slow, and ``sg13g2_buf_2`` about 1 ps more (Liberty,
at 0.08 ns input slew and 15 fF). The register file's subtree sits behind two
pad stages and its gates, which pass the fall early as well, while the SRAMs'
subtrees sit behind pads that offset the late fall of the clock switch and
the test mux. Four layouts were built and measured:

.. list-table::
   :header-rows: 1

   * - layout
     - pads
     - duty range at the pin
     - outcome
   * - second build (commit 1ba7d95)
     - ``sg13g2_buf_4``
     - 48.57% to 51.21%
     - low end 0.11 points short (high phase 4.0474 ns against 4.0384 ns at
       slow, bound at ``u_regfile.g_register[24]``'s gated registers)
   * - trial, every pad and root pad ``sg13g2_buf_2`` at the tree stage
     - ``sg13g2_buf_2``
     - 48.15% to 50.94%
     - high end 0.04 points short (low phase 4.0883 ns against 4.0851 ns,
       bound at ``u_sram_2_2``'s B_CLK); one ECO round's route took 57
       starts and about 20 minutes
   * - trial, the tree stage pads gated subtrees with ``sg13g2_buf_2``
     - both
     - 48.46% to 51.03%
     - both ends kept, but on its new placement the core reset's recovery
       into the line buffer read +0.162 ns at slow in mode_a at sign-off,
       under the mode_a floor
   * - release (commit be92266), the routed ECO swaps the 18 pads ahead of
       gated subtrees
     - both
     - 48.40% to 51.03%
     - both ends kept (high phase 4.0333 ns, low phase 4.0810 ns at slow),
       and the placement and routes of the second build stay

The third layout's recovery path is a chain of 30 repair buffers across the
die that the placement repair built for the core reset, and the tree change
only moved it. The released swap changes no placement, so that path keeps its
+1.610 ns. The chip's PLL must hold clk_pll between 48.40% and 51.03%, a
range that holds release 2.1's.

Census
------

``make census`` on both released layouts (run record census_01 for release 2.1):

.. list-table::
   :header-rows: 1

   * - role
     - cells 2.1
     - cells 2.2
     - area 2.1 (um2)
     - area 2.2 (um2)
     - leakage 2.2 (nW)
   * - logic from synthesis (SRAMs included)
     - 19,055
     - 19,071
     - 1,986,246
     - 1,987,177
     - 10,479.3
   * - clock trees and hub chains
     - 2,418
     - 2,485
     - 45,534
     - 46,256
     - 1,270.4
   * - bank gates
     - 470
     - 470
     - 14,483
     - 14,483
     - 195.2
   * - scan_en network
     - 1,463
     - 1,167
     - 10,021
     - 18,837
     - 464.3
   * - hold padding
     - 1,459
     - 1,227
     - 10,734
     - 8,916
     - 135.7
   * - slew, load and setup repair
     - 5,361
     - 4,046
     - 44,065
     - 42,916
     - 915.6
   * - port buffers
     - 415
     - 415
     - 5,654
     - 3,384
     - 58.8
   * - spares and ties
     - 3,445
     - 4,026
     - 32,024
     - 35,833
     - 360.9
   * - scan chain cells
     - 7
     - 7
     - 363
     - 363
     - 4.5
   * - placed cells
     - 34,093
     - 32,914
     - 2,149,123
     - 2,158,164
     - 13,884.7

The scan_en network's count excludes its port buffer, which counts under
port buffers. The repair role fell by 1,315 cells, most of them the
1,447 buffers and inverters that the tie trees no longer need, and the ties
rose by 581, since 988 shared tie cells replace the two synthesis ties. The
9 cells between the census and sign-off's placed cells are the SRAMs, which
sign-off counts apart.

These roles stay above what their cause needs, with their reasons:

- The tied SRAM pins (about 2,300 tie cells) get one tie cell each from the
  placement repair, which gives every input of a block its own tie; grouped
  ties on those pins were split again.
- 553 hold pads in release 2.1 served output ports in shift, whose
  constraints hold every output against zero delay from the mean clock
  arrival, and 419 padded scan-data hops in mode_a, where the library's SCD
  hold check has no condition on the scan enable. Both come from the locked
  constraints and the library, not from the layout. A chain order that keeps
  scan neighbours on one clock leaf would cut the rest; it was not tried.

Report excerpts of the release runs are in ``release_2_2_reports.txt``,
written by ``scripts/release_excerpts.sh`` from the two runs' output. The
pictures are the release build's ``final.png`` and ``clocks.png``, and
``release_2_2_clocks_small.png`` is the latter scaled to 1,000 pixels wide
(``convert -resize 1000x -colors 256``).
