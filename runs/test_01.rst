Test 01: release 2.0's layout timed in capture
===============================================

Release 2.0 held scan_en by case analysis in every mode, so nothing timed it
from its pin to the SE pins of the 7,508 scan and head flops and the SCE pins
of the 466 bank gates, and nothing timed the gates' enables with scan_en low
while every tree runs on clk_tst. The capture mode
(``constraints/hazelnut_ldb_capture.sdc``) times both. Before any change to
the flow, we timed release 2.0's routed layout (the release build of commit
640a51b, DEF and netlist as signed off) in capture with sign-off's own
checks:

::

   signoff run signoff/hazelnut_ldb.toml --only timing,crossings --out test01/so

The run read the capture constraints and limits of commit 8782245, less its
crossing entry. Timing passed at every corner, and crossings failed on the
capture crossing that the plan expected:

::

   PASS  slack        72 of 72 items passed, 108 s
   PASS  clocks       38 of 38 items passed, 304 s
   PASS  constrained  33 of 33 items passed, 304 s
   PASS  exceptions   3 of 3 items passed, 304 s
   PASS  sdc          41 of 41 items passed, 306 s
   FAIL  crossings    9 of 11 items passed, 44 s
     fail unlisted/capture: 3 crossings with no [[crossing]] entry: mode_sel (asynchronous)
       to u_clock_hub.u_mode_ctrl.u_sync_mode.stage1 (clk_pll), u_clock_hub.la_dead (clk_pll)
       to u_status.sts_lock[0] (clk_tst), u_clock_hub.lb_dead (clk_pll) to u_status.sts_lock[1] (clk_tst)
     fail synchroniser/u_cfg_rx.req: in mode capture, ... u_clock_hub.u_mode_ctrl.mode_b to
       u_status.sts_err[1]: stage 1 of 2 (u_status.sts_err[1]) must feed one flip-flop of its own
       clock and nothing else

With scan_en free, the status flops take the unscanned hub's dead flags and
mode register on clk_tst. These got a static entry for the capture mode
alone, since test is entered from a functional reset with mode_sel low and
the tester holds the functional clocks still, and the mode strap was added to
the synchronizer entry (it is held by case analysis in mode_a and mode_b).
The crossings check then passed alone on the same layout (12 of 12 items,
out folder test01/cross).

Sign-off's figures in capture equal shift's, because the worst paths are the
same ones: setup +1.004 / +2.093 / +2.703 ns at slow, typical and fast, and
hold +0.179 / +0.100 / +0.045 ns.

Slack by class
--------------

``make timing-classes`` (``scripts/timing_classes.tcl``) read the routed
database with sign-off's extracted parasitics from the run above, one corner
at a time, and sorted every timed endpoint by class. Its worst hold at fast
reads 0.046 ns where sign-off reads 0.045 ns, since sign-off times its own
copy of the database.

.. list-table::
   :header-rows: 1

   * - class
     - endpoints
     - setup slow
     - setup fast
     - hold slow
     - hold fast
   * - scan flops' SE pins (``SCE``)
     - 7,508
     - +2.951
     - +6.253
     - +0.427
     - +0.069
   * - bank gates' test enables (``SCE``)
     - 466
     - +21.269
     - +25.709
     - +1.300
     - +0.441
   * - bank gates' enables (``GATE``)
     - 466
     - +30.608
     - +35.575
     - +1.228
     - +0.465
   * - hub crossing (clk_pll to clk_tst)
     - 6
     - +6.147
     - +7.521
     - no hold (false path)
     - no hold (false path)
   * - clock gating (switch output)
     - 1
     - +3.864
     - +5.266
     - +2.165
     - +0.906
   * - recovery and removal
     - 0
     - none timed
     - none timed
     - none timed
     - none timed
   * - ports
     - 113
     - +15.529
     - +17.555
     - +0.160
     - +0.078
   * - other (D pins, hub flops)
     - 15,053
     - +1.004
     - +2.703
     - +0.178
     - +0.046

