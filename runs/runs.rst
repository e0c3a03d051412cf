====
Runs
====

Each row is one flow run of the full design at 32 cells. Timing is at the
slow corner against the flow constraints. Hold, routing overflow and DRC are
not measured before the clock tree and routing.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - flow32
     - 8600cb8
     - detailed placement
     - -296.6
     - -733
     - not run
     - 0.19 (global placement)
     - not run
     - 35,964
     - placement-32-cells.rst
   * - ci
     - a14534b
     - detailed placement
     - -272.8
     - -316
     - not run
     - 0.099 (global placement)
     - not run
     - 180,990 instances
     - placement-32-cells.rst

   * - place3
     - 2cec3a5
     - detailed placement, 4 threads
     - -90.6
     - -26.0
     - not run
     - not read
     - not run
     - 34,863 (synthesized), 181,404 cells
     - this table
   * - scan1
     - 5ac2d53
     - stitch and detailed placement
     - -283.5
     - -347
     - not run
     - not read
     - not run
     - 25,141
     - scan-stitch.rst
   * - fullpass1
     - 6edecde netlist, flow 585f23a
     - detailed route stopped in iteration 1
     - -289.1 (global route)
     - -767
     - +10.0 ps at the margin, 4,330 buffers
     - 0 (global route)
     - 58,224 after iteration 0
     - 26,354
     - first-full-pass.rst

   * - main980
     - 980b13d
     - detailed placement
     - -74.9
     - -28.4
     - not run
     - not read
     - not run
     - 37,895 (design area)
     - merged-rtl-layout.rst
   * - cts2
     - 980b13d, flow after it
     - clock tree, failed in legalization
     - -349 (before repair)
     - not read
     - 12,968 hold buffers, then DPL-0036
     - not run
     - not run
     - not read
     - merged-rtl-layout.rst

   * - cts3
     - 980b13d, flow after it
     - clock tree and repair
     - -74.4
     - -106.6
     - +10.0 ps, 5,603 buffers (1.45% of cell area)
     - not run
     - not run
     - 28,075
     - merged-rtl-layout.rst

   * - grt3
     - 980b13d, flow after it
     - global route, repair not finished
     - -86.9 (route parasitics)
     - not read
     - not read
     - 0
     - not run
     - not read
     - merged-rtl-layout.rst

   * - base
     - a759ffd
     - synthesis
     - not placed
     - not placed
     - not run
     - not run
     - not run
     - 183,100 cells, 166,457 at sign-off's size check
     - clock-gating.rst
   * - n32
     - d18c41a, threshold 32
     - synthesis
     - not placed
     - not placed
     - not run
     - not run
     - not run
     - 143,186 cells, 160 clock gates
     - clock-gating.rst
   * - cgate
     - a763de0
     - stitch and detailed placement, 4 threads
     - -97.6
     - -52.9
     - not run
     - not read
     - not run
     - 35,595 (design area), 155,948 cells synthesized, 142,778 at sign-off's size check
     - clock-gating.rst
   * - timing2-place1
     - f77ae85
     - detailed placement, 4 threads
     - -80.5
     - -8.0
     - not run
     - not read
     - not run
     - 38,137 (design area), 187,428 cells synthesized
     - timing-placed.rst
   * - timing2-place2
     - f7b9c74
     - detailed placement, 4 threads
     - -109.6
     - -14.7
     - not run
     - not read
     - not run
     - 38,350 (design area), 187,202 cells synthesized
     - timing-placed.rst

Run place3 is the ``timing`` branch alone, before the other RTL changes were
merged. Its worst groups were the dividers' shared divisor registers
(-90.6 ps), AHB-Lite read data (-79.9 ps) and the scatter stall from
``wait_set`` (-64.5 ps).

