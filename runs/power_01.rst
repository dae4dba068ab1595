Power 01: where release 1.2's power goes
========================================

Release 1.2 uses 65.1 mW on workload_a at the typical corner, and release 2.0
must get below 55.0 mW on the same workload by gating the clocks of the
register banks that rarely load. This record splits release 1.2's figure by
unit, by cell class and by register bank, and estimates what gating the
register file, the deskew FIFO and the packetizer saves.

Every workload_a figure comes from the release 1.2 run of sign-off on commit
d39c1f2, build of 63869bf: its power table (one row per leaf instance), its
report (``power_mw`` 65.123), its final netlist and the activity of its
Verilator run of the final netlist on workload_a (210.9 us). Sign-off's power
analysis is OpenROAD with the typical Liberty and the SRAM's Liberty, the
final database, the typical SPEF and that activity, at the signed-off periods
(clk_pll 8.333 ns, clk_la and clk_lb 13.468 ns). Glitches are not counted.

What was run
------------

- ``scripts/power_breakdown.py`` reads the power table with the run's
  report, netlist and activity. It stops with an error on a missing file, a
  line it can't read or a table whose sum is not the report's ``power_mw``
  (a copy cut at line 150,000 failed with "instances add up to 1.6497 mW,
  the report gives power_mw 65.1228 mW", one cut inside a line failed on
  line 164,532). Cells without a hierarchical name (synthesis, repair and
  port buffers) go to the unit that most of their loads belong to. The clock
  class is every cell on a path to a clock pin, and it gives sign-off's
  ``clock_power_mw`` to the last digit.
- ``scripts/power_clock_share.tcl`` (``openroad -threads 1``, 54 s) reads the
  same inputs as sign-off's power script, then sets the toggle density of
  every register's D, SCD, Q and Q_N pins to zero with
  ``set_power_activity``, keeping each pin's static probability. What stays
  of a register's power is its clock pin's internal power and leakage. Only
  register power changed (65.123 to 56.113 mW, all of it sequential).
- Load counts come from the bench's workload_a run on the RTL (Verilator,
  ``+verilator+seed+1``) with a probe bound into ``ldb_regfile``,
  ``ldb_deskew_fifo`` and ``ldb_dsi_packetizer`` that counts each bank's
  load condition at each edge of its clock. The probe is not kept. As a
  cross-check, the activity file gives the static probability of the hold
  select of every hold mux that the script recognizes (``a22oi_1`` and
  ``inv_1``, or ``o21ai_1`` and ``nand2_1``). Both agree to 0.0004 wherever
  both exist. Banks without probe counts have the activity figure alone.
- The mode_b figures come from ``signoff run
  signoff/hazelnut_ldb_power_b.toml --only power`` (206 s) in a worktree of
  commit 536b61a, with release 1.2's build folder. That configuration
  includes release 1.2's configuration
  (eco/link_b_error_mask/hazelnut_ldb.toml) and sets ``[power] mode =
  "mode_b"`` and ``workload = "test=stream_b"``. The power check passed (5
  of 5 items) with ``power_mw`` 52.675, and the run ended SIGNOFF PARTIAL as
  every ``--only`` run does. The same file written for the project's
  configuration is signoff/hazelnut_ldb_power_b.toml, which is validated but
  has not been run.

Power by unit and by class
--------------------------

================================  ======  =========  ===========  ============  ==============  =======  ============
Unit                              Cells   Registers  Internal mW  Switching mW  workload_a mW   Share %  stream_b mW
================================  ======  =========  ===========  ============  ==============  =======  ============
clock tree                          2163          0       10.663         8.205          18.870     29.0        15.618
u_deskew                           11023       2797       10.126         1.145          11.274     17.3        12.134
u_line_buffer (9 SRAMs included)    4343        820       10.099         1.101          11.204     17.2         8.014
u_regfile                           6287       1517        7.859         0.002           7.863     12.1         4.781
u_packetizer                        5537        730        3.469         0.806           4.276      6.6         2.552
u_link_a                            3942        712        3.833         0.409           4.243      6.5         4.233
u_link_b                            3925        709        3.817         0.415           4.233      6.5         2.305
u_merge                              460        104        0.693         0.331           1.025      1.6         1.149
spares                              1161         83        0.978         0.045           1.023      1.6         0.841
u_clock_hub                          112         39        0.286         0.027           0.313      0.5         0.318
hub delay chains                     120          0        0.088         0.150           0.239      0.4         0.239
u_cfg_rx                             311         71        0.229         0.007           0.236      0.4         0.238
u_status                             124         34        0.166         0.000           0.166      0.3         0.165
logic not attributed                 589          0        0.025         0.053           0.078      0.1         0.023
reset and mode synchronizers          35         10        0.041         0.003           0.044      0.1         0.037
scan heads and lockup latches         34          7        0.028         0.007           0.035      0.1         0.031
release 1.2 ECO cells                  6          0        0.000         0.000           0.000      0.0         0.000
fill, tap, antenna                136045          0        0.000         0.000           0.000      0.0         0.000
total                             176217       7633       52.402        12.707          65.123    100.0        52.675
================================  ======  =========  ===========  ============  ==============  =======  ============

