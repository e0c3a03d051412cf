==========================================================================
Rebuild on the fixed outline, with RAM clock leads kept by the ECO (rb5)
==========================================================================

Rebuild rb5 is ``make place``, ``make cts``, ``make grt``, ``make route`` and
``make gds`` of commit 65d0c43 on the machine of rb4 (15 cores, 48 GB, no
swap), RTL commit 5372191. Synthesis was not run again: its inputs are those
of rb4, whose result stood in the build cache. Run route6 is its detailed
route, run eco8 its ECO, finishing and GDS, and run so8 its sign-off
(``make -k -j2 signoff`` from a clean clone). Threads: 8 up to global
routing, 12 in detailed routing. Timing is at the slow corner against the
flow constraints unless a line says otherwise.

What changed
============

- **Outline.** The floorplan takes the outline fixed at RTL freeze,
  333.94 x 208.71 um (the specification's die-area goal of 69,700 um2), and
  puts it on the site grid: 6,184 sites by 773 rows, 333.936 x 208.710 um,
  69,695.8 um2. Up to rb4 the outline was solved from the netlist at 53%
  utilization (333.50 x 208.44 um). The netlist fills 52.9% of the fixed
  core. ``scripts/check_floorplan.tcl`` and ``scripts/layout_figures.tcl``
  check the outline.
- **RAM clock leads in the ECO** (design review DR37). The ECO's skew swaps
  froze every clock cell above a RAM and did not read the leads. On eco6 they
  made 16 leaves of ``clock_gate_lane2_r3`` faster, which moved
  ``u_ram_s2_1``'s driving flops earlier, and sign-off's extraction read its
  lead at 12.7 ps against at least 20 ps. The ECO now carries each clock
  cell's effect on every lead (plus its share of the RAM's driving flops,
  minus one where it lies above the RAM) and takes a skew swap only where no
  lead leaves 24 to 76 ps, or where it comes nearer to that window. Before
  the skew swaps each RAM whose lead is under 35 ps, and after them each RAM
  outside the window, moves its own clock cells (its buffer, and any delay
  chain ahead of it) one flavour.

Trials of the ECO on route5
===========================

Each trial ran ``flow/eco.tcl`` on route5's routed database (the input of
eco6) in a clone with its own build folder; its swaps were applied by
``flow/eco_apply.tcl`` and the own clock-tree check read the applied
database with the ECO's extraction. Figures are the check's, in ps.

.. list-table::
   :header-rows: 1

   * - trial
     - change against eco6
     - skew SS
     - skew FF
     - RAM leads
     - result
   * - eco6
     - none (cells above a RAM frozen)
     - 73.0
     - 92.7
     - 12.7 (``u_ram_s2_1``) to 76.8
     - sign-off run so7
   * - eco7a
     - window of 30 to 70 ps on the leads, cells above a RAM still frozen
     - 102.8
     - 103.4
     - 32.9 to 69.3
     - rejected: the window stopped the swaps in round 3, since ``u_ram_s2_1``
       (26.6 ps) and ``u_ram_s3_0`` (12.4 ps) started under it
   * - eco7c
     - as eco7d, with a skew aim of 73 ps at SS and 66 ps at FF
     - 70.1
     - 86.5
     - 37.4 to 65.9
     - rejected: FF as eco7d, SS worse
   * - eco7d
     - the leads modelled for every cell, own buffers before and after, one
       aim of 68 ps (commit 65d0c43)
     - 67.3
     - 86.6
     - 37.3 to 65.9
     - taken; ECO view setup +4.6, hold +4.9

A run eco7b of the eco7d script lost its last step because its script file
was changed while it ran, and has no figures.

On route5 the ECO's own extraction read the leads before any swap at 12.4 ps
(``u_ram_s3_0``) and 26.6 ps (``u_ram_s2_1``); the global route of rb4 had
read 35.0 and 42.1 ps. Speeding each RAM's own BUFx4 from LVT to SLVT
lengthened its lead by 9.6 ps.

Skew at FF: where it comes from
===============================

