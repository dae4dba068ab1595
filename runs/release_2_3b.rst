Release 2.3, second layout
==========================

Release 2.3's first layout (run record release_2_3) carried the five RTL
mends but ended SIGNOFF OPEN: the floorplan had solved the outline again
from the mended netlist, which missed sign-off's die-area goal by 0.16%, and
the deskew and the group of merge, spares, hub, configuration and status
were over their power budgets in the specification. This record covers what
closed them and the layouts that led to the release run, ``make signoff
SIGNOFF_FLAGS=--record`` on commit 53ef61b: SIGNOFF PASS with 29 checks,
and ``13 passed, 0 failed`` over sign-off and the own checks.

.. image:: release_2_3b_clocks_small.png
   :alt: placement after the clock trees in the frozen outline, cells coloured by clock domain, spare clusters in black, with the tree wires, the hub, the SRAMs and the PLL keep-out

Changes
-------

.. list-table::
   :header-rows: 1

   * - change
     - commit
     - reason
   * - the outline stays release 2.0's, 2313.12 x 1735.02 um (``DIE_SIZE``);
       the floorplan reports the netlist's utilization in it
     - 55f42e1
     - the architecture fixes the outline at RTL freeze; solved again from
       the mended netlist it was 2325.12 x 1746.36 um, over the die-area goal
   * - clock gates on the link A delay's pixels (108) and the merge's word
       register (12), enabled by a valid DE pixel
     - f9e4d9f
     - the delay's 864 pixel flops took 5.84 mW, loading on every clk_la
       edge; deskew 10.664 mW against 10.5, the merge group 3.109 against 3.1
   * - the tree stage splits gate pools of up to 32 registers where their
       widest group is narrowest; registers near a row gap's open end count
       as outside from twice the spare margin
     - 2e97b66
     - the first layout in the frozen outline: 12 leaf nets over 400 um (754.2
       um), clk_tst skew 0.610 ns, one register 328.5 um from a spare cluster
   * - the timed mode-switch check excuses the status flops while their reset
       holds them (status windows; the check takes windows in pairs)
     - ad37b85, da79cfc, a2808d2
     - setup checks on sts_err and on the lock synchronizers' second stages,
       whose D follows a first stage or the flop itself as the status reset
       clears it
   * - switching inputs start on ``sg13g2_buf_1`` port buffers
     - f7cd277
     - the link receivers at 8.719 mW against 8.6; the sample pins' buffers
       stayed at ``sg13g2_buf_4``
   * - clock gates on each aligner's RGB bits (3 on each link), enabled by DE
       in the aligned word
     - 209e84a
     - the link receivers still at 8.630 mW
   * - each SRAM's read clock pin and its read flops get second-level
       buffers of their own in the tree stage
     - 1a7c26d
     - mode_a setup at +0.266 ns on 209e84a's layout, under the +0.404 ns
       floor, on four SRAM read paths; an ECO step that padded the read
       flops' clocks instead (67a3ca0) broke the insertion and skew targets
       and was reverted (28bb6ad)
   * - second-level clusters split at their widest gap past 300 um, and the
       read ports' leaf groups at 150 um
     - 53ef61b
     - clk_core's insertion at 2.763 ns on 1a7c26d's layout, through
       upper-level nets that routed far slower than placement estimated

Two bench runs were added beside them: picker_clear for a mutant that every
run passed, and link_reset_skew, which fails on release 2.2's RTL for the
status copies' fault (specification, Phase picker and Status).

Runs
----

``make signoff`` on commit 55f42e1, the first layout in the frozen outline
(53.63% utilization), gave SIGNOFF FAIL with 28 checks passed. The goals
check found the die-area goal met and asked for its pending row to go, and
the record check failed on power, which had dropped from 52.233 to 48.293
mW::

  FAIL  goals        5 of 6 items passed, 0 s
          fail pending/die_area_um2*: nothing fails under the pending row hazelnut_ldb:goals:die_area_um2*: remove the row
  FAIL  record       16 of 17 items passed, 0 s
          fail power_mw: 48.293, recorded as 52.233 (within 1.04)

The own checks missed three points::

  clocks MISS shift  slow  clk_tst  insertion 2.361 ns  skew 0.610 ns  (extracted)
  floorplan MISS leaf nets: 12 span more than 400 um, the widest 754.2 um (clknet_lb_1_gate_4)
  floorplan MISS spare cells: 1 faults, such as 1 registers have no cluster of their domain within 150.0 um (400.0 um between SRAMs), such as u_line_buffer.u_sram_0_1.a_din_q\[31\]$_DFF_N_ (328.5 um)