Internal and switching power are workload_a's. Leakage (0.014 mW in all)
has no column of its own but is in the totals. The clock tree holds the leaf
and upper buffers, the padding buffers and the local inverters of
falling-edge flops. The hub's delay chains and its own muxes and clock gates
are listed apart.

==================  =====  ===========  ============  =============  =======  ============
Class               Cells  Internal mW  Switching mW  workload_a mW  Share %  stream_b mW
==================  =====  ===========  ============  =============  =======  ============
clock tree           2252       11.251         8.265         19.516     30.0        16.152
hub delay chains      120        0.088         0.150          0.239      0.4         0.239
registers            7633       33.798         1.139         34.937     53.6        30.239
combinational       30158        1.075         3.149          4.223      6.5         2.810
SRAM macros             9        6.190         0.004          6.193      9.5         3.222
leakage, all cells                                            0.014      0.0         0.014
total               40172       52.402        12.707         65.123    100.0        52.675
==================  =====  ===========  ============  =============  =======  ============

With each class's leakage added, these are sign-off's own figures: clock
19.756 mW (clock tree and hub chains), sequential 34.943, combinational 4.227
and macro 6.196 mW on workload_a, and 16.392, 30.245, 2.814 and 3.225 mW on
stream_b.

Register clock pins against data
--------------------------------

=============================  =========  ========  =============  =======  =============
Unit (workload_a)              Registers  Total mW  Clock pins mW  Data mW  Clock pins %
=============================  =========  ========  =============  =======  =============
u_deskew                            2797    10.237          6.905    3.329           67.5
u_regfile                           1517     7.860          7.855    0.004           99.9
u_link_b                             709     3.896          2.169    1.727           55.7
u_line_buffer                        820     3.888          2.708    1.179           69.7
u_link_a                             712     3.873          2.176    1.697           56.2
u_packetizer                         730     3.334          2.703    0.631           81.1
u_merge                              104     0.716          0.310    0.406           43.3
spares                                83     0.415          0.415    0.000          100.0
other registers                      161     0.724          0.686    0.038           94.8
total, workload_a                   7633    34.943         25.928    9.009           74.2
total, stream_b                     7633    30.245         23.276    6.964           77.0
=============================  =========  ========  =============  =======  =============

Registers leak 0.006 mW in both runs. Three quarters of the register power
is clock pins, and the register file's is all clock pins, since nothing
writes it in workload_a. Note that sign-off's figure for a flop's clock pin
is about twice the Liberty's CLK energy. An idle sg13g2_sdfrbp_1 on clk_core
is charged 5.18 uW, where the CLK tables give about 0.021 pJ a cycle, or 2.5
uW, because OpenSTA adds the table without a condition to the one whose
condition holds (a one-flop OpenSTA check gave 5.43 uW with Q held low and
2.91 uW with no condition true). A flop whose Q toggles is charged about 1.3
times the table, so the same FIFO flops cost 2.13 uW each on workload_a and
3.21 uW on stream_b, where they hold still. The savings below are taken in
the same terms, because sign-off judges ``power_mw`` with them.

Register banks with a load condition
------------------------------------

The load fraction is the share of the bank's clock edges at which a flop of
the bank loads, over the whole run (reset included). A bank's power is its
flops plus their leaf clock cells (the leaf buffer, padding buffers and local
inverters between it and the flop, each split evenly over its sinks).

