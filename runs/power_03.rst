Power 03: release 2.2's power (commit be92266) beside releases 2.1 and 2.0
===========================================================================

Release 2.2 takes 51.395 mW on the bench's workload_a at the typical corner,
0.701 mW less than release 2.1 (52.096 mW) and 0.378 mW less than release 2.0
(51.773 mW), so it is 3.605 mW under the 55.0 mW goal. The figure is
sign-off's ``power_mw`` from ``make signoff`` on commit be92266, which ended
SIGNOFF PASS with 29 checks. The first layout of release 2.2, built from
commit 1ba7d95 and not released, gave 51.423 mW, and the ECO's swap of 18
clock padding buffers to ``sg13g2_buf_2`` lowered the clock tree class from
14.870 to 14.839 mW. Every unit is inside its budget in the specification
(Power), but the group of merge, spares, hub, configuration and status is
inside by only 0.005 mW. Release 2.1's split, which was not run when that
release was recorded, puts the same group 0.072 mW over its budget.

By unit
-------

The release 2.0 column is quoted from run record power_02. The margin is the
budget less release 2.2's figure.

==========================================  ==============  ==============  ==============  =========  =========
Unit (workload_a)                           release 2.0 mW  release 2.1 mW  release 2.2 mW  budget mW  margin mW
==========================================  ==============  ==============  ==============  =========  =========
clock tree and hub delay chains                     14.165          14.120          13.729       14.5      0.771
deskew (FIFO, link A delay, pointers)               10.305          10.328          10.272       10.5      0.228
line buffer with its SRAMs                          11.118          11.222          11.108       11.3      0.192
register file                                        0.402           0.411           0.404        1.0      0.596
packetizer                                           4.243           4.267           4.270        4.3      0.030
link A and link B receivers                          8.553           8.576           8.517        8.6      0.083
merge, spares, hub, configuration, status            2.988           3.172           3.095        3.1      0.005
reserve                                                                                           1.7
total                                               51.773          52.096          51.395       55.0      3.605
==========================================  ==============  ==============  ==============  =========  =========

The last group holds u_merge (1.097 mW in release 2.2), the spares (1.018),
u_clock_hub (0.312), u_cfg_rx (0.240), u_status (0.167), the logic that the
script cannot attribute (0.165), the scan heads and lockup latches (0.049)
and the reset and mode synchronizers (0.046). Cells without a hierarchical
name go to the unit of most of their loads, so a 0.005 mW margin is smaller
than the uncertainty of that attribution.

By class
--------

==================  ==============  ==============  ==============
Class               release 2.0 mW  release 2.1 mW  release 2.2 mW
==================  ==============  ==============  ==============
clock tree                  15.255          15.261          14.839
hub delay chains             0.249           0.232           0.222
registers                   25.986          26.033          25.964
combinational                4.076           4.363           4.164
SRAM macros                  6.193           6.193           6.193
leakage                      0.013           0.013           0.014
total                       51.773          52.096          51.395
==================  ==============  ==============  ==============

With each class's leakage added, release 2.2's classes give sign-off's own
figures to the last digit: clock 15.062 mW, sequential 25.970, combinational
4.168, macro 6.196 and leakage 0.0138 mW. Against the build of 1ba7d95 the
clock tree class fell 0.031 mW, which is what the 18 swapped buffers lost.
They took 0.111 mW as ``sg13g2_buf_4`` and take 0.080 mW as
``sg13g2_buf_2``. The hub delay chains rose 0.002 mW and the other classes
moved by 0.001 mW or less.

Where the total moved
---------------------

Against release 2.1 the clock tree class fell 0.422 mW, the combinational
class 0.199 mW and the registers 0.069 mW. By unit, the clock tree and hub
chains account for 0.391 mW of the 0.701 mW, the line buffer for 0.114, the
merge and spares group for 0.077, the two links for 0.059, the deskew for
0.056 and the register file for 0.007 mW. The packetizer stays within
0.003 mW.

The two changes of release 2.2 that are easy to see in the netlist draw no
dynamic power, because scan_en and the tied pins are constant in workload_a:

=================================================  ========================  ===========================
Network                                            release 2.1               release 2.2
=================================================  ========================  ===========================
scan_en from the port (buffers, port buffer)       1,464 cells, 0.16 uW      1,168 cells, 0.53 uW
repair buffers behind the synthesis tie cells      932 cells, 0.10 uW        none
shared tie cells (``tie_hi_N``, ``tie_lo_N``)      none                      945 cells, 0.06 uW
=================================================  ========================  ===========================

All of it is leakage. The scan_en tree holds 1,013 ``sg13g2_buf_4``, 131
``sg13g2_buf_8`` and 23 ``sg13g2_buf_16`` behind the port buffer, and its
larger cells leak 0.36 uW more than release 2.1's repair network, which is
most of the 0.47 uW rise in leakage (13.32 to 13.79 uW).

