Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS mode_a / mode_b / shift (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - design area (um2)
   * - place_01
     - placement
     - 0.197 / 0.561 / 2.782
     - 0
     - 0.182
     - not routed
     - not routed
     - 1,981,426
   * - route_01
     - GDS, full sign-off
     - 0.677 / 0.147 / 1.410
     - 0
     - 0.062 (fast)
     - 0 (2,852 gcell edges over the adjusted capacity)
     - 0 (router and the kit's deck)
     - 2,134,200
   * - route_02
     - GDS, full sign-off
     - -0.112 / met / met at sign-off
     - -0.134 (3 endpoints, mode_a)
     - met
     - 0
     - 0 (router and the kit's deck)
     - cell area 788,720 (sign-off)
   * - route_03
     - GDS, full sign-off, SIGNOFF PASS
     - 0.165 / 0.218 / 0.933 at sign-off
     - 0
     - 0.058 (fast)
     - 0
     - 0 (router and the kit's deck)
     - cell area 794,999 (sign-off)
   * - clock_01
     - breakdown of route_01's trees (no new layout)
     - as route_01
     - as route_01
     - as route_01
     - as route_01
     - as route_01
     - as route_01
   * - clock_02
     - clock trees by script, bottom-up (three attempts, judged at the tree stage)
     - not timed past the tree stage
     - not timed
     - not timed
     - not routed
     - not routed
     - not recorded
   * - clock_03
     - clock trees by script, top-down; 3a and 3b routed with an ECO, 3c is route_04
     - met in the flow's extraction (3a: 0.602 in mode_a after the ECO)
     - 0
     - met in the flow's extraction
     - not recorded
     - 0 (router)
     - not recorded
   * - route_04
     - GDS, full sign-off, SIGNOFF PASS, own checks pass
     - 0.445 / 0.279 / 1.338 at sign-off
     - 0
     - 0.028 (fast)
     - 0 (2,283 gcell edges over the adjusted capacity)
     - 0 (router and the kit's deck)
     - cell area 804,852 (sign-off)
   * - bench_02
     - bench, mutants and coverage on the RTL of route_04
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
     - mutants 29/30 and 19/20, coverage 100%
   * - release_1_0
     - route_04's layout at commit c312c52: make signoff and the release run, both SIGNOFF PASS, own checks pass
     - 0.445 / 0.279 / 1.338 at sign-off
     - 0
     - 0.028 (fast)
     - as route_04
     - 0 (router, the kit's deck and its extra rules)
     - cell area 804,852 (sign-off)
   * - pin_01
     - clk_pll moved onto the keep-out's south side on route_04's routed database, sign-off's routing and LVS only
     - not timed
     - not timed
     - not timed
     - incremental, none
     - 1 short with the pin touching the obstruction, 0 with the notch
     - as route_04
   * - route_05
     - GDS, full sign-off, SIGNOFF FAIL (clock slew at two spare flops)
     - 0.574 / 0.263 / 1.020 at sign-off
     - 0
     - 0.046 (fast)
     - global route went on past 13 gcell edges short of tracks
     - 0 (router and the kit's deck)
     - cell area 829,493 (sign-off)
   * - route_06
     - GDS, full sign-off, SIGNOFF PASS, own checks pass
     - 0.430 / 0.261 / 1.184 at sign-off
     - 0
     - 0.022 (fast)
     - 6,787 tracks over the adjusted capacity; global route went on past the edges short of tracks next to the hub
     - 0 (router and the kit's deck)
     - cell area 834,192 (sign-off)
   * - release_1_1
     - route_06's layout at commit 6685cff: make signoff and the release run, both SIGNOFF PASS, own checks pass; a clean rebuild of e28ef5e gave the same
     - 0.430 / 0.261 / 1.184 at sign-off
     - 0
     - 0.022 (fast)
     - as route_06
     - 0 (router, the kit's deck and its extra rules)
     - cell area 834,192 (sign-off)
   * - eco_try_1
     - release 1.1's database with the patch, incremental route in place; missed the Metal1 to Metal3 target
     - +0.538 mode_a (router's own timer, nominal)
     - 0
     - 0.074 (router's own timer)
     - not applicable (incremental)
     - 0 (router); 69 nets changed, wires moved on Metal1 to Metal5
     - 834,192 (unchanged cells)
   * - eco_try_2
     - as eco_try_1 with every other net dont_touch; the same layout
     - as eco_try_1
     - 0
     - as eco_try_1
     - not applicable
     - as eco_try_1
     - as eco_try_1
   * - eco_01
     - release 1.2's patch: four spares, ten nets routed against held wires and spliced back, GDS, full sign-off SIGNOFF PASS
     - 0.430 / 0.261 / 1.184 at sign-off
     - 0
     - 0.022 (fast)
     - not applicable (incremental)
     - 0 (router and the kit's deck); only Metal1 to Metal3 and Via1 to Via2 changed
     - cell area 834,192 (sign-off)
   * - release_1_2
     - eco_01's layout at commit 63869bf: make signoff gives SIGNOFF PASS for both releases and every own check passes (20 passed, 0 failed); the release run on d39c1f2 gives SIGNOFF PASS
     - 0.430 / 0.261 / 1.184 at sign-off
     - 0
     - 0.022 (fast)
     - as eco_01
     - 0 (router, the kit's deck and its extra rules)
     - cell area 834,192 (sign-off)
   * - power_01
     - release 1.2's sign-off power run split by unit, class and bank; mode_b on stream_b
     - as release_1_2
     - 0
     - as release_1_2
     - not applicable
     - not applicable
     - 65.1 mW (workload_a), 52.7 mW (stream_b)
   * - gating_01
     - five clock trees with release 2.0's bank gates on one placement; four routed, with sign-off runs try1 to try4
     - tree 5: +0.216 (mode_b, slow) at sign-off
     - 0
     - tree 5: 0.0199 (fast), then 0.045 with the last hold repair at 0.08 ns
     - tree 5: 6,188 gcell edges over the adjusted capacity (release 1.2: 6,787)
     - 0 (router and the kit's deck)
     - cell area 781,977 (tree 5, sign-off); 51.8 mW
   * - release_2_0
     - tree 5 of gating_01 with the last hold repair at 0.08 ns, at commit e016569: make signoff gives SIGNOFF PASS (29 checks) and every own check passes (10 passed, 0 failed); 51.77 mW
     - 0.404 / 0.217 / 1.004 at sign-off
     - 0
     - 0.045 (fast)
     - as gating_01's tree 5
     - 0 (router and the kit's deck)
     - cell area 784,378 (sign-off)
   * - test_01
     - release 2.0's routed layout timed in capture with sign-off's timing and crossings checks (--only), slack by class, timed capture test; no new layout
     - capture +1.004 at sign-off (other modes as release_2_0)
     - 0
     - 0.045 (capture and shift, fast); SE pins +0.069 (fast)
     - as release_2_0
     - as release_2_0
     - as release_2_0
   * - release_2_1 (first)
     - release 2.0's layout rebuilt unchanged with the capture mode: make signoff on ff7fc30 gives SIGNOFF PASS (29 checks) in four modes and every own check of that commit passes (see extract_01 for the clock check with the kit's via resistance); an earlier run of the same changes failed only the timed capture test's make rule
     - 0.404 / 0.217 / 1.004, capture 1.004, at sign-off
     - 0
     - 0.045 (fast)
     - as release_2_0
     - 0 (router and the kit's deck)
     - cell area 784,378 (sign-off)
   * - extract_01
     - own extractions take the kit's via resistance (views, timed SDF, clock, breakdown and duty checks); make signoff on cbbc32f rebuilds the same layout, SIGNOFF PASS, own clock check fails on insertion 2.785 ns (clk_core, mode_b) and 2.735 ns (clk_la) over 2.7; ECO trim trial and a flow trial with the kit's values, neither kept (flow trial: clk_la 2.783 ns)
     - as release_2_1 at sign-off
     - 0
     - as release_2_1
     - as release_2_0
     - as release_2_0
     - as release_2_0
   * - route_07
     - new clock trees: wide rule on the trees' upper nets and the kit's vias in every stage; attempt 1 (fd6dfe6) SIGNOFF FAIL on one NW.b1 marker, attempts 2 and 3 stopped, attempt 4 (e494a1e) SIGNOFF PASS with shift setup 0.085 ns under release 2.0's
     - attempt 1: 0.502 / 0.247 / 1.229; attempt 4: 0.650 / 0.262 / 0.919, at sign-off
     - 0
     - attempt 1: 0.105; attempt 4: 0.088 (fast)
     - attempt 4: 3,543 gcell edges over the adjusted capacity
     - attempt 1: 1 marker (NW.b1); attempt 4: 0
     - attempt 4: cell area 791,100 (sign-off)
   * - release_2_1
     - new layout by the flow of 4e52c34: make signoff gives SIGNOFF PASS (29 checks) in four modes and 12 passed, 0 failed; insertion 2.542 ns at most; 52.10 mW
     - 0.624 / 0.272 / 1.089, capture 1.089, at sign-off
     - 0
     - 0.043 (shift and capture, fast); 0.103 in mode_a and mode_b
     - 3,543 gcell edges over the adjusted capacity (release 2.0: 6,188)
     - 0 (router and the kit's deck)
     - cell area 793,272 (sign-off)

   * - census_01
     - release 2.1's routed layout counted by role with ``make census`` (no new layout)
     - as release_2_1
     - as release_2_1
     - as release_2_1
     - as release_2_1
     - as release_2_1
     - 34,093 placed cells in nine roles
   * - release_2_2
     - new layout with a designed scan_en tree (1,168 cells, 6 levels), shared tie cells and routes that stop on counts; the first build (1ab5420) failed sign-off on tie nets named like their cells, the second (1ba7d95) passed but left clk_pll's duty range 0.11 points short at its low end; the release (be92266) adds the ECO's pad swap ahead of gated subtrees: make signoff gives SIGNOFF PASS (29 checks) and 12 passed, 0 failed; 51.40 mW; duty range 48.40% to 51.03%
     - 0.572 / 0.336 / 1.419, capture 1.419, at sign-off
     - 0
     - 0.093 (fast, every mode)
     - 2,467 gcell edges over the adjusted capacity
     - 0 (router, the kit's deck and its extra rules)
     - cell area 802,313 (sign-off)
   * - repeat_01
     - release 2.2 built again from an empty folder on 4 of 15 cores at 8 threads (make repeat-build): final DEF, netlist and GDS equal to the release build's, on be92266 and on the two builds before it
     - as release_2_2
     - as release_2_2
     - as release_2_2
     - as release_2_2
     - as release_2_2
     - as release_2_2
   * - power_03
     - power split by unit of release 2.2's layout beside releases 2.1 and 2.0 (no new layout)
     - as release_2_2
     - as release_2_2
     - as release_2_2
     - as release_2_2
     - as release_2_2
     - as release_2_2
   * - release_2_3
     - new synthesis and layout of the RTL with five mends (deskew window, picker edge, commit point, link A mode during a core reset, status copies); the first build (314e4d5) stopped in the scan_en tree stage (1.06 ns slew at the root's farthest load), the second (b7b3dd9) failed parasitics on one net that sign-off's extraction read as open, the third (b8baf46) routes such nets again: SIGNOFF OPEN (28 checks, die-area goal pending), own checks 11 passed, 2 failed (leaf-net span, timed mode switch); the release run on 2290864 reuses that layout; 52.23 mW; duty range 48.27% to 50.97%
     - 0.671 / 0.306 / 1.226, capture 1.226, at sign-off
     - 0
     - 0.095 (fast, every mode)
     - 3,218 gcell edges over the adjusted capacity
     - 0 (router and the kit's deck)
     - cell area 821,346 (sign-off)
   * - release_2_3b
     - release 2.3 in release 2.0's outline with gates on the link A delay's pixels, the merge's word and the aligners' RGB bits; layouts of 55f42e1 (three own checks missed: leaf nets, clk_tst skew, a spare cluster; timed mode switch), 2e97b66 / c00d6f0 (SIGNOFF PASS, 13 passed, links 8.719 mW against 8.6), f7cd277 (trial, 8.630 mW), 209e84a (SIGNOFF PASS, mode_a +0.266 ns under the floor), a2808d2 (read flops padded: SIGNOFF PASS, insertion 2.770 ns), 1a7c26d (read ports on their own buffers: insertion 2.763 ns) and trials of the cluster span; the release run on 53ef61b: SIGNOFF PASS (29 checks) and 13 passed, 0 failed; 47.39 mW; duty range 48.39% to 50.98%
     - 0.724 / 0.316 / 1.449, capture 1.449, at sign-off
     - 0
     - 0.085 (fast, every mode)
     - 2,566 gcell edges over the adjusted capacity at the first global route, all with free tracks
     - 0 (router and the kit's deck)
     - cell area 825,465 (sign-off)
   * - repeat_02
     - release 2.3 built again from an empty folder on 4 of 15 cores at 8 threads (make repeat-build) in 343 s: final DEF, netlist and GDS equal to the release build's
     - as release_2_3b
     - as release_2_3b
     - as release_2_3b
     - as release_2_3b
     - as release_2_3b
     - as release_2_3b
   * - release_2_4
     - new synthesis and layout of the RTL with two mends (deskew fill at the pointers' wrap, data-lane slip at a lock); the first layout (3089033) missed sign-off's clock-pin slew (151.78 ps at a merge word register) and the own checks' leaf-net span and clk_core insertion (2.701 ns); bc3c648 (split gates' leaf buffers at their parts) padded every tree to 3.34 ns; 6aa92e3 (branch buffer) passed; the release run on 5d32378, whose layout equals 6aa92e3's: SIGNOFF PASS (29 checks) and 13 passed, 0 failed; 47.22 mW; duty range 48.57% to 50.95%
     - 0.764 / 0.303 / 1.176, capture 1.176, at sign-off
     - 0
     - 0.100 (fast, every mode)
     - 2,762 gcell edges over the adjusted capacity at the end of global routing
     - 0 (router and the kit's deck)
     - cell area 818,521 (sign-off)
   * - repeat_03
     - release 2.4's layout (commit 6aa92e3) built again from an empty folder on 4 of 15 cores at 8 threads (make repeat-build) in 474 s: final DEF, netlist and GDS equal to the build's
     - as release_2_4
     - as release_2_4
     - as release_2_4
     - as release_2_4
     - as release_2_4
     - as release_2_4
