==================================
Static IR drop of run eco3
==================================

This is the IR report of the hand-off. Every figure comes from sign-off run
so4 (commit e558573) on run eco3, the threshold-voltage ECO of route4
(runs/route-fourth-pass.rst), the database that the views are written from.
Its ``ir`` check ended 3,217 s into the run. We ran no drop analysis of our own for this report. The picture is drawn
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
final netlist for 4,533.4 ns with ``clk`` at 938 ps. It takes the activity of
all 634,183 pins from that simulation, the extracted parasitics and the SS
libraries, in mode ``func``. The RAM models carry no power of their own worth
counting, so the specification's estimates of 4 mW for each 256x128 and
2.5 mW for each 256x64 macro are added to each instance (36 mW for the 12).

.. list-table::
   :header-rows: 1

   * - part
     - power (mW)
   * - internal
     - 90.8
   * - switching
     - 25.4
   * - leakage
     - 3.6
   * - total
     - 155.8
   * - of which clock network
     - 29.3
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
     - 6.75
     - 1.07
     - 1.91
     - 8.43 mV, 1.34%
     - ``u_ram_s1_0`` supply pin at (240.8, 23.3) um, midway between two VDD
       pad columns over the eastern RAM group
   * - VSS
     - 5.62
     - 0.89
     - 1.85
     - 7.03 mV, 1.11%
     - ``u_ram_s2_0`` supply pin at (257.6, 22.9) um, in the eastern RAM group

The sign-off lines::

    drop/VDD  1.0706 % (at most 2.4), 6.75 mV at u_ram_s1_0.u_macro (240.83, 23.328)
    drop/VSS  0.89159 % (at most 2.4), 5.62 mV at u_ram_s2_0.u_macro (257.57, 22.944)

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
from its M9 bump landings to its cells, and measures 1.34% on VDD and 1.11% on
VSS at 1.25 times the power. The SoC's bumps, package and board may add the other 1.5% (9.45 mV at
1.25 times the power) above the M9 pins, on each rail.

Note that the block's own sign-off limit is the whole 2.4% at the workload's
power, because sign-off feeds the mesh from ideal sources. The split above is
tighter than that limit, and is what the SoC can rely on.

What was not run
================

- Only static drop was analysed. Dynamic drop and decap sizing were not.
- Current density is not judged; ASAP7 states no limit. The branch currents
  of this run were not read.
- The RAM power is an estimate and the RAM models are abstract and
  typical-only, so every figure here is an estimate. The drop inside a RAM is
  not modelled.
- The figures are those of run eco3. Sign-off run so4 did not pass (see the
  README), so the drop is that of a database with open timing items. A later
  ECO changes the power, and its drop was not measured here.
