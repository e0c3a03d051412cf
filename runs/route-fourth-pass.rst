==============================================================
Layout of the RTL change after freeze with regional clocks (route4)
==============================================================

The rebuild rb3 takes RTL commit 5372191 from synthesis through global
routing with the flow of commit 594c035: clock gates by region with a tap for
the ungated registers of each region (runs/clock-regions.rst), the hold
margins of runs/hold-margin.rst, scan flops free for sizing and the
scan-enable tree built by placement (runs/scan-resize.rst), and the stitch's
gap bridges. Run route4 is its detailed route on router tiles of 1.14 um
(runs/route-memory.rst), with no swap file on the 48 GB machine. Run eco3 is
the threshold-voltage ECO of route4 (``flow/eco.tcl`` and
``flow/eco_apply.tcl`` of commit e558573), and run so4 is ``make -k -j2
signoff`` from a clean clone of that commit whose build folder links to the
cache that holds rb3, route4 and eco3, so that no stage was rebuilt. Threads:
8 up to global routing, 12 in detailed routing (``ROUTE_CORES``). Timing is
at the slow corner against the flow constraints unless a line says otherwise.

Stage times
===========

.. list-table::
   :header-rows: 1

   * - stage
     - elapsed
   * - synthesis
     - 4 min 55 s
   * - floorplan, macros, taps, grid
     - 4 min 7 s
   * - global placement with the scan-enable tree, repair, detailed placement
     - 31 min 12 s
   * - clock tree and its repair
     - 12 min 53 s
   * - global route and repair
     - 22 min 47 s
   * - detailed route (route4)
     - 2 h 5 min 31 s (7,450 s in ``detailed_route``)
   * - ECO, extraction, finishing, GDS (eco3)
     - about 30 min

Placement and clock tree (rb3)
==============================

- Placement checks passed: 16 chains of 1,866 or 1,867 flops, worst hop
  20.2 um, 1,973 lockup latches, utilization 54.0%. The outline came out
  333.50 x 208.44 um (69,515 um2), solved from the netlist, against the fixed
  outline of 333.94 x 208.71 um that the specification now names (listed in
  the README).
- Detailed placement: WNS -52.8 ps, TNS -1.77 ns.
- Clock tree: balancing target 426 ps (group means 414 to 438 ps after the
  second round), all 12 RAM clock pins placed on their branch. After repair:
  setup -38.15 ps, TNS -1.24 ns, hold +7.34 ps, 5,790 hold buffers inserted
  in the two hold passes.

Global route (rb3)
==================

- 0 overflow on every layer; M2 at 40.3% and M3 at 35.8% of their resources.
  1,482,538 um of guides.
- The repair found 1,735 setup endpoints, WNS -32.9 ps, and left 111 at
  -16.0 ps after 1,111 resizes (1,034 of them threshold swaps). It found
  248 hold endpoints and inserted 258 hold buffers.
- ``scripts/clock_tree.tcl`` on ``5_1_grt.odb`` with global-route
  parasitics: CLOCK TREE CHECK PASSED. Skew 67.4 ps at SS (31,837 registers,
  412.6 to 480.0 ps) and 52.7 ps at FF against 75 ps, mean insertion 457.9 ps
  against 520, no clock gate below another, 12 of 12 RAM leads within 20 to
  80 ps.

Checks ahead of the route
=========================

Sign-off was run on a copy of rb3's global route with ``--only``, each in an
output folder of its own, while route4 ran:

- ``equiv``: Yosys stopped reading the layout netlist. 519 nets made by the
  clock hooks (``clock_root``, ``clock_tap_rN``, the delay and enable cells of
  ``flow/cts_post.tcl`` and ``flow/clock_regions.tcl``) carry the name of the
  instance that drives them, which Verilog does not allow
  (``clock_gate_0_r10_clock_delay_0``). The ECO application now renames each
  such net with the suffix ``_net`` and stops if one is left (commit
  e558573). On the renamed copy, ``equiv`` passed 6 of 6 items (824 s), so
  the combined and regional clock gates keep the function, and ``gatesim``
  passed 24 of 24 items (2,772 s).
- ``structure`` (7 of 7, 1,973 listed latches), ``crossings`` (15 of 15) and
  ``size`` (2 of 2) passed. ``electrical`` could not run without routed wires
  and was not counted.

