Release 1.0
===========

Release 1.0 is the layout of route run 4 at commit c312c52, whose bench adds
the link B reset of bench_02 to skew_lag. Two runs decided it, one after the
other, on that commit with the layout rebuilt by the flow and unchanged since
route_04 (its routed database and GDS are the same files):

- ``make signoff SIGNOFF_FLAGS=--record`` gave SIGNOFF PASS (29 checks
  passed), and all nine own checks passed: ``10 passed, 0 failed``. The own
  checks are the clock check in every mode at both corners, the floorplan and
  scan targets on the routed database, scan shift through every chain, the
  mode-switch test on the RTL and on the routed netlist, the unknown-output
  check, the chip-level timing of the views, and the timed mode-switch and scan
  runs at slow and fast.
- ``signoff run signoff/hazelnut_ldb.toml --release`` then gave::

     SIGNOFF PASS hazelnut_ldb: 30 passed; not applicable: frozen, rebuilt, levels, faults

  With the release bars sign-off also compares the figures with
  runs/signoff.csv (``record``, 17 items passed) and leaves out the kit's extra
  DRC rules for a block of over 10,000 cells. Those rules ran on the same GDS
  in a run of their own and passed (Route run 4, section Extra DRC rules and
  fill).

Excerpts of both runs are in release_1_0_reports.txt.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
   * - setup slack at slow (mode_a, mode_b, shift)
     - 0.445, 0.279, 1.338 ns
   * - hold slack, worst (fast)
     - 0.028 ns
   * - clock insertion and skew, worst (own check, slow, no derates)
     - 2.402 ns (clk_core, mode_b), 0.370 ns (clk_tst, shift)
   * - static IR drop
     - 0.118% (VDD), 0.104% (VSS)
   * - power on workload_a (typical)
     - 63.9 mW
   * - cells after synthesis, cell area after routing
     - 27,970 (25,729 without buffers and ties), 804,852 um2
   * - outline
     - 2341.92 x 1757.70 um, die_area_um2 4,116,393
   * - mutants, coverage
     - 29 of 30 and 19 of 20, lines and branches 100%

What the release does not cover: metal fill and the density rules (the block
is delivered without metal fill), the two mutant survivors explained in the
bench records, and a bank select taken one cycle early in the line buffer,
which reaches no port (bench_02).
