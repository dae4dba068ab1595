Route run 2: rebuilt after the aligner fix
==========================================

This run rebuilt the whole layout from the RTL of commit ed1a616 (the aligner
waits one edge when a lock falls on a clock-lane select wrap), with the flow of
route_01 unchanged. Synthesis gave 27,874 logic cells. The full sign-off
(``make signoff SIGNOFF_FLAGS=--record``) gave SIGNOFF FAIL on one item, and
the clock check missed one target.

Sign-off
--------

Every check but slack passed, drc and lvs among them::

   FAIL  slack        74 of 75 items passed
         fail setup/mode_a/slow_1p08V_125C: -0.11207 ns (at least 0),
         u_line_buffer.rd_bank_data[2]$_DFF_PP0_/Q to u_packetizer.words[2][74]$_DFFE_PP_/D;
         3 of 15503 endpoints miss, by 0.1339 ns in all

The failing path is the line buffer's bank select into the packetizer's read
words. The select register drives the bank multiplexers of 96 bits across
the SRAM array, and the routed nets carry up to 498 fF with slews of 1.2 to
1.6 ns::

   rebuffer3075/Y (sg13g2_inv_2)     497.7 fF  slew 1.563  delay 1.006
   rebuffer3083/X (sg13g2_buf_2)     463.3 fF  slew 1.201  delay 0.989
   _24396_/Y (sg13g2_a22oi_1)        112.1 fF  slew 1.547  delay 2.098

The flow's own extraction, which is nominal, read 0.424 ns of slack on the
same layout at the ECO, so neither the repair stages nor the ECO touched the
path. Sign-off reads the slow corner with 12% more capacitance, which on these
wire-dominated nets costs about 0.54 ns.

Clock check
-----------

The clock check, which stopped at the first mode with a miss, read::

   clocks MISS mode_a slow  clk_la   insertion 2.714 ns  skew 0.538 ns
   clocks ok   mode_a slow  clk_core insertion 2.602 ns  skew 0.492 ns

The project's other checks passed: floorplan and scan targets (die
2341.44 x 1757.70 um, utilization 55.2% after routing), the scan shift
simulation through all 16 chains (lengths 468 and 469, adding up to the 7,497
scan flops), and the mode-switch test on the RTL and on the routed netlist.

Fix for the next run
--------------------

The ECO's setup repair now works to a margin of 0.6 ns, which covers the gap
between the two extractions on such nets, and the clock check now runs every
mode before it reports its misses.
