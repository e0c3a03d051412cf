======================================================
Release 1.1: the block built and signed off in one run
======================================================

Release 1.0 went out SIGNOFF FAIL (so4), and the head's SIGNOFF PASS (so10)
read a build folder that already held every stage. For release 1.1 the flow
was changed so that one ``make -k -j2 signoff`` builds the signed-off block
from an empty build folder: the ORFS makes run serially, the clock-tree stage
repeats, the wide nets that the routed ECO used to split are split before the
global route, the scan stitch sees the region taps, and the block carries
spare cells. All of these are in commit 10df1eb. This note gives the trials
behind each change and then release run r11.

Parallel make
=============

``make -k -j2 signoff`` from an empty folder failed in synthesis after 10
minutes: ``do-1_synth`` could not read ``1_2_yosys.v`` while Yosys was still
running ABC. Each stage rule hands several ORFS goals to one sub-make, and
under ``-j2`` that sub-make joined the caller's job server and ran goals side
by side. Every ORFS make now gets ``-j1``, and make says so:

.. code-block:: text

   make[1]: warning: -j1 forced in submake: resetting jobserver mode.

``make -j2 synth`` from an empty folder (clone of the flow change, run j2)
passed in 689 s. ``make -j2 grt`` (r12) and ``make -k -j2 signoff`` (r11)
below ran from empty folders too.

Repeatability
=============

Rebuild rb7 had found the same placement as rb5 but a clock-tree database that
differed in 73,717 bytes and global-route guides that differed on 3,972 of
2,246,564 lines. Each step was run twice from one input at the flow's 8
threads, in folders of their own:

.. list-table::
   :header-rows: 1

   * - trial
     - input
     - result
   * - c1, c2: clock tree
     - rb5's ``3_place.odb``
     - 29,099 bytes differ. A listing of every instance (id, name, master,
       place) and net (id, name, pins in order) differs only in the ids of
       delay buffers of the group balancing and of the hold buffers made after
       them; sorted by name the listings are the same.
   * - g1, g2: global route
     - rb5's ``4_cts.odb``
     - ``route.guide`` identical in both and identical to rb5's (2,246,565
       lines). The listings of the two databases are identical, ids included.
       The files still differ from byte 999,625 on, in the access-point
       lists that pin access writes at the start of the stage (the two files
       are 187,200,820 and 187,200,852 bytes).
   * - c3, c4: clock tree after the fix
     - rb5's ``3_place.odb``
     - byte-identical ``4_cts.odb`` and ``4_cts.sdc``

The cause was in ``flow/cts_post.tcl``. The group balancing sorted the
children of each clock group with ``lsort -unique`` on their database
handles, which sort by address, so the padding buffers were made in another
order from run to run and got other ids. The global route takes nets in the
order of their ids, so its guides moved. The children are now ordered by
name. The global route itself repeats from one clock-tree database at 8
threads, so no step had to be pinned to fewer threads, at no cost in time.
The access-point lists that differ between g1 and g2 do not reach the guides;
the detailed route computes its own pin access, and whether it repeats from
two such databases was not run (a second detailed route does not fit beside
a first in memory).

Wide nets before the global route
=================================

The routed ECO of eco10 found two data nets whose routed wire failed the
slew limit, split them and routed the whole block again (1 h 47 min):

.. code-block:: text

   ECO route: net net19310 (BUFx10_ASAP7_75t_L, 40 loads, worst 334.4 ps at TT): 22 loads around (164.39, 58.64) take a BUFx10_ASAP7_75t_L
   ECO route: net net19988 (BUFx5_ASAP7_75t_L, 36 loads, worst 281.6 ps at TT): 18 loads around (177.27, 45.54) take a BUFx5_ASAP7_75t_L

On rb5's clock-tree database neither net stands out before routing. With
placement parasitics their worst load slews are 143 ps and 161 ps across
the slow and fast corners (ranks 2,481 and 1,144 of the 9,267 signal nets
with a load over 100 ps), and global-route repair had passed
both under its 240 ps aim. By size they are 40 loads over a box of 63.7 um
half perimeter and 36 loads over 59.2 um. ``flow/grt_pre.tcl`` therefore
splits every data net of 32 loads or more whose loads spread over 55 um, as
well as every net over 64 loads. On rb5's clock-tree database (trial gt) that
is 160 nets, both of the above among them:

.. code-block:: text

   Wide net: net19988 (BUFx5_ASAP7_75t_L, 36 loads): wide_net_buffer_9433955 (BUFx5_ASAP7_75t_L) drives the 18 farthest at (166.61, 51.24)
   Wide net: net19310 (BUFx10_ASAP7_75t_L, 40 loads): wide_net_buffer_9933960 (BUFx10_ASAP7_75t_L) drives the 20 farthest at (167.02, 51.62)
   Wide net: 160 data nets split, of over 64 loads or of 32 loads over 55.0 um

