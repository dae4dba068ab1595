Cell census 1
=============

Release 2.1's routed layout places 34,093 cells, and its synthesis netlist
holds 20,467 instances, nine SRAMs included. We wanted to know where the
difference of about 13,600 cells goes and why each large group is there, so
the new census script sorts every placed cell of a layout into one role by
connectivity, master and instance name. It counts area from the LEF and
leakage at the typical corner from the typical libraries of the cells and the
SRAM. The census fails when a cell fits no role or more than one, when an
input file is missing or a DEF section doesn't parse, and when a master has
no LEF size or Liberty leakage.

Runs
----

Every figure below comes from release 2.1's layout, built from commit 4e52c34
by the release run (run record release_2_1), as it lies in that run's build
folder.

- ``make census CENSUS_REPORT=<scratch>/census.txt`` read the final DEF and
  the synthesis netlist of that build and gave the table below in 4 s. The
  report was written to a scratch folder to leave the release build as it
  was; by default it goes to the layout's report folder.
- To see the census fail, one component (``mystery_1``, a
  ``sg13g2_buf_1`` with no nets) was added to a copy of the final DEF, and
  ``make census CENSUS_DEF=<scratch>/mystery.def`` stopped with exit status
  2 and the lines

  ::

     census: FAIL cells without exactly one role:
       mystery_1 (sg13g2_buf_1): no role

  A missing DEF, a COMPONENTS count that disagreed with the entries and a
  master without Liberty data (``sg13g2_dlygate4sd3_9``) each failed too.
- The stage in which each cell arrived was read by comparing the instance
  names of the intermediate DEFs (after placement, after each tree-stage and
  global-route repair pass, after routing and after each ECO round) with the
  final DEF. A cell counts from the first DEF after which it stays present.
  The stage logs gave the repair commands and their counts. These
  comparisons were made with short scratch scripts, which are not part of the
  project.

Census
------

Leakage is at the typical corner (1.20 V, 25 C) in nW. The standard cell
library states pW and the SRAM library nW, so the script converts both.

.. list-table::
   :header-rows: 1

   * - role
     - cells
     - area (um2)
     - leakage (nW)
   * - logic from synthesis
     - 19,055
     - 1,986,246
     - 10,459.5
   * - of which SRAM macros
     - 9
     - 1,355,851
     - 2,870.1
   * - clock trees and hub chains
     - 2,418
     - 45,534
     - 1,255.9
   * - bank gates
     - 470
     - 14,483
     - 195.2
   * - scan_en network
     - 1,463
     - 10,021
     - 150.2
   * - of which scan_en_hold pads
     - 7
     - 51
     - 0.8
   * - hold padding
     - 1,459
     - 10,734
     - 166.2
   * - slew, load and setup repair
     - 5,361
     - 44,065
     - 790.7
   * - port buffers
     - 415
     - 5,654
     - 128.5
   * - spares and ties
     - 3,445
     - 32,024
     - 335.0
   * - scan chain cells (head flops, lockup latches)
     - 7
     - 363
     - 4.5
   * - placed cells
     - 34,093
     - 2,149,123
     - 13,485.7
   * - fillers (physical only, no decap cells)
     - 126,846
     - 1,570,646
     - 0

The scan_en network is every buffer and inverter that the port reaches
through buffers and inverters in the DEF's nets. Its own port buffer
(``port_buffer7101``) is counted under port buffers. The bank gates row holds
the 466 ``sg13g2_slgcp_1`` bank gates and the clock hub's four
``sg13g2_lgcp_1`` gates. The 7,630 synthesis instances that have another
master in the layout (the 7,508 scanned flops and the resized cells) stay in
their synthesis role.

Where the extra cells go
------------------------

The difference of 13,626 between placed cells and synthesis instances is the
net of 14,566 new cells and 940 synthesis instances that the layout dropped
(918 at placement, among them the 513 buffers that the tie repair removed,
and 22 in the tree stage, 5 clock inverters that the copies below replace
and 17 buffers). The new cells
are these:

.. list-table::
   :header-rows: 1

   * - role
     - new cells
     - what they are
     - arrived
   * - slew, load and setup repair
     - 5,361
     - 3,689 rebuffer, 1,179 load_slew, 479 fanout, 9 max_cap, 5 wire
     - 3,514 placement, 1,087 tree stage (mode_a), 612 global route
       (mode_a), 148 ECO
   * - spares and ties
     - 3,443
     - 2,322 SRAM pin ties, 86 spare clusters (860 cells, 258 ties), 3
       ties of the lockup latches
     - placement
   * - clock trees and hub chains
     - 2,418
     - 1,434 tree and trunk buffers, 750 clock-inverter copies, 132
       padding-chain buffers, 102 hub chain cells
     - tree stage (8 hub chain cells trimmed again in the ECO)
   * - scan_en network
     - 1,463
     - 1,434 rebuffer, 17 fanout, 5 load_slew, 7 scan_en_hold
     - 1,357 placement, 77 tree stage, 26 global route, 3 ECO capture
   * - hold padding
     - 1,459
     - hold pads
     - see the hold table
   * - port buffers
     - 415
     - 299 input, 113 output, 3 port_buffer
     - placement
   * - scan chain cells
     - 7
     - 4 head flops, 3 lockup latches
     - placement

The two largest non-repair groups have plain causes. The tie repair at
placement (``Tie cells held too many pins or too much wire: added 2322``)
gave each of the 258 tied pins of each SRAM its own tie cell. The 750
``sg13g2_inv_1`` copies come from the tree stage's inverter repair. Five
synthesis inverters, three of them on the la, lb and core tree roots, clock
the negative-edge flops (468 in the line buffer, 140 in each link's sample
registers and 2 in the hub), and each copy drives exactly one ``CLK`` pin.

