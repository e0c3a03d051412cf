=====================================================================
Rebuild with leaf and wide-net repair before global routing (rb4)
=====================================================================

Rebuild rb4 is ``make route`` of the flow with ``flow/grt_pre.tcl`` from an
empty build folder on a new machine of the same kind (15 cores, 48 GB, no
swap), RTL commit 5372191. The earlier build cache was lost with the earlier
machine, so every stage ran again. Run route5 is its detailed route, run eco6
its ECO, finishing and GDS (``make gds``), and run so7 its sign-off
(``make -k -j2 signoff``). Threads: 8 up to global routing, 12 in detailed
routing. Timing is at the slow corner against the flow constraints unless a
line says otherwise.

What changed
============

Two slew misses of sign-off runs so4 and so5 have causes that are fixed
before routing, so the repair moved from a routed ECO (``flow/eco_route.tcl``
of commit 12bf3ba, which did not route in the machine: runs/eco-fifth-pass.rst)
to the global-route stage, ahead of the global route (``PRE_GLOBAL_ROUTE_TCL``
in ``flow/layout.mk``):

- **Clock leaves away from their registers** (design review DR35). A leaf
  buffer that stands more than 20 um from its registers' mean location moves
  there with the tree builder's dummy loads. A leaf whose registers spread
  over more than 60 um (half the perimeter of their box) is cut along its
  longer side, and a copy of its buffer on the same input net drives the far
  half.
- **Wide data nets** (DR36). A data net with more than 64 loads gives the
  farther half of them, counted from its driver, to a new buffer of the
  driver's kind at their mean location. Scan-enable nets and nets on clock
  pins are left to their own trees.

Every other cell stays locked while the legalizer places the moved and new
cells; the stage then routes globally and repairs as before.

Reproduction up to the clock tree
=================================

Synthesis, floorplan, placement and clock tree ran unchanged and gave rb3's
figures again: 16 chains of 1,866 or 1,867 flops, 1,973 lockup latches, worst
hop 20.6 um at the stitch; after the tree's repair setup -38.15 ps, TNS
-1.24 ns, hold +7.34 ps, and 1,273 and 4,517 hold buffers in the two hold
passes. Elapsed: synthesis 5 min 25 s, floorplan and placement 34 min, clock
tree 13 min 24 s.

Dry run of the hook on the clock-tree database
==============================================

The hook was sourced in a session of its own on ``4_cts.odb`` before the
stage ran, with the worst register clock-pin slews read at the slow corner
on placement estimates before and after. With a fanout limit of 48 the first
dry run split 284 nets; 84 nets have more than 64 loads, and the limit was
set to 64, which still takes ``net20112`` (89 loads) and ``net18384`` (69).

::

    Clock leaf: 3812 leaf buffers, distance to their registers' mean: 172 over 5 um, 80 over 10 um,
                48 over 20 um, 19 over 30 um, 7 over 40 um
    Clock leaf: spread of the leaves' registers (half perimeter): 157 over 20 um, 19 over 40 um,
                5 over 60 um, 0 over 80 um, 0 over 100 um; 5 cut in two
    before: worst register clock pin 60.0 ps (slow corner, placement estimate), 1 over 60 ps
    after:  worst register clock pin 46.5 ps, 0 over 60 ps

The 48 moved leaves include ``clkbuf_1_0__f_clock_tap_r3`` (39.4 um) and
``clkbuf_3_6__f`` and ``clkbuf_3_7__f_clock_gate_43_clock`` (47.9 um each),
the three leaves across a RAM that the routed-ECO trial had chosen from the
extracted route4.

Global route (rb4)
==================

The stage's log, after the hook above (25 min 55 s):

::

    Wide net: 84 data nets over 64 loads split
    Final congestion report: 0 overflow on every layer; M2 40.46%, M3 36.36%
    Total wirelength: 1485733 um
    repair_design: 133 slew violations; 28 resized, 209 buffers inserted in 116 nets
    repair_timing: 2182 setup endpoints, WNS -36.4 ps; after repair -23.139 ps, 200 endpoints;
                   1370 resized (1294 VT swaps)
    hold: 411 endpoints, WNS -36.6 ps; 466 hold buffers, hold slack +10.0 ps

Against rb3's global route (runs/route-fourth-pass.rst): setup -23.1 ps on
200 endpoints against -16.0 ps on 111, and 466 hold buffers against 258. The
moved leaves and the split nets cost about 7 ps of setup here; the ECO's setup
swaps recovered 33 ps on eco5.

``scripts/clock_tree.tcl`` on ``5_1_grt.odb`` with global-route parasitics:

::

    FAIL  skew slow: 31837 registers from 412.6 to 492.6 ps, skew 80.0 ps against 75
    PASS  skew fast: 31837 registers from 245.2 to 298.0 ps, skew 52.7 ps against 75
    PASS  insertion slow: mean register arrival 458.3 ps against 520
    PASS  RAM leads: 12 of 12, 35.0 to 70.7 ps

