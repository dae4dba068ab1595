Route run 4: the designed clock distribution, signed off
=========================================================

This run takes the RTL with the commit flag (review case S6), the bank select
register in each SRAM wrapper and the two-cell clock hub from synthesis to GDS
with the clock distribution of clock run 3 (attempt 3c) and slews bounded from
placement on. ``make signoff SIGNOFF_FLAGS=--record`` on commit 564ad8c gave
SIGNOFF PASS with 29 checks passed, drc and lvs among them, and the project's
own clock check passed in every mode at both corners. The routed database is
byte for byte the one that commit 04b47f4's flow built (clock run 3c): the
commits between them changed the shift constraints, which left the layout as
it was, and the checks. Excerpts are in route_04_reports.txt and the figures
in signoff.csv.

.. image:: route_04_clocks.png
   :alt: placement after the clock trees, cells coloured by clock domain, with the tree wires, the hub, the SRAMs and the PLL keep-out

Sign-off
--------

The first run of this layout (commit 1b85210) failed one check::

   FAIL  constrained  25 of 26 items passed
         fail crossings/shift: clk_la to clk_pll: no bound on the paths to u_clock_hub.u_switch.u_out/A2

The hub's switch now joins its two branches in one AND-OR cell. In shift
neither branch was tied, so the timer inferred a gating check of the clk_la
chain's enable against clk_pll on that cell. The cell feeds only the core
root's test mux, which takes clk_tst in shift, so the shift constraints now
tie the clk_pll branch as mode_b does. A pin-to-pin set_max_delay on the
check was tried first and did not bound it.

.. list-table::
   :header-rows: 1

   * - figure
     - mode_a
     - mode_b
     - shift
   * - setup slack, slow (ns)
     - 0.445
     - 0.279
     - 1.338
   * - hold slack, fast (ns)
     - 0.028
     - 0.028
     - 0.028
   * - worst insertion, slow, own check (ns)
     - 2.401 (clk_core)
     - 2.402 (clk_core)
     - 2.391 (clk_la hub registers)
   * - worst skew, slow, own check (ns)
     - 0.346 (clk_lb)
     - 0.346 (clk_lb)
     - 0.370 (clk_tst)

Other figures: 27,970 cells after synthesis (25,729 without buffers and ties),
804,852 um2 of cells, 53.6% utilization, static IR drop 0.118% (VDD) and
0.104% (VSS), 63.9 mW on workload_a at the typical corner, 0 router
violations, mutants 28 of 30 and 19 of 20 with three survivors, coverage 100%
of lines and branches. Sign-off's own clock_skew figure reads 0.609 ns,
because it keeps the 5% early and late derates, which the specification
leaves out of the skew target.

Own checks
----------

The clock check, the floorplan and scan check on the routed database, scan
shift (zero-delay and timed at both corners), the mode-switch test on the RTL
and the routed netlist, the unknown-output check and the chip-level timing of
the views passed in this run. The timed mode-switch run failed at the slow
corner with 29 errors of one kind::

   ERROR: tests/mode_switch/ldb_mode_switch_tb.sv:233: 298510.846 ns: falling edge of clk_core matches no edge of clk_pll

Each came right after a switch to mode_a that followed a clk_la stopped high.
The dead flag then holds the AND-OR cell's clk_la branch with one AND input
high and one low, and the cell's SDF gives clk_pll's falling edge a different
delay in that state::

   (COND A1 == 1'b0 & A2 == 1'b0 (IOPATH B1 X (0.1099::0.1099) (0.1494::0.1494)))
   (COND A1 == 1'b1 & A2 == 1'b0 (IOPATH B1 X (0.1144::0.1144) (0.1988::0.1988)))

The test matched each clk_core edge to a source edge within 0.05 ns of the
delay it measured after reset, which is narrower than the cell's own spread.
No phase came near the bound (shortest low phase 4.077 ns at a register clock
pin) and every switch completed in time. The window is now 0.1 ns. A copy of
the slow SDF with only that state's falling delay raised by a further 0.2 ns
fails the widened check (29,145 errors, 4 of 96 cases failed), so the check
still sees an edge that follows no source edge.

The repeated run then failed at the fast corner on one timing check::

   timing:   266690.633 ns $setup at ldb_mode_switch_tb.dut.u_rst_core.stage2$_DFF_PP0_ (sg13g2_sdfrbp_1), limit 0.136 ns, short by 0.002 ns

core_hold had just reset the core's reset synchronizer. Its first stage
cleared 3 ps before the second stage's output fell, and the test opened its
reset window only at that output, so the first stage's reset looked like a
data change at the second. The window now opens where the reset reaches the
synchronizer. Both timed mode-switch runs then passed on this layout
(commit 69cb999)::

   slow: shortest high phase 4.120 ns, shortest low phase 4.077 ns (limit 4.000)
         longest switch to mode_a 108.567 ns, to mode_b 105.854 ns (limit 215.488)
         longest switch to mode_a with clk_la stopped 49.396 ns (limit 133.328)
         cases: 96 passed, 0 failed; timing: 0 other violations, PASS
   fast: shortest high phase 4.158 ns, shortest low phase 4.124 ns
         longest switch to mode_a 107.776 ns, with clk_la stopped 49.348 ns
         cases: 96 passed, 0 failed; timing: 0 other violations, PASS

Extra DRC rules and fill
------------------------

The kit's extra DRC rules ran on this layout's GDS in a run of their own
(``make drc-extra``, 862 rules against 590 in sign-off's run) and found no
marker in 8,329 s::

   PASS  drc          3 of 3 items passed, 8329 s
         note: black boxes, not checked inside: RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
         note: density was not checked

Metal fill and the density rules were not run: the block is delivered without
metal fill, and the chip's fill step covers it.
