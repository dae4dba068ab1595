Release 2.4
===========

Release 2.4 mends two faults of release 2.3's RTL: a false full in the
deskew FIFO's write side at the pointers' wrap, and a data lane's slip in
flight at a lock that stepped its loaded rotation. It is a new synthesis and
layout in the frozen outline with release 2.3's flow, but for two changes to
the clock tree that the first layout of the mended RTL called for. The
release run, ``make signoff SIGNOFF_FLAGS=--record`` on commit 5d32378, gave
SIGNOFF PASS with 29 checks and ``13 passed, 0 failed`` over sign-off and
the own checks.

.. image:: release_2_4_clocks_small.png
   :alt: placement after the clock trees, cells coloured by clock domain, spare clusters in black, with the tree wires, the hub, the SRAMs and the PLL keep-out

Mends
-----

The deskew FIFO's write side took the fill as the binary difference of the
two pointers over all 2^k states, while the pointers run through the 2N
central ones. After the write pointer wrapped and before the read pointer
did, the difference was the true fill plus 2^k - 2N, so full fired at a true
fill of 3N - 2^k. That is reached in normal operation where 2N < 2^k < 3N
(D from 16 to 24 and from 38 to 56 with N = D + 6; at 26 and 58, 2^k = 2N).
At D = 16 a line whose first word waits at state 52 meets the wrap two words
later, and the write side read a fill of 22 as full. The fill now counts
round the 2N states (commit 1c63115). The bench runs deskew_wrap_16 and
deskew_wrap_40 start lines on each of the 2N states; on release 2.3's FIFO::

  bench: deskew wrap: frame 1 line 19 started at place 42 (state 52), with 2 of its words before the wrap
  bench: deskew wrap: sts_err 0100
  BENCH FAIL at 80268.854 ns (deskew_wrap): burst from 79327.1 ns: byte 23 is 00, expected 0c in HSS + frame 1 line 19

and at D = 40 line 21 (place 82) lost pixel 21 (``byte 71 is 92, expected
6d``). On the mended FIFO both pass, with 44 of 44 and 92 of 92 places.

A data picker's slip flag reaches the aligner one cycle after the move that
causes it. In the cycle after a load it belongs to the last word picked at
the select that the load replaced, and it still stepped that lane's loaded
rotation and shifted its window. The aligner now registers the load and
masks the four data lanes' slip flags in the cycle after it (commit
1c63115), and the reference model does the same (commit a4904c0). The bench
runs lock_slip_later and lock_slip_earlier drift both links through 32
losses of lock each, one later and one earlier, and require a data-lane
slip in flight at some load on each link; on release 2.3's aligner::

  BENCH FAIL at 276656.188 ns (lock_slip): lb_code data lane 1 is at rotation 6 after a load at rotation 7, with an earlier slip of data lanes 0010 in flight
  BENCH FAIL at 606406.700 ns (lock_slip): lb_code data lane 1 is at rotation 9 after a load at rotation 8, with a later slip of data lanes 0010 in flight

On the mended RTL both pass, each link with 5 to 9 slips in flight among
about 50 loads. The four new runs were run on the merged bench against
release 2.3's two RTL files, and each failed as above.

Changes
-------

.. list-table::
   :header-rows: 1

   * - change
     - commit
     - reason
   * - the deskew FIFO's write side counts its fill round the 2N pointer
       states; the aligner masks the data lanes' slip flags in the cycle
       after a load
     - 1c63115
     - the two faults above
   * - bench runs deskew_wrap_16 and deskew_wrap_40
     - 9a22277
     - a test of the FIFO mend that fails on release 2.3's RTL
   * - the reference model's aligner takes no data lane's slip in the cycle
       after a load; bench runs lock_slip_later and lock_slip_earlier
     - a4904c0, b771665
     - a test of the aligner mend that fails on release 2.3's RTL; the model
       disagreed with the mended RTL without its own change
   * - release 1.2's metal-only change and the reverted SRAM read-pad stage
       back in the tree under eco/, outside the build
     - d989af3, ca2d215
     - scripts of earlier layout changes stay in the tree
   * - a gate whose registers span more than 300 um drives a leaf buffer at
       the centre of each part through a branch buffer beside it
     - bc3c648, 6aa92e3
     - the first layout's merge word leaf nets (514 um, clock-pin slew
       151.78 ps at typical)
   * - the routed ECO takes whole stages off padding chains whose branch
       ends past every unpadded sink
     - bc3c648
     - the first layout's clk_core insertion, 2.701 ns in mode_b
   * - flow comments without the runs that found them
     - 5d32378
     - no command or setting changes; the layout equals 6aa92e3's

Runs
----

