Release 2.1
===========

Release 2.1 times the scan capture mode as a fourth mode, and is a new
layout by the flow of release 2.0's RTL, outline, pins, tree plan, spare
rule and bank gates. Run record test_01 found release 2.0's routed layout
met capture at slow and fast, and the first runs of release 2.1 kept that
layout (Earlier runs, below). With the kit's via resistance in the own
extractions, the own clock check then found its insertion over the
specification's 2.7 ns target (run record extract_01). Route run 7 found
why and built the new trees; this record gives the released layout.

.. image:: release_2_1_clocks_small.png
   :alt: placement after the clock trees, cells coloured by clock domain, spare clusters in black, with the tree wires, the hub, the SRAMs and the PLL keep-out

Flow changes
------------

.. list-table::
   :header-rows: 1

   * - change
     - commit
     - reason
   * - every stage takes the kit's via resistance (``flow/rc.tcl``)
     - e62f52b
     - the tree's balancing, the repairs and the ECO read the vias at a
       tenth of sign-off's value (extract_01)
   * - the trees' root nets and levels two to five on the double-width rule
     - 7096b58
     - long upper-level nets set the latency that every tree was padded to
       (route_07)
   * - capture repaired wherever shift is; ECO rounds in mode_a, shift,
       capture, mode_b and mode_a
     - fd6dfe6
     - design review, Review of release 2.1, C4
   * - rows 2.4 um short of an SRAM's sides
     - 0b4e600
     - one NW.b1 marker at a row's end (route_07, attempt 1)
   * - a scan_en hold miss padded in front of its own pin
     - c3456a1
     - the repair padded two head flops at the scan_en pin (route_07,
       attempt 2)
   * - an ECO round's route cut at 15 minutes, its markers' nets routed again
     - d6880ad
     - the router circled on Metal5 markers over the SRAMs (route_07)
   * - the ECO keeps the trees' padding and trims the hub chains only
     - e494a1e
     - cut chains rerouted their parent nets (route_07, attempt 3)
   * - repairs after global routing estimate from a full global route
     - 4e52c34
     - a misread net had pll_enable buffered, and shift setup fell
       (route_07, attempt 4)

Runs
----

- ``make signoff SIGNOFF_FLAGS=--record`` on commit 4e52c34, from an empty
  build folder, in 69 minutes: SIGNOFF PASS with 29 checks in mode_a,
  mode_b, shift and capture, DRC, LVS and antenna included, and the line
  ``12 passed, 0 failed`` over sign-off and the eleven own checks: the
  clock check in the four modes at slow, typical and fast, the floorplan and spare check of
  the routed layout, scan shift, the mode-switch test on the routed netlist
  and on the RTL, the unknown-output check, the chip-level timing of the
  views in the four modes, the timed mode-switch, scan shift and scan
  capture runs at slow and fast, and the capture slack by class. It wrote
  release 2.1's figures to runs/signoff.csv (commit 029e15a).