The combinational class fell in the buffers that the router's repairs and the
ports add:

=====================  =================  ==============  =================  ==============
Cells (combinational)  release 2.1 cells  release 2.1 mW  release 2.2 cells  release 2.2 mW
=====================  =================  ==============  =================  ==============
repair buffers                     8,245           2.911              5,273           2.793
port buffers                         412           0.178                412           0.080
synthesis cells                   11,496           1.277             11,512           1.294
=====================  =================  ==============  =================  ==============

Of the 2,972 fewer repair buffers, about 2,400 were release 2.1's scan_en
network and tie trees, which drew nothing. The 0.118 mW that the repair
buffers lost, and the 0.098 mW of the port buffers (0.093 mW of it in the
299 input buffers), are therefore in nets that toggle. We infer that the new
placement gave those nets shorter wires or fewer stages, which was not
traced net by net. By unit the combinational class fell most in the line
buffer (0.084 mW), the deskew (0.060) and the links (0.053 mW).

In the clock tree class the leaf and upper buffers went from 1,434 cells at
13.320 mW to 1,426 at 12.986 mW, mostly in switching power (5.573 to
5.365 mW). The padding stages went from 132 to 205 but take less (0.715 to
0.631 mW). Of them 187 are ``sg13g2_buf_4`` and the 18 ahead of subtrees
with bank gates are ``sg13g2_buf_2``, while in the build of 1ba7d95 all 205
were ``sg13g2_buf_4`` at 0.662 mW. With about the same number of buffers
driving about the same registers (7,631 against 7,636), the lower switching
power points to less wire on the clock nets. We infer that it comes from
the placement without the 932 tie buffers and with a scan_en tree of fewer
cells, which was not checked against the extracted capacitance. The spares'
clock cells took 0.039 mW less, and the spares hold 81 registers against 86
in release 2.1 (release 2.0 also had 81).

Runs
----

- ``python3 scripts/power_breakdown.py
  build/signoff/hazelnut_ldb/power/instances.tsv --netlist
  build/signoff/hazelnut_ldb/layout/final.v`` on the release build of
  ``make signoff`` on commit be92266 (build_35 in the build cache). The
  script reads the run's report.json beside the power folder and checks
  that the 158,575 rows add up to its ``power_mw`` (51.3953). A first
  attempt, made while sign-off was still running, stopped with
  ``report.json: no such file``, because the report is written at the end
  of the run. The power log holds no power figure (``PINS 117426`` and
  ``SCRIPT FINISHED``).
- The same command on the build folder of ``make signoff
  SIGNOFF_FLAGS=--record`` on commit 1ba7d95 (build_31 in the build cache),
  the first layout of release 2.2, which was not released. Its report gives
  ``power_mw`` 51.4229 and the 158,547 rows add up to it. It gives the
  figures of 1ba7d95 quoted above.
- The same command on release 2.1's build folder, that of ``make signoff
  SIGNOFF_FLAGS=--record`` on commit 4e52c34 (build_26 in the build cache),
  whose report gives ``power_mw`` 52.0958 as runs/signoff.csv records it at
  commit 029e15a. The 160,939 rows add up to it.
- The same command on a later rebuild of release 2.0's layout kept in the
  build cache (build_21f), whose report gives the same ``power_mw``
  (51.7729). It gives power_02's release 2.0 column and class table to the
  last digit, so the release 2.0 figures above are power_02's and agree with
  the script as it is now.
- The network, buffer and clock cell figures of the previous sections come
  from the same tables and netlists (commits 4e52c34, 1ba7d95 and be92266),
  read with the script's own netlist reader and unit attribution in a
  scratch script that is not kept. The scan_en network is every buffer
  reached from the scan_en port, and the tie trees are the buffers and
  inverters reached from a tie cell, spare cells left out. The padding
  buffers are the ``clkbuf_pad_`` cells, and exactly the 18
  ``sg13g2_buf_2`` among them lead to bank gates.

The script is unchanged since power_02. Each run took about 4 s.

Not run
-------

- The split by unit of the mode_b analysis on stream_b. Its total,
  38.775 mW, comes from ``signoff run signoff/hazelnut_ldb_power_b.toml
  --only power`` on the build of commit be92266.
- The clock pin share, the bank load fractions and the gating estimate
  (``--clock-share``, ``--activity``, ``--loads``, ``--liberty``) were not
  run.
- The own checks of the make run (clock check, timed simulations and the
  rest) had not finished when these figures were taken, and their result is
  not part of this record.
- Glitch power is not counted, as sign-off's activity comes from a run
  without delays.