The ECO's split stays as a guard. What it found on r11 is given below.

Lockup latches at region taps
=============================

The stitch took every ungated register for one clock group, while the clock
tree hangs the ungated registers of each of the 12 regions on a tap of their
own (design review DR28). The stitch now gives an ungated flop the tap of its
region as its group and keeps it on the flop as the property
``clock_group``, with the same property on a lockup latch whose launch flop
is ungated. The clock-tree stage hangs each register on the tap that the
property names, and falls back to the region of its place only where there is
none. The region grid is one procedure, ``flow/clock_grid.tcl``, for both.

The chain check now traces every chain cell's clock on the database as built
to its gate or region tap and judges every hop: the same group, or exactly
one lockup latch clocked from the launch flop's group.

.. list-table::
   :header-rows: 1

   * - database
     - latches
     - crossings between region taps
     - crossings without a latch
     - latches on another clock than the launch
   * - eco10 (signed off by so10)
     - 1,837
     - 19
     - 19, check fails
     - 3, check fails
   * - trial st: the new stitch and clock-tree hooks on rb5's placement
     - 1,845
     - 6
     - 0, check passes
     - 0

The branch fault of ``scan_fault.tcl`` takes one latch between two groups out
of a copy, and the check fails on it.

Spare cells
===========

``flow/spare_cells.tcl`` places 40 groups on an 8 x 5 grid over the core
(pitch 41.2 x 40.9 um), each of NAND2x1, NOR2x1, INVx1, BUFx2, AO22x1 (the kit
has no 2:1 mux), SDFHx1 and a TIELOx1 on every input, RVT, 280 cells and 33.2
um2. They are placed after the stitch and legalized with its latches, so the
global placement is the same as without them. The cells and their tie nets
are dont-touch, and since ``global_connect`` passes over dont-touch cells the
script connects their supply pins itself.

Release run r11
===============

Release run r11 is ``make -k -j2 signoff`` from a clean clone of commit
10df1eb whose ``build`` link named an empty folder, on a machine of 15 cores
and 48 GB with no swap, at the flow's thread counts (8, and 12 in detailed
routing). It started at 01:14:52. The clone was moved forward to the later
commits of the checks and documents while the layout stages ran; none of
them changes a file that a stage reads, so no stamp changed. Rebuild r12 ran
``make -j2 grt`` from another empty folder at the same time, to compare.

