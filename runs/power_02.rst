Power 02: release 2.0's power beside release 1.2's
==================================================

Release 2.0 takes 51.773 mW on the bench's workload_a at the typical corner,
against 65.122 mW for release 1.2, 20.5% less and 3.2 mW under the 55.0 mW
goal. The figure is sign-off's ``power_mw`` from ``make signoff
SIGNOFF_FLAGS=--record`` on commit e016569 (runs/release_2_0.rst). The
tables split that run's power table with ``scripts/power_breakdown.py``, as
power_01 split release 1.2's, and every unit is inside its budget in the
specification (Power).

By unit
-------

==========================================  ==============  ===========  ==============
Unit (workload_a)                           release 1.2 mW  budget mW    release 2.0 mW
==========================================  ==============  ===========  ==============
clock tree and hub delay chains                     19.109         14.5          14.165
deskew (FIFO, link A delay, pointers)               11.274         10.5          10.305
line buffer with its SRAMs                          11.204         11.3          11.118
register file                                        7.863          1.0           0.402
packetizer                                           4.276          4.3           4.243
link A and link B receivers                          8.476          8.6           8.553
merge, spares, hub, configuration, status            2.920          3.1           2.988
reserve                                                             1.7
total                                               65.122         55.0          51.773
==========================================  ==============  ===========  ==============

By class
--------

==================  ==============  ==============
Class               release 1.2 mW  release 2.0 mW
==================  ==============  ==============
clock tree                  19.516          15.255
hub delay chains             0.239           0.249
registers                   34.937          25.986
combinational                4.223           4.076
SRAM macros                  6.193           6.193
leakage                      0.014           0.013
total                       65.122          51.773
==================  ==============  ==============

With each class's leakage added these are sign-off's own figures: clock
15.506 mW, sequential 25.992, combinational 4.079 and macro 6.196 mW.

The register file's 1,517 registers fell from 7.860 mW to 0.042 mW, and its
194 gates take 0.350 mW. The FIFO's 1,700 registers fell from 3.686 mW to
2.581 mW, with 0.320 mW in its 272 gates: their D pins now follow the write
bus, which their hold muxes kept still before, so each still takes 1.52 uW
while its clock is held low. The clock tree lost the register file's and
most of the FIFO's leaf buffers, and the routed step took 14 padding stages
off. Release 1.2's tree had 127 padding stages, release 2.0's 160 after that
step, with more, smaller leaf groups.

mode_b
------

The same analysis on the bench's stream_b run in mode_b
(``signoff run signoff/hazelnut_ldb_power_b.toml --only power`` on the
release build) gives 39.052 mW, against 52.675 mW for release 1.2 (power_01),
with clock 13.068, sequential 20.064, combinational 2.696 and macro 3.225 mW.
It has no target. By unit the clock tree takes 11.750 mW, the line buffer
7.898, the deskew 6.980 (clk_lb runs in mode_b and the FIFO is never
written), link A 4.264, the packetizer 2.540, link B 2.304 and the register
file 0.248 mW. Both workloads have DE high less often than a real frame
(workload_a about 59% of the time against about 84% in 1080p60), so both
figures understate the SRAM and data power of a real stream.

Not measured
------------

- The FIFO's data inputs could be held still while an entry is not written
  (about 2.6 mW at 1.52 uW a register), which this release does not do.
- No other bank was gated, and no clock buffer was downsized after the
  gating. Positive setup slack (0.217 ns at worst, mode_b) was left as it is.
- Glitch power is not counted, as sign-off's activity comes from a run
  without delays.
