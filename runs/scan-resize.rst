=========================================================
Scan flops in resizing, and the scan-enable tree (scan3)
=========================================================

Every flop of the clk domain is an SDFH, and until this run the flow kept
``SDF*`` in its don't-use list, so no repair step could size a flop. The
scan-enable tree was built at the scan swap in name order. We found why
resizing scan flops had stalled placement, freed the scan flops for sizing,
and now build the scan-enable tree on the global placement. All runs below
used ``NUM_CORES=4`` except the reference placement, which ran at 8 threads.

Cause
=====

Timing-driven global placement starts with ``remove_buffers``, which also
took out the 963 buffers of the scan-enable tree. ``scan_en`` was then one
net of 29,856 pins (29,796 SE pins of scan flops and 60 of clock gates) when
the placer's first timing-driven iteration ran ``repair_design``. Each time
the resizer swaps the master of an instance, it marks every net on that
instance for a new parasitic estimate, and it estimates them again before
the next net is repaired. Once SDFH could be sized, every resized flop cost a
new Steiner tree and pi model of the 29,856-pin ``scan_en`` net.

With ``SDF*`` simply removed from the list (run free1), the placer reached
its first timing-driven iteration and printed nothing more for 22 minutes,
until we stopped it::

   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
   [INFO GPL-0101]    Iter: 248, overflow: 0.633, keep resizer changes at: 1, HPWL: 716381328
           0 |     +0.0% |       0 |       0 |             0 |    150254

The reference placement spent 15 minutes on the whole of global placement.
Every stack sample of the stopped process was in the parasitic update
(``RepairDesign::repairNet``, ``EstimateParasitics::updateParasitics``,
``SteinerTreeBuilder::makeSteinerTree``, ``primDijkstra`` and a recursion of
``ReduceToPi::reducePiDfs`` deeper than 40 frames).

We then repeated the placer's repair alone on the global placement of the
reference run, after ``remove_buffers``, in three variants:

.. list-table::
   :header-rows: 1

   * - variant
     - scan_en
     - repair_design
     - scan flops resized
     - instances resized
     - buffers inserted
   * - SDF* not usable
     - one net of 29,856 pins
     - 170 s
     - 0
     - 334
     - 12,081 (+6.2% area)
   * - SDF* usable
     - one net of 29,856 pins
     - stopped after 900 s, 104,000 of 150,000 drivers done
     - not read
     - not read
     - not read
   * - SDF* usable
     - tree of fanout 32 by location
     - 281 s
     - 961
     - 1,295
     - 5,208 (+3.7% area)

The slow repair is therefore the flat ``scan_en`` net. We also checked the
other suspects:

- The clock net has as many pins, but it is an ideal clock before the tree
  and is not estimated, as the third variant shows.
- The SI pin looped to the flop's own QN is only one more load on a net of a
  few pins, and ``Floating nets`` stays empty after the resize step.
- Each Vt has SDFHx1 to SDFHx4, all with QN only, so they are equivalent
  cells of one another and of nothing else. The four plain flops of the TAP
  and the synchronizers (DFFHQNx1) kept their masters in every step, and no
  DFF became an SDF cell.
- Yosys's flop mapping takes no SDF cell for a plain flop, with or without
  ``SDF*`` in the list (DFFHQNx1 for a rising edge, DFFHQx4 unless it is
  excluded). Synthesis with either list gave the same 162,283 cells. The
  reference netlist, synthesized earlier from the same inputs, has 161,605
  cells, so our placement ran on a netlist 0.4% larger in cell count and 0.2%
  in area after floorplan repair, with the same die.

Fix
===

- ``SDF*`` is out of the don't-use list. The entries ``*x1p*``, ``*xp*``,
  ``ICG*`` and ``DFFHQx4*`` stay, so synthesis still maps every rising-edge
  flop to a DFFHQN, which the scan swap replaces.
- The scan swap still builds a name-order tree, and now holds its nets
  (``dont_touch``). ``remove_buffers`` then keeps it (14,151 buffers removed
  against 15,114 before), the placer's repair leaves it alone, and no net
  of scan_en is larger than 32 pins while flops are sized.
- ``flow/scan_enable.tcl``, the new ``POST_GLOBAL_PLACE_TCL``, releases and
  removes that tree and builds one on the global placement. It cuts the sinks
  across the longer side of their bounding box until every leaf has at most
  32, puts a BUFx4 at each leaf's centroid, and does the same for the leaf
  buffers. The port buffer stays as the root. The names stay
  ``scan_enable_buffer_LEVEL_INDEX`` and ``scan_enable_LEVEL_INDEX``. The new
  nets are not held, so the resize step can repair them, and detailed
  placement legalizes the buffers.

::

   Scan-enable tree: 970 buffers removed, 29796 scan flops, 60 clock gates, 0 other loads
   Scan-enable level 0: 933 buffers
   Scan-enable level 1: 30 buffers
   Scan-enable tree: 963 buffers in 2 levels, 30 loads on net464

