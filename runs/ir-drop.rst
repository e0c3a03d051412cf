==================================
Static IR drop of run eco1
==================================

This is the IR report of the hand-off. Every figure comes from the complete
sign-off of run eco1 (commit 39ed619, the threshold-voltage ECO of run route3),
whose ``ir`` check took 5,129 s on the database that the views are written
from. We ran no drop analysis of our own for this report. The picture is drawn
from that check's voltage files by ``scripts/ir_map.py`` (``make ir-map``).

Grid and feed
=============

The grid is that of the floorplan (``flow/pdn.tcl``): M1 and M2 rails under
every row, straps on M5 (2.7 um pitch), M6 and M7 (5.4 um), and a mesh of
1.6 um straps on M8 and M9 that repeats every 50/9 um for each net. Over the
RAMs, M5 straps meet the macros' M4 supply pins.

The bumps are 20 um pads on a 50 um pitch for each rail, the VSS array offset
by 25 um in both axes from the VDD array (``flow/bumps.tcl``). Sign-off feeds
each net at one point on every M9 strap of that net under a pad, at the pad's
centre line. ``scripts/power_sources.tcl`` writes these points from the bump
pins of the floorplan into the sign-off configuration.

.. list-table::
   :header-rows: 1

   * - rail
     - pads
     - pad centres x (um)
     - pad centres y (um)
     - feed points
   * - VDD
     - 28 (7 x 4)
     - 16.97 to 316.99, every 50
     - 10, 60, 110, 160
     - 112
   * - VSS
     - 24 (6 x 4)
     - 41.97 to 291.99, every 50
     - 35, 85, 135, 185
     - 96

The lowest VDD row of pads overhangs the south edge, so its feed points sit at
y = 11.82 um, where the straps under the pad begin.

Power
=====

Sign-off's ``power`` check runs the testbench's sustained workload
(``test=workload``, one tile every 258 cycles with the outputs ready) on the
final netlist for 4,498.6 ns with ``clk`` at 938 ps. It takes the activity of
all 653,782 pins from that simulation, the extracted parasitics and the SS
libraries, in mode ``func``. The RAM models carry no power of their own worth
counting, so the specification's estimates of 4 mW for each 256x128 and
2.5 mW for each 256x64 macro are added to each instance (36 mW for the 12).

.. list-table::
   :header-rows: 1

   * - part
     - power (mW)
   * - internal
     - 93.5
   * - switching
     - 26.7
   * - leakage
     - 3.8
   * - total
     - 159.9
   * - of which clock network
     - 31.8
   * - of which macros, estimates included
     - 72.3

Glitches are not counted, since the activity comes from a simulation without
cell delays. The specification sets the drop limit at 1.25 times this power.
Static drop is linear in current, so sign-off judges it at the workload's
power against 3% / 1.25 = 2.4%.

Drop
====

.. list-table::
   :header-rows: 1

   * - rail
     - worst (mV)
     - worst (% of 0.63 V)
     - mean (mV)
     - at 1.25 times the power
     - where
   * - VDD
     - 6.82
     - 1.08
     - 1.98
     - 8.53 mV, 1.35%
     - ``u_ram_s1_0`` supply pin at (241.2, 23.3) um, midway between two VDD
       pad columns over the eastern RAM group
   * - VSS
     - 5.73
     - 0.91
     - 1.89
     - 7.16 mV, 1.14%
     - ``clkload11`` at (231.3, 70.2) um, just above the eastern RAM group

The sign-off lines::

    drop/VDD  1.083 % (at most 2.4), 6.82 mV at u_ram_s1_0.u_macro (241.154, 23.328)
    drop/VSS  0.90937 % (at most 2.4), 5.73 mV at clkload11 (231.336, 70.2)

.. image:: ir-drop.png

The map shows the worst drop in each square micron, on one scale for both
rails, with the pads drawn as white squares. The drop is highest over the
eastern RAM group, between pad columns, and lowest under the northern pads.
The white columns are the RAMs, which have no cell pins inside their abstract
models.

Share of the SoC
================

The specification allows 3% on each rail at 1.25 times the full-rate power,
18.9 mV at 0.63 V, for the whole path from the supply to the cells. The block
keeps 1.5% of it (9.45 mV at 1.25 times, 7.56 mV at the workload's power)
from its M9 bump landings to its cells, and measures 1.35% on VDD and 1.14% on
VSS. The SoC's bumps, package and board may add the other 1.5% (9.45 mV at
1.25 times the power) above the M9 pins, on each rail.

Note that the block's own sign-off limit is the whole 2.4% at the workload's
power, because sign-off feeds the mesh from ideal sources. The split above is
tighter than that limit, and is what the SoC can rely on.

What was not run
================

- Only static drop was analysed. Dynamic drop and decap sizing were not.
- Current density is not judged. The worst branch current was 3.82 mA on VDD
  and 2.77 mA on VSS, and ASAP7 states no limit.
- The RAM power is an estimate and the RAM models are abstract and
  typical-only, so every figure here is an estimate. The drop inside a RAM is
  not modelled.
- The figures are those of run eco1. The head of the repository changes the
  ECO's hold margin and the clock tree (runs eco2 and the clock-tree trials),
  which no complete sign-off has read yet.