Rebuffer cells
--------------

The layout holds 5,123 ``rebuffer`` cells, 3,689 in the repair role and
1,434 in the scan_en network. Two repairs made them:

- 4,185 arrived at placement. Their name indices (1 to 6,687) lie below
  those of the port buffers (6,688 onward), and in the placement log the port
  buffering follows global placement, so they were made by the timing-driven
  repair inside global placement (``Timing-driven: repair_design delta area:
  62854.446 um^2 (+8.81%)``). The later repair_design at placement inserted
  978 buffers under the names load_slew, fanout and wire. The order is read
  from names and log lines. It was not traced in the tool.
- 938 arrived with the tree stage's setup repair in mode_a, which started
  with no failing endpoint (worst slack +0.556 ns), removed 1,235 buffers and
  inserted 1,121 (RSZ-0059, RSZ-0040). Its log notes that the sizing before
  detailed routing also changes paths that met.

The global-route setup repair in mode_a inserted 408 buffers, which carry
load_slew and fanout names, so they fall under those names and not under
rebuffer. Grouping each rebuffer by the net at the root of its buffer tree
(measured on the final DEF):

.. list-table::
   :header-rows: 1

   * - root net
     - trees
     - sinks
     - rebuffer cells
     - placement / tree stage
   * - scan_en (7,970 SCE pins and 4 scan_en_hold pads)
     - 1
     - 7,974
     - 1,434
     - 1,357 / 77
   * - synthesis tie cells (tie-high on 4,314 RESET_B pins, tie-low on
       SRAM BIST and other pins)
     - 2
     - 4,334
     - 915
     - 915 / 0
   * - reset synchronizer outputs
     - 6
     - 3,248
     - 513
     - 513 / 0
   * - other nets over 128 sinks (wide a22oi select lines)
     - 10
     - 1,887
     - 332
     - 226 / 106
   * - other nets, 33 to 128 sinks
     - 52
     - 3,186
     - 567
     - 423 / 144
   * - other nets, 9 to 32 sinks
     - 291
     - 4,384
     - 621
     - 447 / 174
   * - other nets, up to 8 sinks
     - 482
     - 1,975
     - 741
     - 304 / 437

The 915 cells on constant nets stand out. The kit has no flop without a
reset, so synthesis ties the RESET_B pins of 4,314 flops to one tie-high cell
that the placement repair then buffered. A tie cell for each group of nearby
pins, as the tie repair already does for the SRAM pins, would carry the same
constant without the buffers. We infer this from the netlist and the kit's
flop list. It was not tried.

Hold padding
------------

Each hold pad was followed downstream through buffers to its endpoints. The
pads for an SCD pin were classed by the launching flop's clock tree, which
was traced up the clock nets to the hub's tree roots.

.. list-table::
   :header-rows: 1

   * - endpoints served
     - pads
     - endpoints
     - tree stage (mode_a, shift)
     - global route (mode_a, shift, capture, mode_b)
     - ECO (mode_a, shift, capture, mode_b, mode_a)
   * - output ports (ppi_data, la_code, lb_code, scan_out and others)
     - 553
     - 102
     - 0, 4
     - 0, 69, 0, 0
     - 18, 441, 21, 0, 0
   * - SCD, chain hop within one tree
     - 462
     - 265
     - 41, 1
     - 72, 2, 4, 0
     - 306, 24, 8, 1, 3
   * - D, flop to flop across trees
     - 177
     - 260
     - 1, 17
     - 0, 86, 6, 6
     - 1, 56, 0, 4, 0
   * - D, flop to flop within one tree
     - 95
     - 66
     - 9, 1
     - 19, 0, 0, 0
     - 56, 7, 2, 1, 0
   * - D through logic
     - 51
     - 21
     - 0, 0
     - 11, 13, 3, 0
     - 0, 24, 0, 0, 0
   * - SCD of head flops, from scan_in
     - 36
     - 5
     - 0, 0
     - 0, 28, 6, 0
     - 0, 2, 0, 0, 0
   * - several of these kinds, or other pins
     - 85
     - 638
     - 3, 0
     - 14, 8, 2, 0
     - 34, 22, 1, 1, 0

No pad serves an SRAM input, and none sits between an input port (the link
samples included) and a flop. Every padded SCD hop stays within one clock
tree, since the 3 lockup latches already sit where a chain changes tree, and
no padded hop joins two flops on the same leaf net.

What would make pads needless is inferred, not measured:

- 419 of the 462 SCD pads came from mode_a passes. Mode_a holds scan_en low
  by case analysis, but the library's SCD hold check carries no condition on
  SCE, so the SCD path is still checked in mode_a. Dropping the SCD hold
  checks in the functional modes would leave these pads to shift alone. How
  many shift would still need was not measured.
- The SCD hops that shift needs join flops on different leaves of one tree. A
  chain order that keeps neighbours on one leaf would cut the skew they see.
  A lockup latch or a larger driver would not help.
- The 553 output-port pads, 441 of them from the ECO's shift round, follow
  from the shift constraints. Their outputs are held against zero delay from
  the clock at its mean arrival, and a flop on an early leaf with a short
  path to its port misses. A larger driver would make this worse. The
  neighbours' real hold needs would decide whether the pads are needed.
- The D pads across trees come mostly from shift (17, 86 and 56 in the three
  shift passes). In shift every tree runs from clk_tst, and the skew between
  trees is seen.

Not checked
-----------

No timing was run for this record. Skews, slacks and the effect of any
change above are inferred from the netlists, the constraints and the logs.
The census reads a DEF and the synthesis netlist only, so a build that
renames synthesis instances would show them as cells without a role, and the
census would fail.
