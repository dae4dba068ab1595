Release 1.2
===========

Release 1.2 is release 1.1's layout (route run 6) with the metal-only change
of eco_01: link B's own events set no error flag in mode_b. Two runs decided
it:

- ``make signoff SIGNOFF_FLAGS=--record`` on commit 63869bf, in an empty
  build folder, built release 1.1 from the RTL, the patch on its routed
  database, the pictures and the views of both releases, and ran both
  sign-offs and both sets of own checks in 108 minutes::

     SIGNOFF PASS hazelnut_ldb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
     SIGNOFF PASS hazelnut_ldb-1.2: 30 passed; not applicable: rebuilt, levels, faults, record
     20 passed, 0 failed

  Release 1.1's layout came out byte for byte as route_06's (final DEF and
  netlist), and release 1.2's as the one the review read. The own checks of
  each release are the clock check in every mode at both corners, the
  floorplan, scan and spare-cell targets on the routed database, scan shift
  through every chain, the mode-switch test on the RTL (release 1.2: the
  patched RTL) and on the routed netlist, the unknown-output check, the
  chip-level timing of the views written from that release's layout, and the
  timed mode-switch and scan runs at slow and fast.
- ``signoff run eco/link_b_error_mask/hazelnut_ldb.toml --release`` on
  commit d39c1f2, which holds the recorded figures, then gave::

     SIGNOFF PASS hazelnut_ldb-1.2: 31 passed; not applicable: rebuilt, levels, faults

  with ``record`` (17 items) comparing the figures with runs/signoff.csv.

Excerpts of both runs are in release_1_2_reports.txt.

Release 1.2 is signed off as ``hazelnut_ldb-1.2``, a variant of the block,
which includes the same locked limits. Sign-off keeps one set of recorded
figures for each name, and the two releases must differ in one of them: the
shift constraints' exceptions between clk_pll and clk_tst now cover
sts_err[1] and sts_err[2] too, which the mode register reaches through the
patch, so release 1.2 has 2,194 excepted endpoints against 2,190.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - setup slack at slow (mode_a, mode_b, shift)
     - 0.430, 0.261, 1.184 ns
     - 0.430, 0.261, 1.184 ns
   * - hold slack, worst (shift, fast)
     - 0.022 ns
     - 0.022 ns
   * - clock insertion and skew, worst (own check, slow, no derates)
     - 2.617 ns (clk_la), 0.394 ns
     - 2.617 ns (clk_la), 0.394 ns
   * - static IR drop
     - 0.171% (VDD)
     - 0.171% (VDD)
   * - power on workload_a (typical)
     - 65.1 mW
     - 65.1 mW
   * - cells, cell area after routing
     - 27,958 and 1,079 spare and tie cells, 834,192 um2
     - the same cells, four spares used, 834,192 um2
   * - frozen: cells added, removed, resized and moved, and nets rerouted
     - not applicable
     - 4 and 4 (the renamed spares), 0 and 0, and 10
   * - layers changed from release 1.1
     - not applicable
     - Metal1, Via1, Metal2, Via2, Metal3
   * - bench, mutants, coverage
     - 12 runs, 29 of 30 and 19 of 20, 100%
     - 12 runs (clock_stop with the new checks), 29 of 30 and 19 of 20, 100%

What the release does not cover: the same as release 1.1 (no metal fill or
density run, clk_la's latest sinks 0.067 ns over the latency budget, two
mutant survivors, the early bank select), and for the patch: no timed
simulation of a switch that exercises the new gates, the four ways of
switching or resetting that still set a flag (specification, Status), and the
hub's mode register, which pattern generation must take as 0.

The kit's extra DRC rules, which sign-off leaves out at this size, ran on
release 1.2's GDS from the same build in a run of their own (``make
eco-drc-extra``, sign-off's drc check with the extra rules on): 862 rules,
``drc_violations`` 0, 3,961 s. The density rules were not run.