=============================  =====  ================  =========================================  =============  ===============  ===============  =======
Bank                           Flops  Clock             Load condition                             Load fraction  Method           Flops + leaf mW  Share %
=============================  =====  ================  =========================================  =============  ===============  ===============  =======
u_regfile main registers         756  clk_core          write & addr == i                                      0  probe, activity            5.338      8.2
u_regfile shadow copy            755  clk_core          shadow_load & commit                                   0  probe, activity            5.329      8.2
u_deskew FIFO, 68 x 25 bits     1700  clk_lb            wr_push & wr_index == i                           0.0081  probe, activity            5.764      8.9
u_deskew write pointer            23  clk_lb            wr_push                                           0.5517  probe, activity            0.109      0.2
u_deskew read pointer, state      25  clk_la            flush | rd_pop                                    0.5526  probe                      0.119      0.2
u_packetizer words, 3 x 96       288  clk_core          rd_valid & word_write == k                        0.0569  probe, activity            1.664      2.6
u_packetizer ring, 32 x 8        256  clk_core          bank_write[b] & bank_entry[b] == e                0.0642  probe, activity            1.476      2.3
u_packetizer chunk stage          39  clk_core          go                                                0.5137  probe, activity            0.382      0.6
u_packetizer CRC                  16  clk_core          chunk_valid & (chunk_header | chunk_body)         0.5133  probe, activity            0.157      0.2
u_packetizer counters, flags     116  clk_core          issue, rd_valid, go, advance and others           0.3616  activity, 13               0.935      1.4
u_line_buffer counters, flags     23  clk_la, clk_core  wr_store, wr_line_end, reload and others          0.1386  activity, 4                0.110      0.2
u_link_a/b phase pickers         160  clk_la, clk_lb    load, a vote or a hold-off step                   0.1664  activity, 11               0.855      1.3
u_link_a/b aligners               42  clk_la, clk_lb    startup count, lock search, loss of lock          0.2765  activity, 4                0.186      0.3
u_cfg_rx                          68  clk_la            a configuration word in progress                  0.1541  activity, 39               0.310      0.5
u_clock_hub                       11  clk_pll           clock activity and mode control                        0  activity, 1                0.098      0.1
=============================  =====  ================  =========================================  =============  ===============  ===============  =======

Each FIFO entry loads at 0.0081 to 0.0082 of the clk_lb edges (127 or 128 of
15,662), so the FIFO as a whole is written at 0.5517. Each word slot loads
at 0.0569 and each ring entry at 0.0642 of the clk_core edges. Where the
method says "activity, N", the figure is the mean over the N flops whose hold
mux was recognized. CTRL bit 15, the commit flag, is counted with register 0
and also clears at each frame start.

The register file's 64 main registers load at no edge of workload_a, which
has no configuration write. Their figures scale with the stored bits:

====================================  ===========  ==============  ==================
Register                              Stored bits  Flops mW each   Leaf clock mW each
====================================  ===========  ==============  ==================
0x00 CTRL                                       6           0.031               0.012
0x01 HACT_A, 0x02 HACT_B                        9           0.047               0.017
0x03 HBP_B, 0x04 HSA, 0x06 CMD_COUNT           16           0.083               0.030
0x05 DT_PIXEL, 0x07 BLANK_DT                    6           0.031               0.011
CMD_e_HEAD, 28 registers                       16           0.083  0.030 to 0.031
CMD_e_DATA, 28 registers                        8  0.041 to 0.042  0.015 to 0.016
====================================  ===========  ==============  ==================

==================  =====  ========  =============
Bank                Flops  Flops mW  Leaf clock mW
==================  =====  ========  =============
all main registers    756     3.916          1.422
shadow copy           755     3.913          1.416
==================  =====  ========  =============

stream_b in mode_b
------------------

The stream_b run lasts 253.3 us and carries 12 configuration writes and one
shadow load, so the register file's main registers load at 9.2e-6 and the
shadow at 5.3e-5 of the clk_core edges. Link B is idle but clk_lb runs, so
the deskew FIFO is clocked and never written. The core clock runs from
clk_la in mode_b, which is why the register file and the packetizer cost
less than on workload_a. Sign-off gives ``power_mw`` 52.675, with clock
16.392, sequential 30.245, combinational 2.814, macro 3.225 and leakage
0.014 mW, and 13,340 nJ over the run. The stream_b column of the gating
estimate below takes the core clock at 74.25 MHz.

Where gating saves power
------------------------

A gate of the kit (sg13g2_slgcp_1) per group of up to eight flops that share
an enable replaces a leaf buffer (sg13g2_buf_8). The saving of a bank is::

    (1 - load fraction) x (clock pins + leaf clock) - gates x gate power