Stage times and peaks are those of the ORFS logs (elapsed time and the
process's peak memory).

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - peak
     - r12 against r11
   * - synthesis (Yosys twice, then the database)
     - 4 min 44 s
     - 1.0 GB
     - ``1_2_yosys.v`` identical but for the clone's path; ``1_synth.odb``
       byte-identical
   * - floorplan
     - 3 min 0 s
     - 1.7 GB
     - byte-identical
   * - placement (global placement 14 min 30 s, repair 4 min 34 s, detailed
       placement with the stitch and spares 6 min 8 s)
     - 25 min 38 s
     - 2.9 GB
     - byte-identical
   * - clock tree
     - 11 min 36 s
     - 3.1 GB
     - byte-identical
   * - global route with its repair
     - 20 min 48 s
     - 5.6 GB
     - ``route.guide`` identical (2,249,450 lines), and the listings of the
       two databases identical, ids included (185,763 instances, 174,554
       nets); the files are 4 bytes apart in size (access points)
   * - detailed route and fill (0 violations after 9 passes: 64,934, 9,993,
       8,884, 397, 50, 2, 1, 1, 0; 1,165,439 um, 1,876,198 vias)
     - 1 h 50 min 53 s
     - 35.9 GB
     - not run for r12
   * - routed ECO, guard split (``plan of 0 splits written``, the routed
       database taken as it is)
     - 2 min 41 s
     - not logged
     - not run
   * - threshold and clock swaps, applied
     - 5 min 44 s (a first try stopped after 3 min 55 s, see below)
     - not logged
     - not run
   * - finishing: fill, final report and extraction, GDS
     - 9 min 41 s
     - 6.3 GB
     - not run

The stitch of r11 put 1,845 lockup latches on the 16 chains (1,837 on eco10)
and the spare cells landed with a worst reach of 40.7 um:

.. code-block:: text

   Scan stitch: 29860 flops in 16 chains, 1845 lockup latches, 23 flops reordered for long hops, 34 end flops drawn in, worst hop 24.2 um
   Spare cells: 40 groups of 7 cells, 280 cells, 33.2 um2, pitch 41.2 x 40.9 um, worst reach 40.7 um
   Wide net: 160 data nets split, of over 64 loads or of 32 loads over 55.0 um

Floorplan and global placement are also byte-identical to those of rebuild
rb5, since the spare cells and the stitch's groups come after global
placement. At the clock tree setup read -53.8 ps (TNS -1.65 ns) and hold +6.8 ps, as on
rb7 (-54.1 ps, +6.8 ps). After the global route and its repair setup read
-21.6 ps on 229 endpoints with no overflow, against -26.0 ps on 134 for rb5.

The routed ECO's guard found no net to split, so the block was routed once:

.. code-block:: text

   ECO route: plan of 0 splits written
   ECO route: no net to split; the routed database is taken as it is

The first try of the swaps stopped on a spare flop, whose clock pin is tied
low and so has no clock arrival:

.. code-block:: text

   [ERROR FLW-0917] ECO clock skew: no clk arrival at spare_0_0_flop/CLK

Commit d111969 leaves such a flop out of the ECO's registers, as the own
clock-tree check does. It changes only ``flow/eco.tcl``, so the same ``make
-k -j2 signoff`` was started again in the same folder at 04:22:20 and rebuilt
only the swaps and what follows them; every earlier stage kept its stamp. The
run is therefore one make from an empty folder with one restart, not a
single uninterrupted one. From the start to the GDS took 3 h 23 min 35 s
(01:14:52 to 04:38:27), the failed try and the restart's 2 min 39 s
included.

The ECO's state after its hold swaps read -1,431.6 ps of setup again (TNS
-38,815 ns). The path report that ``flow/eco.tcl`` now prints at such a
reading gave the worst path of every group as met at that moment (+0.1 ps in
``clk``, from ``mass6[67]`` to ``acc_high[128]``; +59.4 ps from ``rst_n`` to
``oc_valid``), and the next setup pass found 42 endpoints under its margin and
none near -1,400 ps. The summary is stale after the swaps that the ECO makes
in the database itself (design review DR47). The swaps ended at +5.3 ps of
setup and +4.4 ps of hold in the ECO's view, with 440 cells slowed for hold
9 clock cells swapped for the RAM leads and 3 for skew, 696 cells in all.

After the GDS the make had both of its two jobs on own checks (the shift and
BIST simulations compile for about ten minutes each), and sign-off, the
longest step, waited for a free job. At 04:48 the make was stopped and
started again with the same command, which put sign-off first; the own
checks ran again beside it. The chain check's swap fault then failed to
run, because it picked ``spare_0_0_flop`` first in name order and the
database refuses to rewire a dont-touch cell:

.. code-block:: text

   [ERROR ODB-0370] Attempt to disconnect term SI of dont_touch instance spare_0_0_flop

Commit aa5da11 leaves the spare flops out of that fault. ``make -k
final-chains`` of that commit was run on a copy of r11's build folder whose
``6_final.odb`` is byte-identical to r11's, and passed: the check passes on
the database, and fails on the swap and branch faults.

Sign-off ran from 04:47:34 for 1 h 33 min and ended SIGNOFF PASS:

.. code-block:: text

   PASS  slack        105 of 105 items passed, 3088 s
   PASS  routing      6 of 6 items passed, 5423 s
   SIGNOFF PASS dogpf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - so10 (eco10)
     - r11
   * - setup, worst over modes and corners
     - +5.0 ps
     - +5.3 ps (``divisor[78]`` to lane 2's ``g_step[4]``, SS)
   * - hold
     - +5.3 ps
     - +5.5 ps (FF)
   * - worst slew
     - 280.9 ps
     - 299.5 ps
   * - clock slew at TT, port skew
     - 37.9 ps, 21.1 ps
     - 38.3 ps, 22.4 ps
   * - IR drop, power
     - 1.06%, 155.5 mW
     - 1.06%, 155.6 mW
   * - own skew SS and FF, insertion
     - 67.7, 52.2, 432.4 ps
     - 64.9, 55.3, 447.6 ps
   * - lockup latches
     - 1,837 (19 hops without one)
     - 1,845 (none without one)
   * - utilization (own check)
     - 56.2%
     - 56.3%

``make views`` on a copy of r11's build folder took 53 min (the references
of 15 mode and corner sessions included); every read-back passed, and
``make views-fault`` failed every read-back on its spoilt copy. Sign-off's
timing run chose the same reference registers as the views in func at every
corner and in shift at SS and TT; the other pairs were not compared.

What was not run: r12's detailed route, a run of the release commit without
restarts, and the sign-off of a second rebuild.