A FIFO entry's 25 registers lie across the FIFO's bit slices, up to 1,000
um apart, and the tree stage split them among the entry's four gates at
fixed counts along one axis. The earliest clk_tst sink was such a group
(entry 60, 2+1+5+1 stages against 7 tree stages elsewhere): its wide leaf
net read slow at placement, took fewer pads and routed early. A search over
both axes and every cut that the gates' fanout allows brings the widest
group on the same placement from 754 to 262 um. The register without a
cluster ended 1.8 um past the margin of its SRAM row gap, where the check
holds it to 150 um. The spare stage, which runs before legalization, must
have found it inside the gap and held it to the wider reach. The timed mode-switch run at
slow failed on 20 setup checks of ``u_status.sts_err``, each at an
rst_core_n pulse. The run was stopped in its last timed test, when the next
layout began in the same folder.

``make all`` on commit 2e97b66 built the next layout, on which the floorplan
check passed (widest leaf net 262.7 um, every register within 137.3 um of a
cluster) and clk_tst's skew was 0.437 ns. Its slow timed mode-switch run
still failed on 3 setup checks of ``sts_err``. A probe of that run showed
sts_err[3]'s Q cleared at 610618.612 ns with no clock edge and its D pin (Q
OR the change flop) following at 610618.856 ns, 0.33 ns ahead of the next
clk_pll edge, while the reset pin stayed low::

  MON 610618.612 err3_q 0
  MON 610618.856 err3_d 0
  MON 610619.187 err3_clk 1

The status is held in reset with the core, so the check fired on a flop that
its own reset holds. With status windows (commit ad37b85) the run passed.
``make signoff SIGNOFF_FLAGS=--record`` on commit c00d6f0, on that layout,
gave SIGNOFF PASS with 29 checks and ``13 passed, 0 failed``, and power of
48.177 mW, but the power by unit put the link receivers at 8.719 mW against
8.6. The sample pins' port buffers had stayed at ``sg13g2_buf_4`` (0.9 uW
each against 0.4 on ``sg13g2_buf_1``, on the 280 sample pins).

A layout of commit f7cd277 in a folder of its own (``make all``, then
``signoff run --only power``) kept the input buffers at ``sg13g2_buf_1``
and gave 48.088 mW, with the links at 8.630 mW. Gates on the aligners' RGB
bits (commit 209e84a) took the links to 8.533 mW and the deskew to 7.129
mW, because link B's pixel no longer moves the FIFO's write bus in
blanking. ``make signoff SIGNOFF_FLAGS=--record`` on 209e84a gave SIGNOFF
PASS with 29 checks and ``12 passed, 1 failed``. The timed mode-switch run
failed on one setup check of ``u_status.u_sync_lock_b.stage2``, which the
status reset holds too (commit a2808d2 adds the lock synchronizers' second
stages to the status windows). Sign-off read mode_a's setup at +0.266 ns,
under the +0.404 ns floor, on SRAM read paths::

  Startpoint: u_line_buffer.u_sram_1_0.u_mem
  Endpoint: u_line_buffer.u_sram_1_0.b_dout_q[30]$_DFF_P_
       7  587.8328    0.1212    0.3019    1.8748 ^ clkbuf_core_3_2/X (sg13g2_buf_16)
       8  289.4264    0.1505    0.6671    2.5419 ^ clkbuf_core_2_7/X (sg13g2_buf_16)
       6   26.3243    0.0499    0.2976    2.8395 ^ clkbuf_core_1_44/X (sg13g2_buf_8)
                      0.0666    0.0012    2.8407 ^ u_line_buffer.u_sram_1_0.u_mem/B_CLK
                      0.0380    0.0010   10.4562 ^ u_line_buffer.u_sram_1_0.b_dout_q[30]$_DFF_P_/CLK
                                          0.2658   slack (MET)

clkbuf_core_2_7's cluster joined leaf buffers 480 um apart, so the SRAM's
clock came 0.72 ns after its read flop's. Four SRAMs read under the floor,
0.266 to 0.380 ns, where the flow's extraction read 0.441 to 0.531 ns. The
read flops' own paths onward keep 2.3 ns or more. A tree-stage trial that
limits a second-level cluster to 300 um (build folder of its own, judged at
global routing) raised mode_a's worst path from 0.257 to 0.327 ns only and
was not taken.

