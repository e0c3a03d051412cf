==========================================================
Clock-skew ECO and routed-ECO trials on route4 (eco5, so6)
==========================================================

Run eco5 is ``make gds`` of commit 12bf3ba on route4's database (rebuild rb3,
RTL 5372191): ``flow/eco.tcl`` and ``flow/eco_apply.tcl``, the finishing step
and GDS, at 8 threads. Run so6 is ``make -k -j2 signoff`` from a clean clone of
that commit whose build folder links to the cache that holds rb3, route4 and
eco5, so that no layout stage was built again. The trials of
``flow/eco_route.tcl`` (``make eco-route``) ran before eco5 on the same
database and were stopped; nothing reads their results.

What changed in the ECO stage
=============================

- **Net names before extraction.** The ECO view of eco3 and eco4 read the
  routed block's parasitics from a SPEF file in which 519 nets of the clock
  hooks share a name with the instance that drives them. The timer took those
  nets' nodes for the instance's pins (STA-1652, over 1,000 warnings) and left
  the nets unextracted, so the clock taps, delay cells and enable cells
  timed with no wire. ``flow/eco.tcl`` now renames them with the suffix
  ``_net`` before it extracts, as ``flow/eco_apply.tcl`` already did in the
  database that it writes. With the wires counted, the view's setup before the
  swaps read -22.39 ps instead of -18.67 ps.
- **Clock skew by flavour swaps** (the specification's skew target of 8% of
  the period, 75 ps, at SS and FF). Each round reads the late clock arrival of
  the 31,837 clk registers at both corners, finds the 68 ps window that leaves
  the fewest outside, and for each register outside it swaps the highest cell
  of its clock path whose registers all stay inside the window after a step of
  6 ps at SS and 4 ps at FF: one flavour faster for a late register, one slower
  for an early one. A path with a cell chosen in the round waits for the next.
  Cells above a RAM's clock pin stay as they are, so that the RAM leads hold.
  A trial on the unrenamed view first chose every cell of a path in one round
  (15 leaf buffers of ``clock_gate_lane2_r3`` at once), and was stopped and
  mended before eco5.
- **Slew.** A trial that also made the drivers further up ``net20112``'s input
  faster, over four rounds (``place20166``, an AOI21 and an OR4 after the
  driver ``place20161``), left its 15 loads over 300 ps where they were: the
  slew is the wire's. The step swaps only a net's own driver again.

Run eco5 (ECO view, slow and fast corners, ps)
==============================================

::

    ECO: 519 nets renamed that shared a name with an instance
    ECO before:                     setup -22.39 (TNS -523.83), hold -2.64
    ECO clock skew round 0: slow 100.1 ps, fast 74.0 ps over 31837 registers (6 cells)
    ECO clock skew round 1: slow  87.1 ps, fast 66.4 ps (3 cells)
    ECO clock skew round 2: slow  71.8 ps, fast 62.9 ps (3 cells)
    ECO clock skew round 3: slow  66.9 ps, fast 60.3 ps
    ECO clock skew: 12 clock cells swapped
    ECO after the clock skew swaps: setup -22.48 (TNS -433.75), hold -0.22
    ECO after setup swaps:          setup +10.86, hold -0.22
    ECO: 421 cells slowed for hold
    ECO after the second setup swaps: setup +10.86, hold +6.88
    ECO slew: 19 load pins over 300 ps, 1 of 1 drivers made faster
    ECO slew: still over 300 ps: _208081_/B 308.51 (15 loads of net20112, 301.91 to 308.51)
    ECO: 704 instances change flavour (R to SL: 154, L to SL: 122, L to R: 423, SL to L: 4, R to L: 1)
    ECO apply: 704 swaps, 174451 nets keep their wires

