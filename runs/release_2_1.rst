Release 2.1
===========

Release 2.1 is release 2.0's layout with the scan capture mode timed as a
fourth mode. Run record test_01 timed release 2.0's routed layout in capture
and found it met at slow and fast, so the flow's repair passes and ECO rounds
were kept and the layout rebuilt unchanged.

Runs
----

- ``make signoff SIGNOFF_FLAGS=--record`` on commit ff7fc30, from an empty
  build folder, in 43 min 39 s: SIGNOFF PASS with 29 checks, and the line
  ``12 passed, 0 failed`` over sign-off and the eleven own checks: the clock
  check in the four modes at slow, typical and fast, the floorplan and spare
  check of the routed layout, scan shift, the mode-switch test on the routed
  netlist and on the RTL, the unknown-output check, the chip-level timing of
  the views in the four modes, the timed mode-switch, scan shift and scan
  capture runs at slow and fast, and the capture slack by class. It wrote
  release 2.1's figures to runs/signoff.csv (commit 117da1f).
- ``signoff run signoff/hazelnut_ldb.toml --release`` on commit 117da1f,
  which adds the recorded figures: SIGNOFF PASS with 30 checks, the record of
  17 figures included, in 22 min 31 s.
- ``.ci/run`` on a clean clone of commit 117da1f with an empty HOME:
  ``7 passed, 0 failed`` in 11 min 5 s, beside the release run.
- ``make signoff SIGNOFF_FLAGS=--record`` on commit cbbc32f, whose own
  extractions take the kit's via resistance (run record extract_01), in a
  clean checkout from an empty build folder, in 52 minutes: the same final
  DEF and netlist, SIGNOFF PASS with 28 checks (the checkout had no locked
  copy beside it, so the lock check had nothing to compare) and the same
  recorded figures, and ``11 passed, 1 failed``: the own clock check fails
  on insertion over the specification's 2.7 ns target (clk_la 2.735 ns,
  clk_core 2.724 ns in mode_a and 2.785 ns in mode_b, at slow). Release 2.1
  is therefore not closed against the specification, and neither was
  release 2.0's layout, whose record read the vias at a tenth of their
  resistance.

An earlier sign-off run of the same changes, before the timed capture test's
make file set the views folder itself, passed sign-off and failed only that
test's make rule (``No rule to make target
'/lib/hazelnut_ldb_capture_slow.lib'``): its rule read the views folder
before ``mk/views.mk`` set it. ``mk/scan_capture.mk`` now sets it.

The final DEF and netlist of the run on ff7fc30 have the same SHA-256
(``d680bc7f...`` and ``1401b7f3...``) as a rebuild of release 2.0 from an
empty build folder (``make final`` on commit 640a51b), and
``scripts/gds_compare.py`` finds the two GDS files equal record by record
(5,414,346 records) apart from the library and structure dates. The layout
picture of the run on ff7fc30 is byte for byte release 2.0's
(``release_2_0.png``).

Figures
-------

Release 2.0's figures are from its release build (``make signoff`` on
e016569); release 2.1's from the run on ff7fc30.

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
     - +0.404 / +0.217 / +1.004
   * - setup slack capture, slow / typical / fast (ns)
     - not timed
     - +1.004 / +2.093 / +2.703
   * - hold slack, worst (ns)
     - +0.045 (shift, fast)
     - +0.045 (shift and capture, fast)
   * - hold slack capture, slow / typical / fast (ns)
     - not timed
     - +0.179 / +0.100 / +0.045
   * - scan flops' SE pins: setup slow / hold fast (ns)
     - not timed
     - +2.951 / +0.069
   * - bank gates' test enables, enables: hold fast (ns)
     - not timed
     - +0.441, +0.465
   * - timed endpoints, exceptions, excepted endpoints
     - 54,284, 61, 2,388
     - 77,892, 73, 2,422
   * - crossings items passed
     - 9 of 9
     - 12 of 12
   * - power_mw, workload_a (goal 55.0 or less)
     - 51.773
     - 51.773
   * - insertion, slow, own check (ns)
     - 2.628 (clk_la), vias at a tenth
     - 2.628 (clk_la) on ff7fc30; 2.785 (clk_core, mode_b) and 2.735
       (clk_la) on cbbc32f with the kit's vias, over the 2.7 ns target
   * - skew, own check (ns)
     - 0.307 (clk_tst in shift), vias at a tenth
     - 0.307 on ff7fc30; 0.405 (clk_core, mode_a) on cbbc32f
   * - clock-pin slew at typical (ps)
     - 74.0
     - 74.0
   * - IR drop (%)
     - 0.133
     - 0.133
   * - die_area_um2 (goal)
     - 4,013,309 (3,950,000 to 4,157,000)
     - 4,013,309 (3,973,000 to 4,054,000)
   * - cells after synthesis, placed cells
     - 20,458, 33,151
     - 20,458, 33,151

Setup and hold in mode_a, mode_b and shift are release 2.0's to the ps, so
no margin moved in the functional modes and no noise needs stating.

The capture mode's worst setup and hold are shift's paths (the clk_pll
enable of the clock switch, and the deskew FIFO's write-alive synchronizer).
The new paths hold more: in capture at the fast corner the closest is SE
hold at ``scan_head_3`` (+0.069 ns), whose scan_en branch is the shortest.

Report excerpts are in ``release_2_1_reports.txt``.