where a gate's power is its CLK pin's energy at every cycle and its GCLK
output's energy in the enabled cycles. From the typical Liberty, at a 0.1 ns
clock slew, the CLK pin takes 0.007330 + 0.007222 = 0.01455 pJ a cycle (1.746
uW at 120.0 MHz, 1.080 uW at 74.25 MHz) and GCLK takes 0.01485 pJ a cycle
into 0.0335 pF (eight CLK pins of 0.00294 pF and 0.01 pF of wire). The
groups are two gates per 9 to 16-bit register, one per smaller register,
95 for the shadow copy's one enable, four per FIFO entry, twelve per word
slot, one per ring entry, five for the chunk stage and two for the CRC.

=========================  =====  =====  =============  =============  =============  ========  =========
Bank (workload_a)          Flops  Gates  Load fraction  Clock pins mW  Leaf clock mW  Gates mW  Saving mW
=========================  =====  =====  =============  =============  =============  ========  =========
u_regfile main registers     756     97              0          3.914          1.422     0.169      5.167
u_regfile shadow copy        755     95              0          3.909          1.416     0.166      5.159
u_deskew FIFO entries       1700    272         0.0081          3.622          2.078     0.296      5.358
u_packetizer word slots      288     36         0.0569          0.993          0.570     0.067      1.408
u_packetizer byte ring       256     32         0.0642          0.893          0.478     0.060      1.223
u_packetizer chunk stage      39      5         0.5137          0.176          0.073     0.013      0.107
u_packetizer CRC              16      2         0.5133          0.069          0.031     0.005      0.044
=========================  =====  =====  =============  =============  =============  ========  =========

For example, the FIFO saves (1 - 0.0081) x (3.622 + 2.078) - 272 x (1.080 +
0.0081 x 1.103) uW = 5.654 - 0.296 = 5.358 mW, and the register file's main
registers (1 - 0) x (3.914 + 1.422) - 97 x 1.746 uW = 5.167 mW.

================  =================  ===============
Block             workload_a saving  stream_b saving
================  =================  ===============
register file     10.326 mW          6.305 mW
deskew FIFO       5.358 mW           7.237 mW
packetizer        2.782 mW           1.758 mW
total             18.466 mW          15.301 mW
power after that  46.66 mW           37.37 mW
================  =================  ===============

Gating the three blocks takes workload_a from 65.12 to about 46.7 mW, 8.3 mW
under the 55.0 mW goal. The register file and the FIFO give 85% of it. The
packetizer's chunk stage and CRC load at half the edges and save 0.15 mW
together, so they can stay as they are.

The hold muxes that gating removes cost almost no power, because their data
inputs rarely reach the output (0.028 mW over all seven banks, 0.006 mW of it
in the FIFO). Their area is what goes. The 3,389 muxes that the script
recognizes in these banks take 55,218 um2, and 51,306 um2 of that is left
after the gates' extra area over the buffers they replace (30.84 against
23.59 um2), which is 6.2% of the 834,192 um2 of cells.

Some clocks that run for little are not in the estimate. The line buffer's
SRAM-side flops load every cycle whatever bank is written or read (369
write-side flops on falling clk_la, 2.75 mW with their leaf, and 288
read-data flops, 1.84 mW), and the 83 spare flops cost 1.01 mW with their
leaf buffers. The link A delay line of the deskew (980 flops, 7.28 mW with
its leaf) shifts every cycle and is not a gating candidate.

Not measured
------------

- The savings are an estimate from release 1.2's figures, not a gated
  layout. It takes the leaf power with the flops, which needs the tree
  builder to put each gate's flops under that gate alone. Today the main and
  shadow bits of the register file share leaf buffers (6 of 187 leaves carry
  main registers alone), while 217 of the FIFO's 243 leaves carry FIFO
  entries alone.
- The estimate leaves out the enable logic of the gates, the gates' GATE
  and SCE pins, the smaller load that a gate's CLK pin (0.0050 pF) puts on
  the level-2 buffers against a buf_8's input (0.0086 pF), and the data
  buses reaching the flops' D pins directly once the muxes go.
- The gate's power comes from the Liberty's tables, not from OpenSTA. A
  one-gate OpenSTA check gave 1.98 uW for a disabled gate at 120 MHz, 13%
  above the table's 1.75 uW, which would add about 0.1 mW over the 539
  gates.
- sg13g2_slgcp_1 is marked dont_use in the typical Liberty, so synthesis
  must be allowed to use it.
- Sign-off's power on the project's current configuration in mode_b has not
  been run.