No recovery or removal check is timed in capture, because test_mode holds
every reset synchronizer's clear and output inactive. The "other" class holds
the same paths as shift (the clk_pll enable of the clock switch for setup,
the deskew FIFO's write-alive synchronizer for hold).

Worst paths
-----------

SE setup binds at the falling-edge flops, which capture half a period after
scan_en may last change. The worst is an SRAM input flop in the middle
channel, at slow:

::

   Startpoint: scan_en (input port clocked by clk_tst)
   Endpoint: u_line_buffer.u_sram_2_2.a_din_q[21]$_DFF_N_
      2.391   2.391   clock network delay (propagated)
     10.000  12.391 ^ input external delay
      0.354  12.752 ^ port_buffer7106/X (sg13g2_buf_4)
      ...    (17 inverters and buffers)
             17.699   data arrival time
     20.000  20.000   clock clk_tst' (rise edge)
      2.258  22.258   clock network delay (propagated)
     -1.200  21.058   clock uncertainty
     -0.420  20.638   library setup time
              2.939   slack (MET)

SE hold binds at the head flop of chain 3, whose scan_en branch is the
shortest, at fast:

::

   Startpoint: scan_en (input port clocked by clk_tst)
   Endpoint: scan_head_3 (rising edge-triggered flip-flop clocked by clk_tst)
      0.977   0.977   clock network delay (propagated)
      0.000   0.977 v input external delay
              1.258   data arrival time
      1.249   1.249   clock network delay (propagated)
     -0.110   1.189   library hold time
              0.069   slack (MET)

The gates' SCE pins are checked at the rising edge, a full period after
scan_en may change, so they keep more than 21 ns of setup. Their hold
(+0.441 ns at fast, ``u_deskew.g_entry[11].g_group[3].u_gate``) and that of
the enables (+0.465 ns, ``u_regfile.g_register[4].g_byte[0]``'s main gate
from ``u_cfg_rx.addr[4]``) are well clear.

The scan_en network
-------------------

scan_en reaches its 7,974 sinks through 1,515 buffers and inverters, up to 21
levels deep (a port buffer, then the repair steps' buffers and inverter
pairs, named ``rebuffer*``), so it was never built as a balanced tree. From the pin, its delay
is 0.384 to 6.558 ns at slow (late) and 0.112 to 2.412 ns at fast (early). The
10 ns input budget and the slow network leave 2.95 ns at the falling-edge
flops.

Timed capture test
------------------

``make scan-capture-timed`` (``tests/scan_capture``) runs the capture cycle on
the routed netlist with the layout's delays, one corner at a time. It shifts
a pattern in, drops scan_en 10 ns after the mean clk_tst arrival that the
capture view gives (12.108 ns after the edge at the clk_tst pin at slow,
10.878 ns at fast), captures at the next falling and rising edges and shifts
the result out. Every scan flop, every bank gate's enable at the capture edge
and the unloaded stream are compared with a zero-delay run of the same netlist
and stimulus, in which scan_en falls 10 ns after the edge. On release 2.0's
netlist both corners gave:

::

   scan_capture: falling-edge flops 748 compared, 378 changed
   scan_capture: rising-edge flops 6756 compared, 1472 changed
   scan_capture: 288 flops captured an unknown value
   scan_capture: bank gates with enable high 2 (registers 5 changed, 11 held)
   scan_capture: bank gates with enable low 464 (registers 0 changed, 3194 held), 0 unknown
   scan_capture: ... mismatches: loaded 0, captured 0, enables 0, unloaded 0
   scan_capture PASSED
   timing: 49 timing-check violations, 49 before 10 ns      (slow; fast: 24, all before 10 ns)
   timing: PASS

The 288 unknown values are the SRAM read data flops, since the SRAMs are
disabled in test, and they match as unknown. The open gates are the two main
gates of register 14, the first pattern of seed 1 that opens a gate on a
changing register. Only that pattern and seed were run with delays; other
seeds opened shadow and FIFO gates in zero-delay runs only.

With scan_en dropped 25 ns after the edge, after the falling edge, the same
run at slow fails, because the falling-edge flops shift instead of
capturing:

::

   scan_capture: captured chain 0 stage 26 (u_link_a.u_picker_1.captured[15]$_DFF_N_, falling edge) is 0, 1 expected
   scan_capture: ... mismatches: loaded 0, captured 530, enables 0, unloaded 529
   FATAL: tests/scan_capture/ldb_scan_capture_tb.sv:388: scan_capture FAILED: the capture differs from the reference

Mode-switch test
----------------

The timed mode-switch test accepted every timing-check violation on the
status block's clk_pll copies of the error toggles. It now accepts only their
recovery and removal checks, which they meet asynchronously by design. On
release 2.0's tables it passes at slow (one recovery violation each on
``g_toggle[2].u_sync.stage2`` and ``g_toggle[2].last``) and at fast (none).
With the slow table's recovery row on ``g_toggle[2].last`` copied as a setup
row, the check fails:

::

   timing: 1 other violations (1 $setup)
   timing:   210.529 ns $setup at ldb_mode_switch_tb.dut.u_status.g_toggle[2].last$_DFF_PP0_ (sg13g2_sdfrbp_1), limit 0.256 ns, short by 0.014 ns
   timing: FAIL

Decision
--------

Release 2.0's routed layout meets capture at slow and fast, with the
narrowest margin at +0.069 ns (SE hold at a head flop, fast), above the
functional modes' +0.045 ns. Release 2.1 is therefore release 2.0's layout with
the capture constraints and sign-off. The flow's repair passes and ECO rounds
stay as they were, so that the flow rebuilds the same layout, and the flow
times every stage in the four modes. Release 2.1's clean run rebuilt it with
the same final DEF and netlist (run record release_2_1).
