=====================================
Detailed-route memory of the flat block
=====================================

Run route3 peaked at 47.7 GB in detailed routing at 12 threads (48.9 GB for
the whole step) and finished only because the machine had a 40 GB swap file
that is not part of the project. A machine of this kind has 48 GB and no swap,
so ``make signoff`` could not rebuild the routed block from a clean checkout.

Where the memory goes
=====================

The router's own lines in route3's ``5_2_route.log`` show that nothing before
the first iteration holds much:

.. list-table::
   :header-rows: 1

   * - step
     - resident after it
   * - pin access
     - 2.7 GB
   * - guides
     - 3.4 GB
   * - track assignment
     - 5.4 GB
   * - iteration 0 at 10%, 20%, 30%
     - 22.9, 40.4, 44.6 GB
   * - iteration 0 end, peak
     - 44.1 GB, 47.7 GB
   * - iteration 5 end (20 violations left)
     - 41.6 GB

The memory rises within the first quarter of iteration 0 and then stays, even
when the last iterations route a handful of boxes. We read the router's source
(OpenROAD ``FlexDR::optimizationFlow``): iteration 0 cuts the die into workers
of 7 x 7 global-routing tiles, sorts them into four checkerboard classes, and
runs each class in batches of up to 1,024 workers. Every worker of a batch is
kept, with its routing grid, until the whole batch ends. Each worker's grid
covers its box plus 2 um on every side. On the global router's 0.57 um tiles
a worker is 4 x 4 um and its grid 8 x 8 um, a class holds 1,113 workers, so a
batch of 1,024 covers about 23% of the die four times over. That is the first
quarter of iteration 0 in the table, and it does not depend on the thread
count (route1 held more at 6 threads than route3 at 12).

Two probes on route3's ``5_1_grt.odb`` tested this, each stopped after the
router's first two iterations (``-droute_end_iter 1``):

- Allocator. With ``MALLOC_ARENA_MAX=2`` at 12 threads the memory rose as
  before (21.9 GB at 10% of iteration 0 against 22.9 GB, 33.7 GB before 20%).
  The memory is held by live workers, not by the allocator's arenas. We
  stopped the probe at 33.7 GB, because other jobs needed the machine.
- Tile size. With the tile grid set to 1.14 um before the route (twice the
  global router's step, so that every guide edge stays on a tile edge), a
  worker is 8 x 8 um with a 12 x 12 um grid and a class holds 278 workers, so
  a batch covers a quarter of the die 2.25 times over.

.. list-table::
   :header-rows: 1

   * - figure
     - route3, 0.57 um tiles, 12 threads
     - probe, 1.14 um tiles, 10 threads
   * - iteration 0 peak
     - 47.7 GB
     - 32.9 GB
   * - iteration 1 highest reading (90%)
     - 46.3 GB
     - 34.4 GB
   * - iteration 0 violations at its end
     - 63,470
     - 64,000
   * - iteration 0 CPU time
     - 5 h 50 min
     - 5 h 36 min
   * - iteration 1 violations at 90%
     - 19,749
     - 21,681

The probe ran beside other jobs on a shared machine, so its elapsed times
(43 minutes for iteration 0 against 35) are not comparable. The CPU time and
the violation counts are.

Fix
===

``flow/route_pre.tcl`` runs before the detailed route (the Makefile passes it
as ``PRE_DETAIL_ROUTE_TCL``) and sets the tile grid to twice the global
router's step. The detailed route of the rebuilt block runs with it and no
swap. Its peak and result are recorded in the run table when it completes.

What was not done
=================

- The probe stopped after two iterations, so the full route's peak and its
  final violations with the larger tiles are not yet measured.
- Tiles of three times the step would cut the peak further by the same
  arithmetic, but make each worker's maze larger. They were not tried.
- The swap file that route3 needed has been removed from the machine, so the
  rebuilt route runs without swap.
