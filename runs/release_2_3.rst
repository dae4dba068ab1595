Release 2.3
===========

Release 2.3 mends five faults of release 2.2's RTL and is a new synthesis and
layout with release 2.2's flow, tree plan, spare rule and outline rule. Each
fault was shown by a case worked through the RTL against the interface, the
specification and the requirements. Four mends come with bench runs that
fail on release 2.2's RTL and pass on release 2.3's, and the fifth with
sign-off's crossing check, which fails on release 2.2's layout with the
narrowed entry (design review, Review of release 2.3).

This record covers the mends and the first layout, which ended SIGNOFF
OPEN. The released layout, in release 2.0's outline, and the runs that led
to it are in run record release_2_3b.

.. image:: release_2_3_clocks_small.png
   :alt: placement after the clock trees, cells coloured by clock domain, spare clusters in black, with the tree wires, the hub, the SRAMs and the PLL keep-out

RTL changes
-----------

.. list-table::
   :header-rows: 1

   * - fault
     - mend
     - commit
     - runs that fail on release 2.2's RTL
   * - link B skewed by DESKEW_DEPTH/2, counted with each link's word framing,
       lost every odd pixel and set sts_err[2]
     - deskew FIFO of D + 6 entries, link A delay D/2 + 4 (specification,
       Deskew FIFO, Sizes)
     - 3d338fa
     - deskew_window_64 and deskew_window_16: ``sts_err[2] is set with no
       cause`` with link B lagging 32.00 link cycles
   * - a clock picker resting on a bit edge past the search start locked
       falsely and sent spurious bursts
     - escape from an edge towards later samples; the first lock waits up to
       word 600 for a settled clock picker
     - 8630391
     - picker_edge, picker_sweep, picker_lead, picker_jitter: ``link A did
       not lock by the edge 603 after its reset``, ``sts_err[0] is set with
       no cause`` (release 2.2's model), or the codes differ from the mended
       model from the first escape step
   * - the shadow load waited for ppi_ready, so a group sent after VS rose
       was loaded half-way
     - shadow loaded when the frame start's line event arrives; a burst copy
       of registers 0 to 7
     - 398946b
     - commit_ready_a, _b, _gap_b, _held_a, _held_b: ``frame 2: VSS matches
       none of the register sets, so it was built from a mix``
   * - in mode_b a long rst_core_n released in an active line set sts_err[3]
     - the core is held until the mode control is ready in the strap's mode;
       until then link A's side takes mode_sel through its own synchronizer
       and the status stays in reset
     - f37105f
     - core_reset_b: ``sts_err[3] is set with no cause``; core_reset_b_link_b:
       ``sts_lock[1] is 1, expected 0``
   * - a lone link reset could set its own link's sticky flag through the
       status block's clk_pll copies
     - the copies take each domain's reset pin through a reset synchronizer
       on clk_pll, and only a registered edge flop reaches sts_err; the reset
       crossing entry is narrowed
     - dc43312
     - sign-off crossings with the narrowed entry on release 2.2's layout: 15
       unlisted crossings in mode_a and 18 in mode_b. No run of the project
       fails on release 2.2's RTL (see Misses)

The bench runs beyond sign-off's twelve are run by ``make bench-runs``, which
``make check`` and ``make signoff`` call.

Flow changes
------------

.. list-table::
   :header-rows: 1

   * - change
     - commit
     - reason
   * - a 1,100 um span limit on the scan_en tree's fifth level
     - 5c5e265
     - the first build stopped in the tree stage: one root over five
       fourth-level buffers reached the farthest, ``scan_en_4_1``, at 1.06 ns
       at typical, over the 0.7 ns aim with ``sg13g2_buf_16`` the largest
   * - the ECO's last step routes again every net that sign-off's
       extraction reads as open (``flow/split_nets.tcl`` in OpenROAD,
       ``flow/eco_opens.tcl``)
     - b8baf46
     - the first full sign-off failed parasitics on one net, ``_01865_``:
       its extracted resistors formed two parts at a short wrong-way Metal2
       segment from the driver's pin, which the layout tool's own extraction
       joins
   * - the bench's depth override only in the runs at another depth
     - a2e1fbf
     - sign-off's design check refuses a parameter override in the bench

Runs
----

The first build, ``make signoff`` on commit 314e4d5, stopped in the scan_en
tree stage::

  scan_enable: level 4, 5 buffers of sg13g2_buf_16
  scan_enable: level 5, 1 buffers of sg13g2_buf_16
  Error: scan_enable.tcl, 145 scan_enable: scan_en_net_5_1 reaches scan_en_4_1/A at 1.060 ns at typical, and sg13g2_buf_16 is the largest

Two trial builds of the stage, with a fifth-level span of 1,100 um and of
800 um, both closed. 1,100 um gave two fifth-level buffers and upper slews of
at most 0.46 ns at typical, and was taken.

The second build, ``make signoff`` on commit b7b3dd9 (layout stages started
at 5c5e265, whose flow and RTL are the same), gave SIGNOFF FAIL with 27
checks passed::

  FAIL  parasitics   0 of 3 items passed, 94 s
          fail slow_1p08V_125C: 1 of 34070 loaded nets have no or partial parasitics (unrouted or open?): _01865_
  FAIL  goals        4 of 6 items passed, 0 s
          fail die_area_um2/max: 4.0605e+06 (at most 4.054e+06)
          fail pending/die_area_um2: nothing fails under the pending row hazelnut_ldb:goals:die_area_um2: remove the row

Net ``_01865_``'s SPEF held two resistor trees, one with the driver and three
loads and one with the other three loads. Its DEF route is whole, and the
layout tool's extraction read it as one net. ``flow/split_nets.tcl`` finds
it on that database in 19 s, and the ECO's new last step routes it again. The
pending row's key did not take the goal's item name, which is
``die_area_um2/max``.

The third build, ``make signoff SIGNOFF_FLAGS=--record`` on commit b8baf46,
reused the second build's stages up to the ECO rounds, routed ``_01865_``
again and gave SIGNOFF OPEN with 28 checks passed and the die-area goal open
on its pending row. The own checks ended ``11 passed, 2 failed``:

- ``check-layout``: ``floorplan MISS leaf nets: 4 span more than 400 um, the
  widest 532.5 um (clknet_lb_1_gate_152)``. The net is a bank gate's on the
  deskew FIFO's write side, whose entries spread wider with 70 of them. The
  limit stands for the slew at far clock pins, and the worst clock-pin slew
  is 91.7 ps at typical against 150 ps, so the miss is listed in
  ``signoff/pending`` rather than mended by another layout.
- ``mode-switch-timed``: at slow, 16 setup checks of the clock switch's
  clk_pll gate (``u_clock_hub.u_switch.u_gate_pll``), short by 12 to 29 ps,
  one for each rst_core_n that clears the flags in the lone link reset
  rounds. Asserted 5.0 to 5.6 ns after a clk_pll edge, the reset clears the
  switch's enable about 3 ns later, inside the gate's setup window. The core
  is in reset then, so at most a clk_core pulse of a core in reset is cut.
  Commit 2290864 asserts it 4.1 to 4.7 ns after the edge, and the slow and
  fast runs passed on the same build.

The release run, ``make signoff SIGNOFF_FLAGS=--record`` on commit 2290864,
reused every layout stage of that build (same DEF, netlist and GDS) and gave
SIGNOFF OPEN with 28 checks passed, and ``12 passed, 1 failed`` over sign-off
and the own checks, the failure the floorplan check's leaf-net span::

  SIGNOFF OPEN hazelnut_ldb (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record
  floorplan MISS leaf nets: 4 span more than 400 um, the widest 532.5 um (clknet_lb_1_gate_152)
  mode_switch: shortest high phase 4.132 ns, shortest low phase 4.099 ns (limit 4.000)
  mode_switch: longest switch to mode_a 114.097 ns, to mode_b 100.030 ns (limit 215.488)
  mode_switch: 16 of 16 lone link resets after a cleared flag set no flag
  timing: 0 other violations
  12 passed, 1 failed


``signoff run signoff/hazelnut_ldb.toml --release`` on commit 3442b86, which
holds that run's record, gave SIGNOFF FAIL with 29 checks passed and the
record of 17 figures matched; the die-area goal fails there, because a
release run takes no pending row. The report lines are in
release_2_3_reports.txt.

Timed runs
----------

The timed mode-switch test on release 2.2's layout (rebuilt from commit
0e09058 on this machine), with the expected recovery and removal
violations on the status copies dropped and the lone link resets added,
passed its cases at both corners. At slow the timing check failed on four
setup checks of other flops (``u_status.u_sync_lock_b.stage2``,
``u_clock_hub.lb_dead``, ``u_clock_hub.lb_idle[0]``,
``u_status.sts_lock[0]``), none of them on the copies, and at fast it passed.
The race that the status mend removes is therefore not shown by any timed
run; a trial version of the case with 80 lone resets swept over the clk_pll
period did show setup misses on ``g_toggle[1].u_sync.stage2`` and
``g_toggle[1].last`` as rst_la_n cleared them next to an edge, among many
misses of its own making, and was not kept.

On a trial layout with three of the five mends (deskew, mode control and
status), the slow run failed on two setup checks of ``g_toggle[2]``'s copies,
cleared 0.3 ns ahead of an edge by a lone rst_la_n asserted 5.75 ns after the
previous one. The kit's models check setup on a flop that its own reset is
clearing, which cannot set a flag now that only the edge flop reaches
sts_err, so commit eab68d7 asserts the lone resets 1.5 to 4.5 ns after an
edge.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.2 (be92266)
     - release 2.3 (b8baf46's layout)
   * - cells after synthesis / placed
     - 20,458 / 32,905
     - 21,221 / 34,314
   * - outline (um), die area (um2)
     - 2313.12 x 1735.02, 4,013,309
     - 2325.12 x 1746.36, 4,060,496
   * - setup at slow, mode_a / mode_b / shift and capture (ns)
     - +0.572 / +0.336 / +1.419
     - +0.671 / +0.306 / +1.226
   * - hold at fast, every mode (ns)
     - +0.093
     - +0.095
   * - power, workload_a (mW)
     - 51.395
     - 52.233
   * - worst insertion / skew at slow (ns)
     - 2.392 / 0.296
     - 2.661 / 0.493
   * - clock-pin slew at typical (ps)
     - 96.9
     - 91.7
   * - PLL duty range at the pin (views)
     - 48.40% to 51.03%
     - 48.27% to 50.97%
   * - scan flops on scan_en, bank gates, test enables
     - 7,508, 466, 7,974
     - 7,734, 487, 8,221
   * - scan_en tree cells, levels from the pin
     - 1,168, 6
     - 1,210, 7
   * - SE setup at slow / hold at fast (ns)
     - +4.552 / +1.007
     - +4.742 / +0.884
   * - IR drop (worst rail)
     - 0.120%
     - 0.127%
   * - mutants caught, all / control
     - 29 of 30 / 19 of 20
     - 27 of 30 / 16 of 20

Power by unit (``scripts/power_breakdown.py`` with the final netlist, on the
build of b8baf46) puts two units over their budgets in the specification:
the deskew FIFO at 10.664 mW against 10.5, and the group of merge, spares,
hub, configuration and status at 3.109 mW against 3.1. The line buffer takes
11.120 (11.3), the packetizer 4.297 (4.3), the link receivers 8.596 (8.6),
the register file 0.419 (1.0) and the clock trees with the hub's chains
14.025 (14.5), 52.233 mW in all against 55.0.

The census (``make census``) counts 34,314 placed cells: 19,785 from
synthesis with the SRAMs, 2,446 in the clock trees and hub chains, 491 bank
gates, 1,209 in the scan_en network, 1,381 hold pads, 4,528 repair cells, 413
port buffers, 4,054 spares and ties and 7 scan chain cells.

Other runs on the release build
-------------------------------

``make repeat-build repeat-compare`` on commit fb8abd8 built the layout again
from an empty folder on cores 0 to 3 at 8 threads in 519 s::

  compare_builds: SAME, final DEF, netlist and GDS (without its dates) are equal

``signoff run signoff/hazelnut_ldb_power_b.toml --only power`` on the release
build gave ``power_mw=39.436`` in mode_b (release 2.2: 38.775).

``make drc-extra`` on the release GDS ran the kit's 862 extra rules in
1,398 s with no marker::

  PASS  drc          3 of 3 items passed, 1398 s

Not run
-------

The whole-block equivalence against release 1.2 was not run on release 2.3.
The six mutants that survive sign-off's draw in the phase picker's escape
logic were each made on their own instance in a scratch copy of commit
fb8abd8 and run against the four picker runs. Five fail: four on the bench's
checks in picker_edge (for example ``la_code data lanes are 17 15 15 15 after
edge 1374, expected 15 15 15 15``) and one, the escape's hold-off guard
inverted in link B's data picker 1, only on the RTL's
``escape_only_with_vote`` assertion in picker_sweep. The sixth, ``!near_now``
stuck at 0 in ``clear_now`` of link A's data picker 2, passes all four runs,
although the mutated signal differs in most cycles and the escape forces 82
to 285 votes; it needs a better test.