``make signoff`` on commit 3089033, the first layout of the mended RTL,
gave SIGNOFF FAIL with 28 checks passed, and ``10 passed, 3 failed``::

  FAIL  clocks       34 of 38 items passed, 382 s
          fail slew/mode_a/typ_1p20V_25C: 151.78 ps (at most 150), u_merge.word[78]$_DFF_P_/CLK; 1 of 7858 pins over
  FAIL  record       16 of 17 items passed, 0 s
          fail excepted_endpoints: 2400, recorded as 2392 (within 0.02)
  clocks MISS mode_b slow  clk_core insertion 2.701 ns  skew 0.497 ns  (extracted)
  floorplan MISS leaf nets: 2 span more than 400 um, the widest 514.7 um (clknet_la_1_gate_4)

The record's eight new excepted endpoints match the two new ``reloaded``
flops' reset pins under the link resets' max-delay entries in the four
modes; the sign-off report lists no endpoints, so this was not checked. The merge word's 96 registers sit in four
clusters of 24, 7, 25 and 40 near their SRAM input flops, and its twelve
gates take exactly eight each, so two groups join clusters about 500 um
apart. A probe of the split on that placement found no partition into
groups of eight under 485 um (the narrowest search gave 506 um). The
latest clk_core sink, ``spare_core_7_flop``, sat behind two padding stages
on ``clknet_core_3_2``, whose input came 0.535 ns after its parent's
through ``clknet_core_4_2`` (747 x 907 um across), and the SRAM read address
flops behind the same buffer ended at 2.674 ns. A probe of the unpadded
sinks put the latest at 2.654 ns against 2.836 ns behind the spare's pads
(the probe's own derates). The ECO step that takes stages off such chains,
tried on that run's routed database in a folder of its own, took one stage
off each of the two chains, and the own clock check then read clk_core at
2.621 ns in mode_a and 2.614 ns in mode_b.

``make all`` on commit bc3c648 put each part's leaf buffer at its part. The
gates, of drive strength 1, then drove two wires of about 250 um, their
registers were the tree's latest sinks by far, every tree was padded to
them in chains of up to 12 stages, and the routed trees ended at up to
3.34 ns (the own clock check read clk_pll's insertion at 3.424 ns). A trial
at the tree stage with the leaf buffers beside the gate left a leaf wire of
476 um and a clock-pin slew of 0.317 ns at typical by placement estimates.
With a branch buffer beside the gate and the leaf buffers at their parts
(commit 6aa92e3), the tree stage padded against 2.232 ns as before the
split, the routed ECO took eight stages off over-padded chains::

  eco_clock: clknet_core_2_6 ends at 2.346 ns against 2.197 unpadded, 1 of 2 pad stages off
  eco_clock: 8 pad stages off over-padded branches, unpadded sinks end at 2.197 ns

and the own clock and floorplan checks passed. ``make signoff
SIGNOFF_FLAGS=--record`` on 6aa92e3, run in a second worktree outside the
checkout's folder, gave SIGNOFF PASS with 28 checks, but its lock check
found no locked limits beside that folder and was not applicable, so it is
not the release run. Commit 5d32378 changes flow comments only, and its
layout equals 6aa92e3's (``scripts/compare_builds.py``: final DEF, netlist
and GDS equal).

The release run, ``make signoff SIGNOFF_FLAGS=--record`` on commit 5d32378
from an empty build folder, rebuilt the same layout and gave SIGNOFF PASS and
every own check::

  SIGNOFF PASS hazelnut_ldb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  clocks ok   mode_a slow  clk_la   insertion 2.589 ns  skew 0.246 ns  (extracted)
  clocks ok   mode_b slow  clk_core insertion 2.580 ns  skew 0.328 ns  (extracted)
  floorplan ok   leaf nets: the widest clock leaf net spans 298.7 um (clknet_lb_1_gate_39), at most 400 um
  mode_switch: shortest high phase 4.111 ns, shortest low phase 4.089 ns (limit 4.000)
  13 passed, 0 failed

Commit b722390 holds that run's record. ``signoff run
signoff/hazelnut_ldb.toml --release`` on it gave SIGNOFF PASS with 30 checks
and matched the record of 17 figures. The report lines are in
release_2_4_reports.txt.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.3 (53ef61b)
     - release 2.4 (5d32378)
   * - cells after synthesis (sign-off) / placed (census)
     - 21,386 / 34,622
     - 21,399 / 33,795
   * - outline (um), die area (um2), utilization at the floorplan
     - 2313.12 x 1735.02, 4,013,309, 53.64%
     - 2313.12 x 1735.02, 4,013,309, 53.64%
   * - setup at slow, mode_a / mode_b / shift and capture (ns)
     - +0.724 / +0.316 / +1.449
     - +0.764 / +0.303 / +1.176
   * - hold at fast, every mode (ns)
     - +0.085
     - +0.100
   * - power, workload_a / stream_b in mode_b (mW)
     - 47.394 / 32.891
     - 47.217 / 32.921
   * - worst insertion / skew at slow, own clock check (ns)
     - 2.474 / 0.300
     - 2.589 / 0.336
   * - clock-pin slew at typical (ps)
     - 68
     - 87.5
   * - PLL duty range at the pin (views)
     - 48.39% to 50.98%
     - 48.57% to 50.95%
   * - test enables on scan_en: scan and head flops, bank gates
     - 7,734, 613
     - 7,736, 613
   * - scan_en tree cells with the port buffer, levels from the pin
     - 1,236, 7
     - 1,227, 7
   * - SE setup at slow / hold at fast (ns)
     - +5.320 / +0.835
     - +5.214 / +0.888
   * - IR drop, worst rail
     - 0.116%
     - 0.087%
   * - timed mode switch at slow: shortest phases, longest switch (ns)
     - 4.117 / 4.093, 109.2
     - 4.111 / 4.089, 109.2
   * - mutants caught, all / control
     - 26 of 30 / 16 of 20
     - 26 of 30 / 16 of 20

Power by unit (``scripts/power_breakdown.py`` with the final netlist, on the
release build) keeps every unit inside its budget in the specification:

.. list-table::
   :header-rows: 1

   * - unit
     - budget (mW)
     - release 2.3 (mW)
     - release 2.4 (mW)
   * - clock tree and hub delay chains
     - 14.5
     - 13.831
     - 13.987
   * - deskew (FIFO, link A delay, pointers)
     - 10.5
     - 7.186
     - 7.045
   * - line buffer with its SRAMs
     - 11.3
     - 10.329
     - 10.309
   * - register file
     - 1.0
     - 0.421
     - 0.441
   * - packetizer
     - 4.3
     - 4.213
     - 4.157
   * - link A and link B receivers
     - 8.6
     - 8.533
     - 8.551
   * - merge, spares, hub, configuration, status and the rest
     - 3.1
     - 2.880
     - 2.727
   * - total
     - 55.0
     - 47.394
     - 47.217

The census (``make census``, with the antenna role of commit
252af6e) counts 33,795 placed cells: 19,804 from synthesis with
the SRAMs, 2,556 in the clock trees and hub chains, 617 bank gates, 1,226 in
the scan_en network, 969 hold pads, 4,194 repair cells, one antenna diode,
413 port buffers, 4,008 spares and ties and 7 scan chain cells.

The PLL duty range is narrower at both ends than release 2.3's. A probe of
the pulse-width check that the views run, with the clk_pll phase squeezed to
each end, found both ends set by spare flops of the core tree:
``spare_core_3_flop`` for the high phase, behind five ``sg13g2_buf_4`` pads
on ``clknet_core_4_1`` (no gate below, so the routed ECO keeps them), and
``spare_core_18_flop`` for the low phase, behind three pads swapped for
``sg13g2_buf_2``. A second probe on the routed database with every pad
swapped for ``sg13g2_buf_2`` moved the ends to 47.97% and 50.50% by its own
extraction (48.53% and 50.85% as built), so that swap alone trades the high
end for the low one, and it was not taken.

Other runs on the release build
-------------------------------

``make repeat-build repeat-compare`` on commit 6aa92e3 built the layout again
from an empty folder on cores 0 to 3 at 8 threads in 474 s::

  compare_builds: SAME, final DEF, netlist and GDS (without its dates) are equal

and ``scripts/compare_builds.py`` found 5d32378's release build equal to
6aa92e3's build in the same three files.

``signoff run signoff/hazelnut_ldb_power_b.toml --only power`` on the release
build gave ``power_mw=32.921`` in mode_b.

``make drc-extra`` on 6aa92e3's build, whose GDS equals the release GDS, ran
the kit's extra rule decks in 1,468 s, and none of the nine report databases
holds a marker::

  PASS  drc          3 of 3 items passed, 1468 s

``make all`` on commit 952ec82, which changes one comment in
flow/clock_tree.tcl, rebuilt the release layout in an empty folder, and
``scripts/compare_builds.py`` found its final DEF, netlist and GDS equal to
the release build's.

The landing checks (``.ci/run``) passed on a clean clone of commit 438ecd4
with an empty HOME in 701 s::

  8 passed, 0 failed

Misses and not run
------------------

- The PLL duty range, above, is narrower at both ends than release 2.3's
  and release 2.1's 48.46% to 50.98%.
- The mutant draw has the same 4 survivors of 30 and 4 of 20 as release
  2.3's.
- deskew_wrap_16 and deskew_wrap_40 run at zero skew. Near the top of each
  affected depth range (D = 24 and 56) the false full needs link B leading,
  which no committed run sets. A trial with link B leading by 10 cycles
  failed at D = 24 on release 2.3's FIFO and passed on the mended one; D =
  56 was not run that way.
- The worst insertion total, 2.586 ns at clk_la by the breakdown, is 0.036
  ns past the specification's 2.55 ns latency budget, inside the 2.7 ns
  target.
- The mode_b latency with the specification's clk_la-edge reference points
  was not measured by a run of ours (the bench's stream_b counts from the
  word's samples at the pins).
- The whole-block equivalence against release 1.2 was not run.
- Of the trial layouts only the checks named above were run; they were not
  signed off.
