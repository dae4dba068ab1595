Release 2.0
===========

Release 2.0 is a new layout, all layers, of release 1.2's function, with
466 clock gates on the register file and the deskew FIFO's entries. It takes
51.77 mW on the bench's workload_a, 20.5% under release 1.2's 65.12 mW and
3.2 mW under the 55.0 mW goal.

Runs
----

- ``make signoff SIGNOFF_FLAGS=--record`` on commit e016569, from an empty
  build folder, in 50 min 56 s. It built the block from the RTL to GDS, the
  pictures and the hand-off views, and gave SIGNOFF PASS with 29 checks
  (DRC, LVS and the goals included), then ``10 passed, 0 failed`` over the
  own checks: the clock check in every mode at slow, typical and fast, the
  floorplan and spare check of the routed layout, scan shift, the mode-switch
  test on the routed netlist and on the RTL, the unknown-output check, the
  chip-level timing of the views, and the timed mode-switch and scan runs at
  slow and fast. It wrote release 2.0's figures to runs/signoff.csv.
- ``signoff run signoff/hazelnut_ldb.toml --release`` on commit 640a51b,
  which adds that file: SIGNOFF PASS with 30 checks, the record of 17
  figures included, in 28 minutes beside the landing checks.
- ``signoff run signoff/hazelnut_ldb_power_b.toml --only power`` on the same
  build: 39.052 mW on stream_b in mode_b (run record power_02).
- ``make drc-extra`` on a byte-identical copy of the layout (same final DEF
  and netlist): 862 rules, no marker, in 3,823 s (sign-off's drc check with the extra rules switched on, in a folder of its own).
- ``make equiv-release`` on commit e13019d: release 2.0's register file,
  behind its reset synchronizer, and its deskew FIFO are equivalent to
  release 1.2's RTL. A copy whose shadow gates open on a write failed
  (NOT-EQUIVALENT).
- ``.ci/run`` on a clean clone of commit 640a51b with an empty HOME:
  ``7 passed, 0 failed`` in 12 min 18 s, while the release run ran beside it.

The layout is the fifth tree of run record gating_01 with the last hold
repair at 0.08 ns. The release build's final DEF and netlist are byte for
byte those of that tree's rebuild.

.. image:: release_2_0.png

.. image:: release_2_0_clocks.png

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 2.0
   * - power_mw, workload_a (goal 55.0 or less)
     - 65.122
     - 51.773
   * - clock, sequential, combinational, macro power (mW)
     - 19.756, 34.943, 4.227, 6.196
     - 15.506, 25.992, 4.079, 6.196
   * - stream_b in mode_b (mW, no target)
     - 52.675
     - 39.052
   * - setup slack mode_a / mode_b / shift, slow (ns)
     - +0.430 / +0.261 / +1.184
     - +0.404 / +0.217 / +1.004
   * - hold slack, worst (ns)
     - +0.022 (shift, fast)
     - +0.045 (shift, fast)
   * - insertion, slow, own check (ns)
     - 2.617 (clk_la)
     - 2.628 (clk_la)
   * - skew, own check (ns)
     - 0.394
     - 0.307 (clk_tst in shift)
   * - clock-pin slew at typical (ps)
     - 124.0
     - 74.0
   * - IR drop (%)
     - 0.171
     - 0.133
   * - die (um), die_area_um2
     - 2342.40 x 1757.70, 4,117,236
     - 2313.12 x 1735.02, 4,013,309
   * - cells after synthesis, placed cells
     - 27,983, 40,163
     - 20,458, 33,151
   * - cell area (um2)
     - 834,192
     - 784,378
   * - wire length (um)
     - 2,880,276
     - 2,758,405
   * - bench, coverage, mutants
     - 18 of 18, 100%, 29/30 and 19/20
     - 18 of 18, 100%, 29/30 and 19/20

Report excerpts are in release_2_0_reports.txt.

Review findings at release
--------------------------

Of the review of release 2.0 (design review, Review of release 2.0), G1
(clock-pin slew) is met by the gates' leaf buffers (74.0 ps worst at
typical, and a line of the own clock check that failed at 0.281 ns on tree
3), G2 by the restated budget table and the routed padding trim, G4 by the
crossing entries (crossings 9 of 9), G5 by the timed test's reset windows
(both corners pass), and G7 by the 150 um group span and a line of the
floorplan check (widest leaf 317.9 um). G3's duty range and G8 to G11 are
stated in the specification and the integration notes.

Not run or unchecked
--------------------

- Metal fill and the density rules.
- The whole block against release 1.2's RTL (no answer in 1,156 s).
- The chip-level timing uses the neighbours' black boxes, as in release 1.1.
