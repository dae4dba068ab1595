Extract 01: via resistance in the own extractions
=================================================

Release 2.1's capture view read up to 0.105 ns more scan_en slack at the
chip level than the block's own timing on sign-off's parasitics (run record
test_01). This record finds the cause, the fix, and what the fix shows on
the unchanged layout of releases 2.0 and 2.1.

Probe: the views on sign-off's parasitics
-----------------------------------------

On the build of commit ff7fc30, the capture views were written again in a
folder of their own with sign-off's slow and fast SPEF in place of the
views' own, and the chip-level timing was run on them for capture. Chip-level
scan enable slack in ns (setup at slow / hold at fast), against the block's
own +2.951 / +0.069 on sign-off's parasitics:

.. list-table::
   :header-rows: 1

   * - views
     - scan enable, slow
     - scan enable, fast
     - mean clk_tst arrival, slow / fast (ns)
   * - own extraction, as released first
     - 3.056 / 0.435
     - 6.643 / 0.096
     - 2.108 / 0.878
   * - sign-off's SPEF
     - 2.967 / 0.433
     - 6.259 / 0.071
     - 2.215 / 1.009
   * - own extraction with the kit's via resistance (commit cbbc32f)
     - 2.896 / 0.434
     - 6.239 / 0.075
     - 2.225 / 1.004

With sign-off's SPEF the view came within 0.016 ns of the block's own
setup and 0.002 ns of its hold, so the difference lay in the extraction.

Cause
-----

The routed database's cut layers hold 22.0 ohm a cut on Cont, 2.0 on Via1 to
Via4, 0.4 on TopVia1 and 0.22 on TopVia2 (read from ``6_eco.odb``). The
technology LEF gives 22, 20, 20, 20, 20, 4.0 and 2.2. The platform's RC
settings, which the flow sources at every stage, write the smaller values
into the database, and the extractor reads the database. Sign-off's
parasitics step sets each cut layer to the LEF's value before it extracts
(the script in its run folder), so every extraction of our own, of the views,
the timed runs' SDF and the own clock, breakdown and duty checks, took the
vias at a tenth of sign-off's resistance.

Fix
---

``flow/cut_resistance.tcl`` sets each cut layer of the database from the
technology LEF named by TECH_LEF, and stops on a cut layer that the LEF
gives no value and on a database without cut layers (both seen once: a copy
of the LEF without Via1's RESISTANCE line, and a stand-in database with no
layers). The views' SPEF, the timed runs' SDF and the clock, breakdown and
duty checks source it ahead of extraction (commit cbbc32f). The flow's own
stages (tree, repair, ECO and their stage reports) were left as they were,
so that the layout did not change.

Results
-------

``make signoff SIGNOFF_FLAGS=--record`` on commit cbbc32f, in a clean
checkout from an empty build folder, rebuilt the same final DEF and netlist
(SHA-256 ``d680bc7f...`` and ``1401b7f3...``), gave SIGNOFF PASS with the
same recorded figures, and ended ``11 passed, 1 failed``: the own clock
check fails. Every other own check passes with the new extraction,
including the chip-level timing in the four modes and the timed
mode-switch, scan shift and scan capture runs at slow and fast.

.. list-table::
   :header-rows: 1

   * - figure (slow corner unless named)
     - vias at a tenth (ff7fc30)
     - kit's vias (cbbc32f)
   * - insertion, clk_la
     - 2.628
     - 2.735 (over 2.7)
   * - insertion, clk_core, mode_a / mode_b
     - 2.499 / 2.571
     - 2.724 / 2.785 (both over 2.7)
   * - insertion, clk_pll hub registers / clk_lb
     - 2.593 / 2.125
     - 2.628 / 2.226
   * - insertion, clk_tst in shift and capture, slow / fast
     - 2.339 / 1.082
     - 2.492 / 1.357
   * - skew, worst
     - 0.307 (clk_tst)
     - 0.405 (clk_core, mode_a)
   * - clk_pll duty range at the pin (views)
     - 48.83% to 51.06%
     - 48.72% to 50.87%
   * - timed mode switch, shortest high / low phase, slow
     - 4.081 / 4.105
     - 4.090 / 4.091
   * - chip-level tightest hold (fast)
     - 0.079 (scan outputs, shift)
     - 0.054 (scan inputs, shift and capture)

The own clock check's lines on commit cbbc32f:

