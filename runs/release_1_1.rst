Release 1.1
===========

Release 1.1 is the layout of route run 6, with clk_pll's pin on the keep-out's
south side, 83 spare-cell clusters and the smaller AND-OR cell in the clock
switch. Two runs decided it, one after the other, on commit 6685cff, whose
layout the flow of commit ba1d603 built (route_06's routed database and GDS
are the same files):

- ``make signoff SIGNOFF_FLAGS=--record`` gave SIGNOFF PASS (29 checks
  passed), and all nine own checks passed: ``10 passed, 0 failed``. The own checks are
  the clock check in every mode at both corners, the floorplan, scan and
  spare-cell targets on the routed database, scan shift through every chain,
  the mode-switch test on the RTL and on the routed netlist, the
  unknown-output check, the chip-level timing of the views, and the timed
  mode-switch and scan runs at slow and fast.
- ``signoff run signoff/hazelnut_ldb.toml --release`` then gave::

     SIGNOFF PASS hazelnut_ldb: 30 passed; not applicable: frozen, rebuilt, levels, faults

  With the release bars sign-off also compares the figures with
  runs/signoff.csv (``record``, 17 items passed) and leaves out the kit's extra DRC rules for a block of
  over 10,000 cells. Those rules ran on the same GDS in a run of their own:
  862 rules, 0 markers, 8,179 s (``make drc-extra``'s command on a copy of
  the GDS).

Excerpts of both runs are in release_1_1_reports.txt.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - setup slack at slow (mode_a, mode_b, shift)
     - 0.445, 0.279, 1.338 ns
     - 0.430, 0.261, 1.184 ns
   * - hold slack, worst (fast)
     - 0.028 ns
     - 0.022 ns
   * - clock insertion and skew, worst (own check, slow, no derates)
     - 2.402 ns, 0.370 ns
     - 2.617 ns (clk_la), 0.394 ns
   * - PLL duty range the chip must keep
     - 48.4% to 50.7%
     - 48.7% to 51.7%
   * - static IR drop
     - 0.118% (VDD), 0.104% (VSS)
     - 0.171% (VDD), 0.155% (VSS)
   * - power on workload_a (typical)
     - 63.9 mW
     - 65.1 mW
   * - cells after synthesis, cell area after routing
     - 27,970, 804,852 um2
     - 27,958 and 1,079 spare and tie cells, 834,192 um2
   * - outline
     - 2341.92 x 1757.70 um
     - 2342.40 x 1757.70 um
   * - mutants, coverage
     - 29 of 30 and 19 of 20, 100%
     - 29 of 30 and 19 of 20, 100%

What the release does not cover: metal fill and the density rules (the block
is delivered without metal fill), clk_la's latest sinks 0.067 ns over the
latency budget (under the target), no rehearsal of a metal-only change on the
spares, the two mutant survivors explained in the bench records, and a bank
select taken one cycle early in the line buffer, which reaches no port
(bench_02).

Clean rebuild
-------------

A clean checkout of commit e28ef5e (this record's first commit) in a folder
of its own, with no build folder, ran ``make signoff`` from the RTL to the own
checks in 44 minutes::

   SIGNOFF PASS hazelnut_ldb: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   10 passed, 0 failed

The lock is not applicable there, because sign-off compares it only beside
the project's own folder, where the release runs above passed it. Every
figure that sign-off reports was the same as route_06's, and so were the
final DEF and netlist. The GDS differed in 1,518 bytes, all of them in the
date fields of the library and cell headers.