Placement
=========

The reference is the last placement of the main flow (run route3's
floorplan, ``SDF*`` not usable, 8 threads). Run scan3 is this branch from
synthesis on, 4 threads. Slacks are those that each step prints, against the
flow constraints at SS with placement parasitics.

.. list-table::
   :header-rows: 1

   * - step
     - reference
     - scan3
   * - 3_1 global placement without pins
     - 14 s
     - 13 s
   * - 3_2 pin placement
     - 13 s
     - 13 s
   * - 3_3 global placement
     - 15 min 16 s (placer 730 s)
     - 15 min 45 s (placer 761 s)
   * - 3_4 resize
     - 5 min 14 s (repair_design 55 s)
     - 4 min 55 s (repair_design 57 s)
   * - 3_5 detailed placement and stitch
     - 5 min 54 s
     - 5 min 39 s
   * - resized by the placer's repair (two iterations)
     - 262 and 10 instances, 0 flops
     - 901 and 89 instances
   * - buffers inserted by the placer's repair
     - 6,706 and 524
     - 3,723 and 590
   * - scan flops not SDFHx1 LVT after 3_3, 3_4
     - 0, 0
     - 630, 636
   * - WNS after 3_3, 3_4, 3_5 (ps)
     - -9.95, -9.95, -15.69
     - -17.20, -17.20, -14.64
   * - TNS after 3_3, 3_4, 3_5 (ps)
     - -52.8, -52.8, -67.8
     - -52.0, -52.0, -56.4
   * - lockup latches, worst hop
     - 1,978, 24.4 um (stitch log)
     - 1,770, 20.2 um (chain check)

The 636 sized flops after the resize step are 409 SDFHx2 (390 of them RVT),
142 SDFHx3 and 85 SDFHx4. The flow check, the floorplan check (53.9%
utilization, 29,796 SDFH, every SE on scan_en through buffers) and the chain
check (lengths 1,862 to 1,863) pass on the scan3 database.

Scan-enable timing
------------------

Sign-off's early run passes sdc, constrained, exceptions and the tap rule on
both databases, and fails lock on both because the locked limits file differs
from the lock. It computes no slack, so we timed the scan-enable paths
ourselves in the shift constraints (both corners, ideal clocks, placement
parasitics). In capture mode ``scan_en`` is held at 0 and has no path.

.. list-table::
   :header-rows: 1

   * - shift mode, placed
     - reference
     - scan3
   * - buffers from scan_en to the deepest SE
     - 13 (resizer's tree, fanout up to 77)
     - 6 (port buffer, three resize buffers, two tree levels)
   * - latest SE arrival at SS
     - 5,342.5 ps
     - 4,637.1 ps
   * - SE setup slack at SS
     - 4,572.7 ps
     - 5,248.0 ps
   * - SE hold slack at FF
     - 29.1 ps
     - 128.0 ps
   * - spread of SE arrival at SS
     - 4,078 to 5,343 ps
     - 4,314 to 4,644 ps

Clock-tree stage
================

We ran the clock-tree stage on the scan3 placement with the hooks of variant
bal4 (runs/cts-skew-trials.rst), which ran on the placement of run route3
with ``SDF*`` not usable. The setup repair after the tree now sizes flops
and takes as long as before:

.. list-table::
   :header-rows: 1

   * - setup repair after the tree
     - bal4 (route3 placement)
     - scan3
   * - runtime
     - 442 s
     - 439 s
   * - endpoints failing at the start
     - 5,019
     - 847
   * - instances resized
     - 2,038 (172 up, 1,866 Vt), no flop
     - 1,436 (485 up, 951 Vt), flops not counted
   * - WNS, TNS at the end
     - -29.2 ps, -8.9 ns
     - -323.5 ps, -73.7 ns

The stage failed for another reason. Group balancing left one group at its
unpadded mean in every round::

   Group balancing round 0: target 672 ps, group means 316 to 672 ps
   Group balancing round 3: target 672 ps, group means 316 to 707 ps

Setup repair then stopped at ``u_mbist.done`` (-323.5 ps), and hold repair
started at 20,233 failing endpoints, against 5,602 in bal4. We stopped the
stage in hold repair (iteration 1,810, -245 ps), so it wrote no database and
the number of flops that the setup repair sized was not read. Which group
kept its mean, and why, was not found. The balancing runs before the stage's
own repair, so that repair did not cause it. The builder made another tree on
the new placement (125 of its delay buffers taken out, against 107), and
whether the sized flops or the new netlist changed it was not separated.

Not run
=======

- A reference placement of the re-synthesized netlist with ``SDF*`` not
  usable, so the placement figures above mix the change with a slightly
  different netlist and thread count.
- A complete clock-tree stage on the scan3 placement, and so routing,
  sign-off timing and the shift simulation on a database with sized flops.
- The die is still sized without the scan-enable buffers. Counting its 963
  BUFx4 (98 um2) would make the die one row taller (208.98 um against
  208.71 um) and move the bump points of the power sources.