In run ``ci`` the flow check failed on 19,328 buffers of placement repair
without supply connections. The next commit (d671e40) connects supplies after
placement, and a repeated detailed placement then passed the check with
252,346 of 252,346 supply pins connected. CI later ran the flow of commit
6edecde from a clean checkout, and its checks passed.

Rows after the merge of clock gating and the timing fixes:

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - grt4
     - bbb6fa6 (RTL 980b13d)
     - global route and repair
     - -81.8
     - -158.7
     - met at 10 ps margin, 287 buffers
     - 0
     - not run
     - 28,178 after routing
     - route-first-pass.rst
   * - route1
     - bbb6fa6 (RTL 980b13d)
     - detailed route, GDS, complete sign-off
     - -84.5 (sign-off, func SS)
     - -69.0
     - +3.8 ps
     - 0
     - 4 M4 spacing
     - 28,178
     - route-first-pass.rst
   * - integ3
     - this merge
     - stitch and detailed placement, 8 threads
     - -42.5
     - -1.0
     - not run
     - not read
     - not run
     - 162,295 cells synthesized, 148,130 at sign-off's size check
     - this table
   * - route2-cts0
     - 93d7bc9
     - clock tree and repair, stock tree settings
     - -111.9
     - -151.7
     - -223.7 ps after repair
     - not run
     - not run
     - not read
     - route-second-pass.rst
   * - route2-ctsa
     - 93d7bc9 with a 60 um buffer distance
     - clock tree and repair
     - -74.6
     - -65.0
     - +9.8 ps, 15,845 buffers
     - not run
     - not run
     - not read
     - route-second-pass.rst
   * - route2
     - c1d012a (RTL f7b9c74)
     - clock tree with RAM buffers
     - -95.3
     - -55.9
     - +10.0 ps, 11,895 buffers
     - not run
     - not run
     - +2.3% in hold buffers
     - route-second-pass.rst
   * - route2
     - c1d012a (RTL f7b9c74)
     - global route and repair
     - -100.9
     - -39.2
     - +10.0 ps, 389 more buffers
     - 0
     - not run
     - not read
     - route-second-pass.rst
   * - fp2-floor
     - branch fp2 (netlist of integ3)
     - floorplan
     - not placed
     - not placed
     - not run
     - not run
     - not run
     - 24,834 cells, 53.5% with the RAMs
     - floorplan-fixes.rst
   * - route3
     - 786d731 (RTL f7b9c74), fixed floorplan
     - clock tree and repair
     - -93.3
     - -172.2
     - -160.8 ps, repair stopped
     - not run
     - not run
     - not read
     - route-third-pass.rst
   * - route3
     - 786d731 (RTL f7b9c74), fixed floorplan
     - global route and repair
     - -94.9
     - -44.2
     - +10.0 ps, 1,159 more buffers
     - 0
     - not run
     - not read
     - route-third-pass.rst
   * - route3
     - 786d731 (RTL f7b9c74), fixed floorplan
     - detailed route, fill, GDS
     - not read from the flow
     - not read from the flow
     - 15,539 hold buffers, 4.14% of cell area
     - 0
     - 0 router violations
     - 27,370 without RAMs, fill and taps
     - route-third-pass.rst
   * - route3
     - 786d731 (RTL f7b9c74), fixed floorplan
     - sign-off, separate runs, sign-off constraints
     - -67.9 (output -78.9)
     - -22.4
     - -9.9 ps at FF, 108 endpoints
     - 0
     - pass
     - 27,370 without RAMs, fill and taps
     - route-third-pass.rst
   * - route3
     - 786d731 (RTL f7b9c74), fixed floorplan
     - complete make -k signoff, clean checkout of db3b78d
     - -67.9 (output -78.9)
     - -22.4
     - -9.9 ps at FF, 108 endpoints
     - 0
     - pass
     - 27,370 without RAMs, fill and taps
     - route-third-pass.rst
   * - eco1
     - 39ed619, threshold-voltage ECO of route3
     - complete make -k signoff, clean checkout
     - -34.7 (output -13.2)
     - -0.64
     - -3.9 ps at FF, 15 endpoints
     - 0
     - pass
     - 27,370 without RAMs, fill and taps
     - eco-first-pass.rst
   * - eco2
     - ebb843e, threshold-voltage ECO of route3
     - sign-off slack check alone
     - -34.7 (output -13.3)
     - -0.61
     - -2.5 ps at FF, 12 endpoints
     - not run
     - not run
     - not read
     - eco-first-pass.rst
   * - free1
     - scan branch, SDF* usable, no other change
     - global placement, stopped after 22 minutes in its first repair
     - not reached
     - not reached
     - not run
     - not read
     - not run
     - not read
     - scan-resize.rst
   * - scan3
     - scan branch, re-synthesized netlist
     - scan-enable tree by placement, stitch and detailed placement, 4 threads
     - -14.6
     - -0.056
     - not run
     - not read
     - not run
     - 25,064 (53.9% with the RAMs), 636 flops sized
     - scan-resize.rst
   * - scan3
     - scan branch, hooks of variant bal4
     - clock tree, stopped in hold repair
     - -323.5 (after setup repair)
     - -73.7
     - -245 ps when stopped, 20,233 endpoints at the start
     - not run
     - not run
     - not read
     - scan-resize.rst
   * - ci1
     - e1429a0 on 41cf12b, CI placement
     - global placement, legalized and stitched; chain check failed (4 hops over 25 um)
     - not measured
     - not measured
     - not run
     - not read
     - not run
     - not read
     - ci-time.rst
   * - ci2
     - a6d17c7, CI placement
     - global placement, legalized and stitched; make ci passed from a clean clone
     - not measured
     - not measured
     - not run
     - 0.099 (global placement)
     - not run
     - 25,053 with taps, without RAMs
     - ci-time.rst
   * - ci4
     - 66f37b3 on 594c035, CI placement
     - global placement, legalized and stitched; make ci passed from a clean clone
     - not measured
     - not measured
     - not run
     - not read
     - not run
     - not read
     - ci-time.rst
   * - rb3
     - 594c035 flow, RTL 5372191
     - synthesis to global route, 8 threads
     - -16.0 (global route, after repair; -38.2 after the clock tree)
     - -0.62 (global route, endpoint TNS)
     - +7.3 ps after the clock tree
     - 0
     - not run
     - not read
     - route-fourth-pass.rst
   * - route4
     - rb3's global route, flow/route_pre.tcl
     - detailed route, 12 threads, peak 37.1 GB, no swap
     - -18.7 (extracted, ECO's view)
     - -0.41
     - -2.6 ps (ECO's view)
     - 0
     - 0 violations
     - not read
     - route-fourth-pass.rst
   * - eco3
     - e558573, threshold-voltage ECO of route4
     - ECO, finish and GDS
     - +0.6 (ECO's view)
     - 0
     - +4.5 ps (ECO's view)
     - 0
     - 0 violations
     - 26,659 without RAMs, fill and taps
     - route-fourth-pass.rst
   * - so4
     - e558573, sign-off of eco3
     - make -k -j2 signoff from a clean clone; SIGNOFF FAIL (electrical, record), slack and clocks open
     - -6.8 in func, -18.9 in capture (sign-off)
     - -0.054 in func, -0.17 in capture
     - +4.9 ps, met
     - 0
     - pass
     - 26,659 without RAMs, fill and taps
     - route-fourth-pass.rst
   * - eco4
     - eco.tcl with a 20 ps setup aim and a slew step, on route4
     - ECO, finish and GDS in a work folder of its own
     - +11.5 (ECO's view)
     - 0
     - +4.5 ps (ECO's view)
     - 0
     - 0 violations
     - not read
     - route-fourth-pass.rst
   * - so5
     - 59a64dc, sign-off of eco4 (partial, see the record)
     - signoff run with --record; read to its corners check
     - +11.2 (sign-off, every mode)
     - 0
     - +4.9 ps, met
     - 0
     - pass
     - not read
     - route-fourth-pass.rst
   * - eco5
     - 12bf3ba, clock-skew swaps and renamed nets before extraction, on route4
     - ECO, finish and GDS
     - +10.9 (ECO's view)
     - 0
     - +6.9 ps (ECO's view)
     - 0
     - 0 violations
     - not read
     - eco-fifth-pass.rst
   * - rb4
     - 2aaaf64 flow (flow/grt_pre.tcl), RTL 5372191, new machine, empty build folder
     - synthesis to global route, 8 threads
     - -23.1 (global route, after repair; -38.2 after the clock tree)
     - -1.73 (global route, endpoint TNS)
     - +7.3 ps after the clock tree
     - 0
     - not run
     - not read
     - rebuild-grt-pre.rst
   * - route5
     - rb4's global route, flow/route_pre.tcl
     - detailed route, 12 threads, peak 37.0 GB, no swap
     - -34.2 (extracted, ECO's view)
     - -1.38
     - -5.6 ps (ECO's view)
     - 0
     - 0 violations
     - not read
     - rebuild-grt-pre.rst
   * - eco6
     - 2aaaf64, threshold-voltage ECO of route5
     - ECO, finish and GDS
     - +4.5 (ECO's view)
     - 0
     - +1.0 ps (ECO's view)
     - 0
     - 0 violations
     - not read
     - rebuild-grt-pre.rst
   * - so7
     - 378def1, sign-off of eco6
     - make -k -j2 signoff from a clean clone; SIGNOFF PASS (28 pass, 6 not applicable); own clock-tree check fails (skew at FF, one RAM lead)
     - +3.0 (sign-off, capture and tap)
     - 0
     - +3.3 ps, met
     - 0
     - pass
     - 26,683 without RAMs, fill and taps
     - rebuild-grt-pre.rst
   * - eco7d
     - 65d0c43, trial ECO of route5 in a clone
     - ECO swaps and own clock-tree check on the ECO's extraction; not finished or signed off
     - +4.6 (ECO's view)
     - 0
     - +4.9 ps (ECO's view)
     - 0
     - not run
     - not read
     - rebuild-fixed-outline.rst
   * - rb5
     - 65d0c43, outline fixed at 333.94 x 208.71 um
     - floorplan to global route
     - -26.0 (global route)
     - -6.97
     - met after repair
     - 0
     - not run
     - not read
     - rebuild-fixed-outline.rst
   * - route6
     - rb5's global route
     - detailed route, 12 threads, peak 37.8 GB, no swap
     - -35.8 (extracted, ECO's view)
     - -0.69
     - -9.6 ps (ECO's view)
     - 0
     - 0 violations
     - not read
     - rebuild-fixed-outline.rst
   * - eco8
     - 65d0c43, threshold-voltage ECO of route6
     - ECO, finish and GDS; own clock-tree and layout checks pass; signoff run --only slack,electrical fails (setup, slew)
     - -10.2 (sign-off)
     - -0.01
     - +2.8 ps (sign-off; -3.4 in the ECO's view)
     - 0
     - 0 violations
     - 26,649 without RAMs, fill and taps
     - rebuild-fixed-outline.rst
   * - eco9
     - 65d0c43, threshold-voltage ECO of route5, built by so8
     - ECO, finish and GDS
     - +4.6 (ECO's view)
     - 0
     - +4.9 ps (ECO's view)
     - 0
     - 0 violations
     - not read
     - rebuild-fixed-outline.rst
   * - so8
     - 1343f6a, sign-off of eco9
     - make -k -j2 signoff from a clean clone; SIGNOFF PASS (28 pass, 6 not applicable); own checks fail on skew at FF and the outline
     - +0.2 (sign-off, capture and tap)
     - 0
     - +4.9 ps, met
     - 0
     - pass
     - 26,683 without RAMs, fill and taps
     - rebuild-fixed-outline.rst, views-eco9.rst
   * - eco10
     - f300ee9, routed ECO of route6 (rb5, fixed outline): two data nets split, the block routed again from its guides, then threshold and clock swaps
     - ECO route (0 violations after 8 passes, 1 h 47 min at 12 threads, peak 38.9 GB), swaps, finish and GDS; sign-off's slack, electrical, clocks, DRC and LVS checks run alone (so10p) pass, and every own check passes; signed off by so10
     - +5.0 (ECO's view); +5.0 (sign-off, so10p, every mode at SS)
     - 0
     - +4.3 ps (ECO's view); +5.3 ps (sign-off, so10p, FF)
     - 0
     - 0 violations
     - 26,649 without RAMs, fill and taps
     - eco-route-rb5.rst
   * - so10
     - 2074d67, sign-off of eco10
     - make -k -j2 signoff from a clean clone, every stage's stamp matching; SIGNOFF PASS (28 pass, 6 not applicable); every own check passes
     - +5.0 (sign-off, func, capture, mbist and tap at SS)
     - 0
     - +5.3 ps, met
     - 0
     - pass
     - 26,649 without RAMs, fill and taps
     - eco-route-rb5.rst, views-eco10.rst
   * - rb7
     - a3c4aa5, make route from an empty build folder
     - detailed route, 0 violations after 5 passes, 1 h 36 min at 12 threads, peak 38.0 GB; synthesis to clock tree the same as rb5's, global route guides about 0.1% different
     - not read
     - not read
     - not read
     - 0 (global route)
     - 0 violations
     - same cells as route6
     - rebuild-empty-rb7.rst
   * - c1, c2, g1, g2, c3, c4
     - 4e87736 and 10df1eb, each step twice from one input
     - clock tree twice (29,099 bytes apart, same cells and nets), global route twice (identical guides), clock tree twice after the fix (byte-identical)
     - not read
     - not read
     - not read
     - 0 (global route)
     - not run
     - same cells as rb5
     - release-1.1.rst
   * - r12
     - 10df1eb, make -j2 grt from an empty build folder
     - global route; byte-identical to r11 from floorplan to clock tree, identical guides
     - as r11
     - as r11
     - as r11
     - 0 (global route)
     - not run
     - as r11
     - release-1.1.rst
   * - r11
     - 10df1eb and d111969, make -k -j2 signoff from an empty build folder (release 1.1)
     - sign-off; detailed route 0 violations after 9 passes, 1 h 51 min, 35.9 GB; no ECO split
     - +5.3 (sign-off, SS)
     - 0
     - +5.5 ps, met
     - 0 (global route)
     - pass
     - 26,705 without RAMs, fill and taps
     - release-1.1.rst
   * - r13
     - aa05283, make -k -j2 signoff from an empty build folder, restarted once after the detailed route
     - sign-off; detailed route 0 violations after 8 passes, 4 h 18 min, 35.7 GB; no ECO split (global route -39.2 ps, TNS -9.57 ns)
     - +6.0 (sign-off, SS)
     - 0
     - +5.5 ps, met
     - 0 (global route)
     - pass
     - 26,802 without RAMs, fill and taps
     - reset-transfers-r13.rst
   * - r14
     - 8b1b8c3 RTL, f13d72b flow; make -k -j2 signoff ECO_DR50=1 on r13's stages to the global route (functional ECO DR50 on its global route)
     - sign-off; detailed route 0 violations after 9 passes, 4 h 8 min, 36.9 GB; no ECO split
     - +5.0 (sign-off, SS)
     - 0
     - +4.4 ps, met
     - 0 (r13's global route)
     - pass
     - 26,802 without RAMs, fill and taps
     - tap-request-reset-r14.rst