The clock cells swapped: ``clkbuf_4_13_0_clk``, ``clkbuf_4_7_0_clk``,
``clkbuf_4_6_0_clk`` (BUFx12f, slower), ``clkbuf_4_10_0_clk`` (faster), the
delay cells of ``clock_gate_lane3_r7``, ``clock_gate_lane0_r10`` (two) and
``clock_gate_15`` (slower) and of ``clock_gate_core_r5`` (two, faster), the
gate ``clock_gate_lane3_r7`` and its first buffer ``clkbuf_0_clock_gate_lane3_r7_clock``
(slower). The finishing step read 1.29% static drop on VDD and 1.26% on VSS at
306 mW (its own power estimate; sign-off's IR figure is in so6). Elapsed: 19
minutes for the ECO, finishing and GDS.

Routed-ECO trials (``flow/eco_route.tcl``), stopped
===================================================

The trial reads route4's database at TT, extracts it, and finds the clock pins
over 50 ps and the data nets with a load over 280 ps:

::

    ECO clock: 23 register clock pins over 50.0 ps at TT
    ECO clock: clkbuf_1_0__f_clock_tap_r3 (BUFx8, 6 registers, worst 75.9 ps) moves 39.4 um to (271.87, 40.14), with 1 dummy loads
    ECO clock: clkbuf_3_7__f_clock_gate_43_clock (BUFx8, 10 registers, worst 63.8 ps) moves 47.9 um to (304.68, 27.41), with 1 dummy loads
    ECO clock: clkbuf_3_6__f_clock_gate_43_clock (BUFx8, 8 registers, worst 51.5 ps) moves 47.9 um to (302.75, 24.13), with 1 dummy loads
    ECO slew: net net20112 (BUFx10, 89 loads, worst 312.9 ps at TT): 45 far loads take a BUFx10
    ECO slew: net net18384 (BUFx10, 69 loads, worst 296.1 ps at TT): 35 far loads take a BUFx10
    ECO slew: net net20986 (BUFx6f, 32 loads, worst 280.7 ps at TT): 16 far loads take a BUFx6f
    ECO: 11 nets to route again

Each of the three leaves had its buffer on one side of a RAM (``u_ram_s3_0``
or ``u_ram_s3_1``) and its registers on the other. The legalizer placed the
six moved cells and three new buffers within 0.5 um of their targets with every
other cell locked. The detailed router, started on the routed block in that
new session, routed the whole block from its guides over the wires already
there:

.. list-table::
   :header-rows: 1

   * - trial
     - guides
     - first pass
     - outcome
   * - 1
     - every net, the global router's 0.57 um tiles
     - 30 GB after 5 minutes, no progress line yet
     - stopped
   * - 2
     - every net (1.7 million guides), tiles of 1.14 um
     - 0 violations at 10% and 20%, then 1,807,636 at 30% (5 min 22 s, 41.6 GB)
     - stopped
   * - 3
     - the 11 changed nets only (1,003 guides), tiles of 1.14 um
     - 1,807,653 violations at 30% (5 min 16 s, 41.3 GB)
     - stopped

The third trial shows that the violations come from the wires already there,
not from the nets to route. Each trial was stopped with under 5 GB of the
machine's 48 GB left.

The cause was the extraction in the same session: extraction rewrites the
wires that it reads in a form that does not keep their geometry (OpenROAD
issue 11471, ``odb::orderWires``). A fourth trial split the work into two
sessions, one that extracts and writes the plan of moves and splits and one
that reads the routed database afresh and routes. Its first pass read 0, 0 and
440 violations at 10, 20 and 30% (19.9, 30.2 and 35.7 GB) and then stopped
about 40% in with DRT-1231, no access point, on the SE pins of two flops
(``u_front.g_lane[3].u_scatter.start2[11]$_DFFE_PP_`` and
``u_front.g_lane[3].u_arrival.taken_particle[5]$_DFFE_PP_``) on nets that
no move touched. A fifth trial, with every scan-enable net routed again as
well, was cut off with the session's machine and has no result.

Both slew causes are set before routing, so the moves and splits were taken
out of the ECO and into the global-route stage (``flow/grt_pre.tcl``), where
the detailed route of the whole block follows anyway; ``flow/eco_route.tcl``
and its target are gone. The rebuild that carries it is recorded in
runs/rebuild-grt-pre.rst.

Sign-off run so6
================

Not run to its end: the session's machine was replaced while it ran, and its
build cache with it. No figure of so6 exists, and none is quoted anywhere.