On eco7d the 924 registers of ``clock_gate_lane2_r3`` read 267.7 to
328.1 ps at FF. Its 16 leaves below ``clkbuf_3_1__f_clock_gate_lane2_r3_clock``
read 318 to 328 ps at FF and 459 to 469 ps at SS, all already SLVT, against
294 to 295 ps at FF below the neighbouring ``clkbuf_3_0__f``. Both
third-level buffers stand at x = 300 um, beside their clock gate, and their
leaves at x = 269 to 279 um. The net of ``clkbuf_3_1__f`` (17 leaves,
26 fF of wire) took 60 ps from its driver's output to the farthest leaf input
at SS and at FF, where that of ``clkbuf_3_0__f`` took 23 ps. A wire delay is
nearly the same at both corners while the cells' delays halve at FF, so a
branch with a long last net is late at FF within a window that holds at SS,
and no flavour swap moves it at one corner alone.

A dry run tested moving such buffers before the global route. On rb5's
clock-tree database a copy of ``flow/grt_pre.tcl`` moved each buffer above
the leaves that drives two or more clock cells and stands more than 20 um
from their mean location there, level by level; the registers' clock
arrivals were read on placement estimates before and after (wire layer M5),
against the committed hook:

.. list-table::
   :header-rows: 1

   * - hook
     - buffers moved
     - SS skew, 1% to 99%
     - FF skew, 1% to 99%
   * - none (clock-tree database)
     - 0
     - 65.0, 444.1 to 475.6
     - 51.1, 267.2 to 294.6
   * - committed (leaves and wide nets)
     - 68 leaves moved, 3 cut
     - 65.0, 444.6 to 475.9
     - 50.0, 267.2 to 294.5
   * - branch moves, every clock buffer
     - 29 moves
     - 105.1, 426.6 to 518.6
     - 65.3, 257.9 to 311.3
   * - branch moves, gated trees only
     - 14 moves
     - 86.0, 445.2 to 506.5
     - 50.5, 267.8 to 304.0

Moving the branch buffers lengthened the nets above them by as much as it
shortened their own, and the tree that the builder had balanced came apart.
The idea was not taken into the flow. A tree built with the third level at
its leaves' mean, or one that balances at both corners, is the next step.

Floorplan to global routing
===========================

.. list-table::
   :header-rows: 1

   * - stage
     - rb4 (solved outline)
     - rb5 (fixed outline)
   * - die
     - 333.50 x 208.44 um, core at 53.1%
     - 333.94 x 208.71 um, core at 52.9%
   * - floorplan and placement
     - 34 min
     - 22 min
   * - scan stitch
     - 16 chains, 1,866 or 1,867 flops, 1,973 lockup latches, worst hop
       20.6 um
     - 16 chains, 1,866 or 1,867 flops, 1,837 lockup latches, worst hop
       24.2 um
   * - clock tree, after its repair
     - setup -38.15 ps, TNS -1.24 ns, hold +7.34 ps; 1,273 and 4,517 hold
       buffers; 13 min 24 s
     - setup -54.08 ps, TNS -1.62 ns, hold +6.82 ps; 3,395 and 4,252 hold
       buffers; 10 min 37 s
   * - leaves before the global route
     - 48 moved, 5 cut in two; 84 data nets split
     - 68 moved, 3 cut in two; 84 data nets split
   * - global route, after repair
     - 0 overflow; setup -23.1 ps on 200 endpoints; 466 hold buffers;
       25 min 55 s
     - 0 overflow; setup -26.0 ps on 134 endpoints (TNS -6.97 ns); 257 hold
       buffers; 18 min 7 s

The setup figures at global route are the flow's estimate before detailed
routing; route5 and eco6 read -34.2 and +4.5 ps on the extracted block.

Detailed route, ECO and own checks
==================================

Run route6 (``make route``, 12 threads) ended with no violation after six
iterations (65,125, 9,837, 8,693, 323, 20, 0) in 1 h 46 min; the process
peaked at 37.8 GB and the router's own reading at 36.0 GB, with no swap. Run
eco8 (``make gds``: ECO, finishing and GDS, 18 min) read the extracted block
as follows, in ps at the worst corner of the ECO's view:

.. list-table::
   :header-rows: 1

   * - step
     - setup
     - hold
     - clock skew SS / FF
   * - before the swaps
     - -35.8
     - -9.6
     - 79.2 / 55.8
   * - after the RAM leads and skew swaps
     - -35.8
     - -4.2
     - 66.7 / 51.3
   * - after setup, hold and slew swaps
     - -10.2 (5 endpoints)
     - -3.4
     - 66.7 / 51.3