- ``signoff run signoff/hazelnut_ldb.toml --release`` on commit 029e15a:
  SIGNOFF PASS with 30 checks, the record of 17 figures included, in 22 minutes (``--out`` a folder of its own beside the run's).
- ``.ci/run`` on a clean clone of commit 029e15a with an empty HOME:
  ``7 passed, 0 failed`` in 12 min 17 s, beside the release run and the extra DRC run.
- ``make clock-breakdown duty-breakdown`` on the build of the run on
  4e52c34 (the breakdown scripts run on its routed database).
- ``make drc-extra`` (the kit's extra DRC rules) on the release build, started beside the runs above; it had not finished when this record was written.

Stages and margins
------------------

The flow's own timing after each stage, from its stage reports (worst setup
at slow and worst hold at fast, in ns). The stage reports after placement and
the tree use placement estimates, after global routing the routes' estimates
as read by a fresh session, and from detailed routing on the extraction with
the kit's via resistance. Sign-off's own figures follow under Figures.

.. list-table::
   :header-rows: 1

   * - stage
     - repair in modes, with margins
     - setup mode_a / mode_b / shift / capture
     - hold
   * - placement
     - slew and load repair in mode_a, 0.8 ns slew with 15% in hand
     - +0.454 / +0.454 / +2.707 / +0.715
     - +0.070
   * - clock trees
     - mode_a first, then shift, capture, mode_b and mode_a adding and
       enlarging cells only; setup margin 0, hold margin 0.03
     - +0.568 / +0.256 / +1.310 / +1.194
     - +0.031
   * - global routing
     - the same five passes on the global routes' estimates; scan_en hold
       padded at its pins in capture (head flops 0 and 2, two deskew flops)
     - +0.280 / +0.257 / +0.926 / +0.926
     - +0.056
   * - detailed routing
     - none
     - +0.631 / +0.278 / +0.847 / +0.847
     - -0.120 (shift and capture)
   * - ECO
     - hub chains trimmed in shift (two inverter pairs off clk_lb's and
       clk_pll's each, none off clk_la's); rounds in mode_a, shift, capture,
       mode_b and mode_a with slew and load 15% in hand, setup margin 0.6
       and hold margin 0.08
     - +0.653 / +0.277 / +1.200 / +1.200
     - +0.107

The ECO's shift round found hold misses of up to 0.135 ns at fast that the
tree and global-route passes had left (the flow's estimate), and mended
them; its capture round padded no scan_en pin. Every round's route closed
inside the 15-minute limit (the first in about 11 minutes), so no marker's
nets had to be routed again.

Figures
-------

Release 2.0's figures are from its release build (``make signoff`` on
e016569) and, for insertion and skew with the kit's via resistance, from the
build of commit cbbc32f, which rebuilt release 2.0's layout unchanged.
Release 2.1's are from ``make signoff`` on 4e52c34.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - release 2.1
   * - modes timed
     - mode_a, mode_b, shift
     - mode_a, mode_b, shift, capture
   * - setup slack mode_a / mode_b / shift, slow (ns)
     - +0.404 / +0.217 / +1.004
     - +0.624 / +0.272 / +1.089
   * - setup slack capture, slow / typical / fast (ns)
     - not timed
     - +1.089 / +2.216 / +2.810
   * - hold slack, mode_a and mode_b / shift and capture, fast (ns)
     - +0.064 / +0.045
     - +0.103 / +0.043
   * - scan flops' SE pins: setup slow / hold fast (ns)
     - not timed (+2.951 / +0.069 on release 2.0's layout in capture)
     - +1.558 / +0.085
   * - timed endpoints, exceptions, excepted endpoints
     - 54,284, 61, 2,388
     - 77,892, 73, 2,422
   * - power_mw, workload_a (goal 55.0 or less)
     - 51.773
     - 52.096
   * - insertion at slow, own check (ns), target 2.7
     - 2.785 (clk_core, mode_b), 2.735 (clk_la)
     - 2.542 (clk_core, mode_a), 2.532 (clk_la), 2.466 (clk_pll's hub
       registers), 1.977 (clk_lb)
   * - skew, own check (ns), target 0.6
     - 0.405 (clk_core, mode_a)
     - 0.415 (clk_tst, shift and capture), 0.356 (clk_la)
   * - clock-pin slew at typical, sign-off (ps)
     - 74.0
     - 61.2
   * - IR drop (%)
     - 0.133
     - 0.097
   * - die_area_um2 (goal)
     - 4,013,309 (3,950,000 to 4,157,000)
     - 4,013,309 (3,973,000 to 4,054,000)
   * - cells after synthesis, placed cells, cell area (um2)
     - 20,458, 33,151, 784,378
     - 20,458, 34,084, 793,272
   * - PLL duty range at the pin, views
     - 48.72% to 50.87%
     - 48.46% to 50.98%

Setup is better than release 2.0's in every mode, and hold in mode_a and
mode_b. The worst hold in shift and capture is +0.0429 ns against
+0.0451 ns, 2.2 ps less, on another path: from ``scan_in[3]`` to
``scan_head_3``'s scan input at fast, where release 2.0's worst was the
deskew FIFO's write-alive synchronizer. The scan input's budget counts from
the mean clk_tst arrival, and the head flop's clock moved with the new tree.
We take those 2.2 ps as the noise of a new tree; sign-off passes it with
0.043 ns in hand.

Capture
-------

The capture mode's worst setup and hold are shift's paths: the clk_pll
enable of the clock switch into the mode register (+1.089 ns at slow) and the
scan input of ``scan_head_3`` (+0.043 ns at fast). The classes of ``make
timing-classes`` on sign-off's parasitics, against release 2.0's layout
(run record test_01), in ns:

.. list-table::
   :header-rows: 1

   * - pins
     - setup slow, 2.1
     - hold fast, 2.1
     - setup slow, 2.0
     - hold fast, 2.0
   * - scan flops' SE pins, 7,508
     - +1.558
     - +0.085
     - +2.951
     - +0.069
   * - bank gates' test enables, 466
     - +21.258
     - +0.555
     - +21.269
     - +0.441
   * - bank gates' enables, 466
     - +31.231
     - +0.268
     - +30.608
     - +0.465

The capture passes padded four test enables in front of their own pins
(``scan_head_0``, ``scan_head_2`` and two FIFO flops, seven buffers in all)
and none at the scan_en pin. scan_en reaches its 7,974 sinks through 1,464
repair buffers and inverters in up to 20 levels, 0.744 to 6.877 ns from the
pin at slow (release 2.0: 0.384 to 6.558 ns), and the falling-edge flops at
the end of the longest branches keep +1.558 ns of SE setup, about 1.4 ns
less than on release 2.0's layout. The timed capture test passed at slow and
fast. Its reference takes the first pattern of seed 1 that covers every
count, which on this netlist is pattern 4, so the timed runs replayed
patterns 0 to 4, where release 2.0's netlist needed one; the report counts
97 gates open and 369 closed.

Earlier runs
------------

The first release 2.1 runs kept release 2.0's layout. ``make signoff
SIGNOFF_FLAGS=--record`` on commit ff7fc30 gave SIGNOFF PASS (29 checks)
and ``12 passed, 0 failed`` in 43 min 39 s, with a final DEF and netlist
byte for byte release 2.0's; ``--release`` on commit 117da1f passed with 30
checks; and ``.ci/run`` on a clean clone of 117da1f passed. The same run on
commit cbbc32f, whose own extractions take the kit's via resistance, gave
SIGNOFF PASS and ``11 passed, 1 failed``: the own clock check failed on
insertion (run record extract_01). Their report excerpts are in commit
443c4af's ``release_2_1_reports.txt``.

Report excerpts of the release runs are in ``release_2_1_reports.txt``, written by
``scripts/release_excerpts.sh`` from the two runs' output.