::

   clocks MISS mode_a slow  clk_la   insertion 2.735 ns  skew 0.264 ns  (extracted)
   clocks MISS mode_a slow  clk_core insertion 2.724 ns  skew 0.405 ns  (extracted)
   clocks MISS mode_b slow  clk_la   insertion 2.735 ns  skew 0.264 ns  (extracted)
   clocks MISS mode_b slow  clk_core insertion 2.785 ns  skew 0.364 ns  (extracted)

``make clock-breakdown`` on that build splits the latest sinks:

::

   breakdown mode_a slow clk_la   latest  0.357  0.504  1.874  0.000  2.735  2+3+10+0  u_line_buffer.u_sram_2_0.a_addr_q[4]$_DFF_N_/CLK
   breakdown mode_b slow clk_core latest  0.356  0.559  1.870  0.000  2.785  2+3+9+0   u_line_buffer.u_sram_1_0.b_addr_q[5]$_DFF_N_/CLK

Both are falling-edge SRAM input flops in a channel between SRAM rows. On
clk_la's path the tree holds its root buffer, a level-5 buffer, three
padding buffers on ``clknet_la_4_2`` (0.47 ns), four more levels and the
flop's inverter; the last four buffer stages take 0.18 to 0.26 ns each on
the channel's long wires (arrivals read stage by stage with the kit's
values on the same database).

ECO trial
---------

In a copy of the build, the ECO stage's padding trim and repair rounds
(``flow/eco_clock.tcl``, ``flow/eco.tcl``) were given the kit's values and
rerun from the routed database. The trim took 19 padding stages off the core
tree (13 before), one off clk_lb's and none off clk_la's, and one inverter
pair off the clk_lb and clk_pll hub chains (two and one before) and none
off clk_la's (one before). clk_la's latest sink therefore stays where it
is. The trim measures in shift, and takes a padding stage off only while no
sink below it falls under the tree's earliest; since it took none off
clk_la's tree, the padded subtree that holds the latest sinks must also hold
sinks within a stage of the tree's earliest (reasoned from the rule, not
listed sink by sink). The trial was stopped during its repair rounds and not
judged further; nothing of it was kept.

Flow trial
----------

In a second copy of the build, every stage of the flow took the kit's via
resistance: RC_FILE pointed at a wrapper that sources the platform's RC
settings and then ``flow/cut_resistance.tcl``, so the tree, the repairs,
the ECO and the stage reports read it. The wrapper changed the placement
stage's inputs, so the flow ran from placement to the ECO's end (about 20
minutes at 8 threads). The trial's commit was never made; what it did is
written here.

- The ECO trim took 10 padding stages off the core tree and none off
  clk_la's, and took nine inverter pairs off clk_pll's hub chain, whose
  registers had come out at 3.412 ns against 2.642.
- The flow's own timing after the ECO (its stage report, now on the kit's
  vias): setup +0.494 / +0.217 / +0.995 ns in mode_a / mode_b / shift at
  slow, and hold -0.010 ns in shift and capture at fast, which the ECO's
  mode_a hold rounds do not repair.
- Own clock check at slow: clk_la 2.783 ns, clk_pll 2.748 ns, clk_core
  2.699 ns in mode_a and 2.748 ns in mode_b, against 2.735, 2.628, 2.724 and
  2.785 ns on the released layout.

So the kit's values in the tree stage alone do not bring insertion under
2.7 ns: clk_la came out later, and the hub chain of clk_pll overshot. The
trial was not signed off and nothing of it was kept.

Open
----

- Insertion at the slow corner is over the specification's 2.7 ns target on
  clk_la and clk_core, on the layout of releases 2.0 and 2.1. Closing it
  needs a new clock tree: taking the kit's via resistance in every stage is
  needed for the flow to see it, but was not enough (Flow trial), so the
  channel leaves of clk_la and clk_core need shorter paths, and the ECO's
  hold rounds must cover shift and capture (review C4).
- The flow's stage reports still read the platform's values, so their
  timing is not sign-off's; sign-off, the views and the own checks now
  agree on the vias.
- Between the views' extraction and sign-off's, 0.055 ns of scan_en setup
  and 0.006 ns of hold remain; the two extractors differ in their build.

Outcome
-------

Route run 7 found the cause in the core tree's long upper-level nets and
built new trees with the kit's via resistance in every stage and those nets
on the double-width rule. Release 2.1's layout (``make signoff`` on commit
4e52c34) reads 2.542 ns at most (clk_core in mode_a), and the flow's stage
reports now take the kit's via resistance too (run record release_2_1).