Before any swap the route's leads read 6.1 ps (``u_ram_s3_0``), 8.9 ps
(``u_ram_s2_1``), 15.3 ps (``u_ram_s0_1``) and 19.0 ps (``u_ram_s3_1``) at
the short end and 77.9 ps (``u_ram_s1_1``) at the long end; twelve swaps of
the RAMs' own buffers and delay chains took all twelve into 29.2 to 75.0 ps.
The setup swaps stopped at -10.2 ps on five endpoints of
``u_front.g_lane[3].u_scatter.u_end.g_step[3].digits_in[0]`` and its
neighbours, and the slew step left 13 loads of ``net19310`` (40 loads, a
BUFx10 in SLVT from placement repair) at 307 to 333 ps against the kit's
320 ps: the slew is the wire's, and a net of 40 loads is under the 64 at
which the global-route stage splits a net.

The own checks read rb5's final database (scripts run on it directly, since
the flow's targets would have rebuilt it from the floorplan after the
change below):

- ``scripts/clock_tree.tcl`` on the final extraction: **passes**. Skew
  66.7 ps at SS and 51.6 ps at FF against 75; insertion 442.8 ps mean at SS;
  every RAM lead 29.2 to 75.0 ps.
- ``scripts/layout_figures.tcl``: **passes**. SLVT 7.5% (13,197 of 176,493),
  hold buffers 2.16% of cell area (7,904, 576 of 26,649 um2), outline
  333.936 x 208.710 um (69,695.8 um2), 1.600:1, utilization 56.2%.

Sign-off read the two checks that the ECO's view put in doubt,
``signoff run signoff/dogpf.toml --only slack,electrical`` at commit 65d0c43
on eco8 (41 min, its own output folder; SIGNOFF FAIL, the other checks not
run):

- slack fails: setup -10.2 ps at SS in func, capture, mbist and tap, two
  endpoints, from ``u_front.u_scatter_control.divisor[53]`` to
  ``u_front.g_lane[3].u_scatter.u_end.g_step[3].digits_in[0]``; hold
  +2.8 ps, met.
- electrical fails: 9 to 12 pins of ``net19310`` over the kit's 320 ps in
  every mode, worst 333.5 ps at SS, 335.9 ps at TT and 347.5 ps at FF
  (``_262862_/A2``).

The setup path starts at the scatter divisor, one register that drives every
lane (README, known weaknesses). ``net19310`` is the output of a placement
repair buffer (``place19359``, BUFx10 in SLVT) that carries a combinational
signal to 40 loads; its source was not traced further.
Only a new global route can mend them, for example a split of data nets by
their span as well as by their loads ahead of the global route. The flow's
floorplan therefore went back to the outline solved from the netlist (commit
1343f6a), so that the head of the repository is route5 with the ECO of this
rebuild, signed off in run so8. Rebuild rb5's databases stay in the build
cache, and the fixed outline stays open in the pending list.

.. image:: layout-route-rb5.png

The picture is eco8's final database on the fixed outline
(``scripts/layout_picture.py`` on its ``6_final.def``).

Sign-off run so8 (route5 with this ECO)
=======================================

``make -k -j2 signoff`` from a clean clone of commit 1343f6a, whose build
folder was a copy of rb4's cache up to route5, built the ECO (run eco9: the
same 834 swaps as trial eco7d), finishing and GDS, and ended **SIGNOFF PASS**
(28 checks pass; frozen, antenna, rebuilt, levels, faults and record not
applicable). Setup +0.2 ps in capture and tap at SS (``u_mbist.busy`` to
``u_ram_s3_0``'s ``wd_in[26]``) and +4.6 ps in func; hold +4.9 ps at FF;
port-register skew 27.4 ps; clock slew 37.3 ps at TT; worst slew 291.4 ps at
SS; drop 1.07% (6.75 mV) at 156.0 mW. Own checks: clock tree fails on skew at
FF only (67.3 ps at SS, 86.6 ps at FF, insertion 445.4 ps mean, every RAM
lead 37.3 to 65.9 ps); layout figures fail on the outline only (SLVT 7.3%,
hold buffers 2.35%); chains, shift, BIST through the TAP (2,857 cycles) and
the four-state check pass. The run took from 09:47 to 12:27 beside the views,
the partial sign-off of eco8 and a CI run.