Detailed route (route4)
=======================

.. list-table::
   :header-rows: 1

   * - iteration
     - violations after it
     - elapsed
   * - 0
     - 65,770
     - 30 min 53 s
   * - 1
     - 10,254
     - 32 min 27 s
   * - 2
     - 8,678
     - 31 min 57 s
   * - 3
     - 357
     - 16 min 7 s
   * - 4
     - 35
     - 3 min 6 s
   * - 5, 6
     - 5, 0
     - 36 s, 2 min 14 s

The router's peak was 37,089 MB and the process's maximum resident size
37,979,532 kB (``/usr/bin/time -v``), on a machine of 48 GB with no swap.
Route3 on 0.57 um tiles had peaked at 48.9 GB with a swap file. Result:
0 violations, 1,165,644 um of wire and 1,881,197 vias, against 1,144,691 um
and 1,994,460 vias in route3.

ECO (eco3)
==========

From ``flow/eco.tcl`` on the platform's extraction of route4:

.. list-table::
   :header-rows: 1

   * - state
     - setup WNS / TNS
     - hold WNS / TNS
   * - before the ECO
     - -18.67 ps / -0.41 ns (58 endpoints)
     - -2.64 ps / -0.004 ns
   * - after the second setup swaps
     - +0.58 ps / 0
     - +4.45 ps / 0

482 instances changed flavour (L to SL 13, R to SL 40, L to R 425, SL to L 4):
430 cells slowed for hold in 7 rounds, and the rest sped up for setup. The
report between the hold swaps and the second setup pass read -1,355.6 ps of
setup, which the second pass's own timing update did not confirm ("No setup
violations found"). The cause of that reading was not found; sign-off's
timing below is the figure that holds. ``flow/eco_apply.tcl``: 482 swaps, 519
nets renamed, 174,451 nets keep their wires. The finishing step's own drop
analysis read 1.29% at its default feed.

Sign-off (so4)
==============

Run so4 started at 18:50 and ended at 20:35 (6,273 s). Own checks ran beside sign-off
(``-j2``), each on the eco3 database. Sign-off's summary line::

    SIGNOFF FAIL dogpf (not signed off): 25 passed; failed: electrical, record;
    open: slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults

The failing and open items::

    FAIL  electrical   26 of 31 items passed
          fail slew/func/FF: 6 pins over; worst _208081_/B 0.3222 ns (at most 0.32)
    OPEN  slack        101 of 105 items passed
          fail setup/func/SS: -0.006814 ns, u_back.u_router.pick_taken[1]$_DFF_P_/QN to
               u_back.u_router.g_bank[1].u_queue.g_set[0].store[694]$_DFFE_PP_/D; 10 of 62942 endpoints miss
          fail setup/capture/SS: -0.01886 ns, u_mbist.busy$_SDFFE_PP0P_/QN to u_ram_s3_1.u_macro/ce_in;
               29 of 63053 endpoints miss
    OPEN  clocks       35 of 40 items passed
          fail slew/func/TT: 76.224 ps (at most 60), u_ram_s2_1.read_pending$_DFF_P_/CLK; 16 of 31917 pins over
    FAIL  record       0 of 1 items passed
          fail pending/*: nothing fails under the pending row dogpf:record: remove the row

The same setup items fail in mbist (as func) and tap (as capture), and the
slew items in all five modes. Hold passed at every corner (+4.9 ps worst).
``--record`` wrote 20 figures to ``runs/signoff.csv``, which is committed from
this run.

- Electrical: the six pins are loads of ``net20112``, which a BUFx10 in LVT
  drives to 89 loads. The ECO's flow view did not read them over 320 ps.
- Slack: the ECO view read +0.6 ps where sign-off read -6.8 ps in func. The
  capture path runs from ``u_mbist.busy`` through a chain of BUFx16f in the
  RAM select tree to ``ce_in`` and meets 28 ps of clock uncertainty there.
- Clocks: port-register skew passes in every mode and corner (160.0 ps on
  eco1). The worst slow clock pins are the RAM-side ``read_pending`` flops.
  Read on eco3's database: ``u_ram_s2_1.read_pending`` sits on a leaf of the
  region-3 tap tree, one BUFx8 with 7 sinks, which are the ``read_pending``
  flops of three RAMs, three lockup latches and a dummy load. The leaves of
  ``u_ram_a0`` and ``u_ram_s3_1`` have the same make-up. The list of all 16
  pins was not read.
- Record: the pending list still held the row that waited for the first
  recorded run. The row is removed.

Own checks on the eco3 database
===============================

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - chains (``make scan-chains``), and the same on a copy with two chains
       crossed
     - PASS: 16 chains, 1,866 to 1,867 flops, worst hop 20.2 um, 1,973
       lockups; the spoilt copy fails 4 checks
   * - shift simulation through all 16 chains
     - SCAN SHIFT PASSED; with chain 0 one flop too long, 125 of 257 bits of
       chain 0 are wrong and it fails
   * - BIST through the TAP on the routed netlist
     - MBIST TAP PASSED, done 2,857 ``clk`` cycles after Update-DR, all 12
       macros pass; a stuck bit in ``u_ram_s0_0`` fails that macro alone
   * - layout figures
     - PASS: SLVT 7.0% (12,360 of 176,630), hold buffers 2.30% (8,403, 613 of
       26,659 um2), aspect 1.600:1; utilization 56.4% against the 53% of the
       floorplan (reported, not judged); the spoilt copy fails 3 checks
   * - clock tree, extracted
     - CLOCK TREE CHECK FAILED, 2 checks: skew 100.1 ps at SS (373.6 to
       473.7 ps) and 77.8 ps at FF against 75 ps. Passed: mean insertion
       426.8 ps against 520, no gate below another, 12 of 12 RAM leads (23.6
       to 70.8 ps). The spoilt copy fails 4 checks.
   * - four-state reset simulation
     - XCHECK PASS; with one reset removed it fails

The skew grew from 67.4 ps at global route to 100.1 ps after routing. The
earliest registers are under ``clock_gate_lane0_r10`` (373.6 ps) and
``clock_gate_lane3_r7`` (378.2 to 425.7 ps over 1,363 registers), the latest
under ``clock_gate_lane2_r3`` (439.2 to 473.7 ps over 924 registers): the
spread is inside the largest regional groups, whose leaf nets the router
lengthened.

ECO eco4 and sign-off run so5, after release 1.0
================================================

Run eco4 is ``flow/eco.tcl`` with three changes drawn from so4: setup swaps
aim at 20 ps instead of 0 (sign-off read 7.4 ps worse than the ECO's view in
func, and 28 ps of clock uncertainty in capture and tap), hold swaps keep
25 ps of setup slack instead of 15, and a slew step lowers the design's limit
to 300 ps and makes the driver of every net over it one flavour faster. It ran
on route4's database in a work folder of its own, with ``eco_apply.tcl``, the
finishing step and GDS as in ``make eco final gds``.

- ECO view: setup -18.67 ps before, +11.45 ps after the swaps (the 20 ps aim
  was not reached by threshold swaps alone); hold +4.45 ps; 19 load pins over
  300 ps, all on ``net20112``, whose one driver went from LVT to SLVT. 627
  instances changed flavour (R to SL 102, L to SL 97, L to R 425, SL to L 3).
- Run so5 is ``signoff run signoff/dogpf.toml --record`` from a clean clone of
  59a64dc whose build folder held only the synthesis netlist and eco4's
  ``6_final.odb`` and ``6_final.gds``; its pending list had the record row
  removed. By 3,004 s it read::

      PASS  equiv, gatesim, drc, lvs, power, ir, parasitics, corners (and the function checks)
      FAIL  electrical   26 of 31 items passed
            fail slew/func/FF: 1 pins over; worst _208081_/B 0.32 ns (at most 0.32)
      FAIL  slack        105 of 106 items passed
            fail pending/*: nothing fails under the pending row dogpf:slack: remove the row

  Setup is met in every mode and corner (worst +11.2 ps at SS) and hold too
  (+4.9 ps at FF). The one slew pin reads 320.009 ps against 320 ps (322.2 ps
  on eco3). The slack row is removed from the pending list.
- The run's clocks, sdc, constrained, exceptions, routing and record items and
  its verdict had not come in when this record was written, and the own checks
  did not run on eco4. The hand-off views and release 1.0 stay on eco3.