The ECO step eco_sram (commit 67a3ca0) padded the read flops' clocks of the
five SRAMs whose worst read path read under 0.65 ns by the flow's
extraction, with 76 ``sg13g2_buf_2`` pads in one or two stages.
``make signoff SIGNOFF_FLAGS=--record`` on commit a2808d2 gave SIGNOFF
PASS with mode_a's setup at +0.462 ns, over the floor, but the own clock
check missed on every mode::

  clocks MISS mode_a slow  clk_core insertion 2.758 ns  skew 0.664 ns  (extracted)
  clocks MISS mode_b slow  clk_core insertion 2.770 ns  skew 0.623 ns  (extracted)
  clocks MISS shift  slow  clk_tst  insertion 2.477 ns  skew 0.634 ns  (extracted)

Many read flops already sat on late leaf nets (2.70 to 2.72 ns with the
late derate before the pads), and each pad added 0.10 to 0.20 ns, so the
latest sink became ``u_sram_1_0.b_dout_q[15]``. The step was reverted
(commit 28bb6ad). Commit 1a7c26d instead takes each SRAM's read clock pin
and its 32 read flops out of the tree's general grouping and gives them
second-level buffers of their own, so that launch and capture share the
tree down to that buffer. On 209e84a's placement the tree stage's estimate
of the worst read path rose from 0.619 to 0.726 ns.

``make signoff SIGNOFF_FLAGS=--record`` on commit 1a7c26d gave SIGNOFF PASS
with mode_a's setup at +0.552 ns and ``12 passed, 1 failed``: the own
clock check put clk_core's insertion at 2.763 ns in mode_a and 2.759 ns in
mode_b. The latest sink, ``u_sram_0_0.b_addr_q[4]``, took the clock
through ``clkbuf_core_3_2`` (0.68 ns) and ``clkbuf_core_2_12`` (0.39 ns),
upper-level nets that routed far slower than placement estimated. Two
trial layouts followed, each in a folder of its own and judged by ``make
check-clocks check-layout`` on the routed layout. One also took each read
port's address and enable flops into its groups and limited second-level
clusters to 300 um; its groups joined sinks 490 um apart, and it missed
clk_core's insertion (2.728 ns) and the clock-pin slew at typical (0.184
ns at ``u_sram_2_2``'s B_CLK), and a trial without the cluster limit
stopped in the scan_en stage. The other limited second-level clusters to
300 um and narrowed the read ports' leaf groups to 150 um, and passed both
checks with clk_core's insertion at 2.398 ns and skew at 0.300 ns (commit
53ef61b). A third, with the padding window at 0.3 ns, gave no gain.

The release run, ``make signoff SIGNOFF_FLAGS=--record`` on commit 53ef61b,
reused that trial's layout stages (same inputs, same DEF, netlist and GDS)
and gave SIGNOFF PASS and every own check::

  SIGNOFF PASS hazelnut_ldb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  floorplan ok   leaf nets: the widest clock leaf net spans 258.4 um (clknet_lb_1_gate_191), at most 400 um
  clocks ok   mode_a slow  clk_core insertion 2.398 ns  skew 0.300 ns  (extracted)
  mode_switch: shortest high phase 4.117 ns, shortest low phase 4.093 ns (limit 4.000)
  mode_switch: 16 of 16 lone link resets after a cleared flag set no flag
  timing: 0 other violations
  13 passed, 0 failed

