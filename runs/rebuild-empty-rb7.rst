=====================================================================
Rebuild from an empty build folder up to the detailed route (rb7)
=====================================================================

Sign-off run so10 read stages that its build folder already held, with
matching content stamps (README, Targets and results). Rebuild rb7 asks
whether the committed files make the same layout again: ``make route`` from a
clean clone of commit a3c4aa5 whose ``build`` link named an empty folder, on
the machine of rb5 (15 cores, 48 GB, no swap), at the flow's fixed thread
counts (8, and 12 in detailed routing), beside the local CI run of the same
commit for its first half hour. The chain beyond the detailed route (routed
ECO, swaps, GDS, sign-off: about 3 h 30 min) was not run. Stage times:
synthesis 5 min, floorplan 4 min, placement 28 min (beside the CI run),
clock tree 11 min, global route 18 min, detailed route 1 h 36 min; 2 h 42 min
in all (20:40 to 23:22).

Each stage's result was compared with the one in the cache that so10 read:
byte for byte where the files allowed it, and otherwise by an OpenROAD
session that listed every instance (name, master, location, orientation) and
every net (name and sorted pins) of both databases, sorted and compared the
lists. Routed wires were compared only by the router's totals.

.. list-table::
   :header-rows: 1

   * - stage
     - rb7 against the cache of rb5
   * - synthesis (``1_2_yosys.v``)
     - identical once the clone's path in the source attributes is replaced
       (``/work/rb7/`` for ``/work/rb6/``)
   * - floorplan (``2_floorplan.odb``)
     - byte-identical
   * - placement (``3_place.odb``)
     - byte-identical
   * - clock tree (``4_cts.odb``)
     - 73,717 bytes differ in a file of the same size; all 184,855 instances
       and 173,891 nets identical in the listing; setup -54.08 ps, TNS
       -1.62 ns, hold +6.82 ps, 3,395 and 4,252 hold buffers in both logs
   * - global route (``5_1_grt.odb``, ``route.guide``)
     - all 185,323 instances and 174,359 nets identical in the listing (122
       buffers on 68 nets, 4 repair buffers, 257 hold buffers in both); the
       guides differ on 3,972 diff lines of 2,246,564, and the global route's
       wire is 1,478,377 um against 1,478,379 um
   * - detailed route (``5_route.odb``)
     - all 413,162 instances (with fill and taps) and 174,359 nets identical
       in the listing; the wires differ: see below

Detailed route
==============

.. list-table::
   :header-rows: 1

   * - figure
     - route6 (the cache, read by eco10 and so10)
     - rb7
   * - violations after each pass
     - 65,125, 9,837, 8,693, 323, 20, 0
     - 65,505, 9,464, 8,667, 267, 0
   * - wire length, vias
     - 1,164,599 um, 1,874,129
     - 1,164,671 um, 1,873,575
   * - router's time, process time, process peak
     - 1 h 38 min 41 s, 1 h 45 min 42 s, 37.8 GB
     - 1 h 28 min 39 s, 1 h 35 min 38 s, 38.0 GB

Findings
========

- Synthesis, floorplan, placement and clock tree are made again exactly from
  the committed files. The clock-tree database differs in bytes but not in
  any instance, place or connection that the listing reads.
- The global route is not repeated exactly at the flow's thread count: the same netlist
  and places, but about 0.1% of the guide lines differ. The cause was not
  read. The detailed route therefore differs too, although it reached 0
  violations one pass sooner, within the machine, with the same cells.
- The routed ECO and sign-off were not run on rb7's route. The
  ECO picks the nets to split and the swaps from the extracted route, so
  its result may differ from eco10's, whose setup margin at sign-off is
  +5.0 ps.
- The comparison session is not committed. Its listing of net wire length
  printed a pointer rather than the length, so no wire was compared net by
  net.