rb3 read 67.4 ps at the slow corner here, from 412.6 to 480.0 ps: the moves
made the latest registers 12.6 ps later, since a moved leaf's input wire grows
by the distance that its output wires lose. The ECO's clock-skew step, which
took eco5 from 100.1 to 66.9 ps, is left to mend it; the stage does not yet
balance the moved leaves again.

Detailed route (route5)
=======================

.. list-table::
   :header-rows: 1

   * - iteration
     - violations after it
     - elapsed
   * - 0
     - 66,177
     - 29 min 13 s
   * - 1
     - 9,623
     - 29 min 15 s
   * - 2
     - 8,758
     - 26 min 54 s
   * - 3
     - 345
     - 15 min 5 s
   * - 4
     - 57
     - 2 min 51 s
   * - 5, 6, 7
     - 3, 3, 0
     - 55 s, 0 s, 1 min 7 s

``detailed_route`` took 1 h 45 min 28 s at 12 threads, with a peak of
37,049 MB by the router's count and a maximum resident size of
37,938,624 kB for the process (``/usr/bin/time -v``), on the 48 GB machine
with no swap; the whole stage with fill took 1 h 54 min. Result: 0
violations, 1,167,065 um of wire and 1,886,217 vias (route4: 1,165,644 um and
1,881,197 vias).

ECO (eco6)
==========

``flow/eco.tcl`` and ``flow/eco_apply.tcl`` of commit 2aaaf64 on route5's
database, then finishing and GDS (``make gds``):

::

    ECO before (ps):                setup -34.19 (TNS -1381.06), hold -5.57
    ECO clock skew round 0: slow 150.8 ps, fast 117.3 ps over 31837 registers
    ECO clock skew round 3: slow 102.4 ps, fast  97.3 ps
    ECO clock skew round 6: slow  73.0 ps, fast  87.6 ps; no cell can move
    ECO clock skew: 30 clock cells swapped
    ECO after the clock skew swaps: setup -43.96 (TNS -964.47), hold -5.59
    ECO after setup swaps:          setup +4.48, hold -5.59
    ECO: 506 cells slowed for hold
    ECO after the second setup swaps: setup +4.48, hold +1.00
    ECO slew: 0 load pins over 300 ps, 0 of 0 drivers made faster
    ECO: 822 instances change flavour (SL to R: 4, R to SL: 153, L to SL: 159, SL to L: 4, L to R: 502)
    ECO apply: 822 swaps, 174739 nets keep their wires

No load pin is over 300 ps in the ECO's view (eco5 on route4: 19, the 15
worst on ``net20112`` at up to 308.5 ps). The skew is worse than on route4:
eco5 began at 100.1 and 74.0 ps and ended at 66.9 and 60.3 ps, and eco6 began
at 150.8 and 117.3 ps and stopped at 73.0 and 87.6 ps with no cell left that
could move alone. The finishing step read 1.29% static drop.

Sign-off run so7
================

``make -k -j2 signoff`` in a clean clone of commit 378def1 whose build folder
links to the cache of rb4, route5 and eco6 (started 04:09, ended 05:45; the
clocks check took 5,691 s). Verdict and checks, from the run's report:

::

    SIGNOFF PASS dogpf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  slack        105 of 105 items passed   setup +3.0 ps (capture and tap, SS), hold +3.3 ps (FF)
    PASS  clocks       40 of 40 items passed     clock slew 37.262 ps at TT, 0 of 31917 pins over;
                                                 port-register skew 29.2 ps worst against 46.9 ps
    PASS  electrical   31 of 31 items passed     worst slew 291.4 ps at SS, 0 pins over
    PASS  ir           2 of 2 items passed       1.07% (6.75 mV) at 156.0 mW
    N/A   antenna      the kit has no antenna rules
    N/A   record       20 figures were written to runs/signoff.csv, not compared

Against so4 (eco3 on route4): setup -18.9 ps became +3.0 ps, the clock slew
76.2 ps became 37.3 ps, and the worst data slew at FF 322.2 ps became 266.2
ps (291.4 ps at SS).

Own checks in the same run:

::

    scan chains: 16 chains, 1866 to 1867 flops, worst hop 20.2 um, 1973 lockup latches  PASS
    scan shift simulation, all 16 chains                                                 PASS
    memory BIST through the TAP: 2857 clk cycles, 12 of 12 macros                        PASS
    layout figures: SLVT 7.3%, hold buffers 2.35%, utilization 56.4%, 1.600:1            PASS
    four-state reset simulation                                                          PASS
    clock tree: skew slow 73.0 ps PASS, fast 92.7 ps FAIL (237.6 to 330.3 ps),
                insertion mean 434.6 ps PASS, RAM lead u_ram_s2_1 12.7 ps FAIL, 11 of 12 PASS

Each ``-fault`` target rejected its spoilt copy. At FF the 924 registers of
``clock_gate_lane2_r3`` spread from 269.9 to 330.3 ps, the widest group; the
next-latest group ends at 291.5 ps. None of its leaves was moved by
``flow/grt_pre.tcl``, so the spread comes from route5's wires, as the 100.1 ps
of route4 came from ``clock_gate_lane3_r7``'s.