Commit 4dcb75c holds that run's record. ``signoff run signoff/hazelnut_ldb.toml --release`` on it gave SIGNOFF
PASS with 30 checks and matched the record of 17 figures. The report lines are
in release_2_3b_reports.txt.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.2 (be92266)
     - release 2.3's first layout (b8baf46)
     - release 2.3 (53ef61b)
   * - cells after synthesis / placed
     - 20,458 / 32,905
     - 21,221 / 34,314
     - 21,386 / 34,622
   * - outline (um), die area (um2), utilization at the floorplan
     - 2313.12 x 1735.02, 4,013,309, 53%
     - 2325.12 x 1746.36, 4,060,496, 53%
     - 2313.12 x 1735.02, 4,013,309, 53.64%
   * - setup at slow, mode_a / mode_b / shift and capture (ns)
     - +0.572 / +0.336 / +1.419
     - +0.671 / +0.306 / +1.226
     - +0.724 / +0.316 / +1.449
   * - hold at fast, every mode (ns)
     - +0.093
     - +0.095
     - +0.085
   * - power, workload_a / stream_b in mode_b (mW)
     - 51.395 / 38.775
     - 52.233 / 39.436
     - 47.394 / 32.891
   * - worst insertion / skew at slow, own clock check (ns)
     - 2.392 / 0.296
     - 2.661 / 0.493
     - 2.474 / 0.300
   * - clock-pin slew at typical (ps)
     - 96.9
     - 91.7
     - 68
   * - PLL duty range at the pin (views)
     - 48.40% to 51.03%
     - 48.27% to 50.97%
     - 48.39% to 50.98%
   * - scan flops on scan_en, bank gates
     - 7,504, 466
     - 7,734, 487
     - 7,734, 613
   * - scan_en tree cells with the port buffer, levels from the pin
     - 1,168, 6
     - 1,210, 7
     - 1,236, 7
   * - SE setup at slow / hold at fast (ns)
     - +4.552 / +1.007
     - +4.742 / +0.884
     - +5.320 / +0.835
   * - IR drop, worst rail
     - 0.120%
     - 0.127%
     - 0.116%
   * - timed mode switch at slow: shortest phases, longest switch (ns)
     - 4.111 / 4.094, 108.6
     - 4.132 / 4.099, 114.1
     - 4.117 / 4.093, 109.2
   * - mutants caught, all / control
     - 29 of 30 / 19 of 20
     - 27 of 30 / 16 of 20
     - 26 of 30 / 16 of 20

Power by unit (``scripts/power_breakdown.py`` with the final netlist, on the
release build) puts every unit inside its budget in the specification:

.. list-table::
   :header-rows: 1

   * - unit
     - budget (mW)
     - release 2.3's first layout (mW)
     - release 2.3 (mW)
   * - clock tree and hub delay chains
     - 14.5
     - 14.025
     - 13.831
   * - deskew (FIFO, link A delay, pointers)
     - 10.5
     - 10.664
     - 7.186
   * - line buffer with its SRAMs
     - 11.3
     - 11.120
     - 10.329
   * - register file
     - 1.0
     - 0.419
     - 0.421
   * - packetizer
     - 4.3
     - 4.297
     - 4.213
   * - link A and link B receivers
     - 8.6
     - 8.596
     - 8.533
   * - merge, spares, hub, configuration, status and the rest
     - 3.1
     - 3.109
     - 2.880
   * - total
     - 55.0
     - 52.233
     - 47.394

The deskew fell most because link B's pixel, held through blanking, no
longer moves the FIFO's write bus and the 1,750 entry registers' D pins
there. The census (``make census``) counts 34,622 placed cells: 19,779 from
synthesis with the SRAMs, 2,494 in the clock trees and hub chains, 617 bank
gates, 1,235 in the scan_en network, 1,522 hold pads, 4,484 repair cells,
413 port buffers, 4,071 spares and ties and 7 scan chain cells.

Other runs on the release build
-------------------------------

``make repeat-build repeat-compare`` built the layout again from an empty
folder on cores 0 to 3 at 8 threads in 343 s::

  compare_builds: SAME, final DEF, netlist and GDS (without its dates) are equal

``signoff run signoff/hazelnut_ldb_power_b.toml --only power`` on the release
build gave ``power_mw=32.891`` in mode_b.

``make drc-extra`` on the release GDS ran the kit's extra rule decks in
1,314 s, and none of the nine report databases holds a marker::

  PASS  drc          3 of 3 items passed, 1314 s

Misses and not run
------------------

- The mutant draw has 4 survivors of 30 and 4 of 20. Six are the phase
  picker's escape mutants of release 2.3's first record: five fail the
  picker runs and ``!near_now`` stuck at 0 in ``clear_now`` fails
  picker_clear, which sign-off's twelve runs do not include. The
  packetizer's ``ready_count`` survived in release 2.2 too. The new one,
  the reset of link B's aligner pixel taken out, changes no output, because
  the pixel is read only at DE after a load at DE; no run can catch it.
- The whole-block equivalence against release 1.2 was not run.
- Of the trial layouts only the checks named above were run; they were not
  signed off.
- The units' power margins are small in two places: the link receivers
  0.067 mW and the packetizer 0.087 mW under their budgets.
