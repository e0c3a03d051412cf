=========================================
Floorplan fixes for the next routed run
=========================================

Run route1 missed the static drop limit (3.01% on VDD and 4.67% on VSS
against 2.4%) and ended with four M4 spacing markers between the stacked
sorted banks (runs/route-first-pass.rst). We changed the supply grid, the
origin of the bump array and the spacing of the stacked banks. The bump
pitch, the 25 um offset between the VDD and VSS arrays, the 20 um pads, one
feed point on every M9 strap under a pad, the power figures and the limit are
unchanged. Nothing has been placed or routed with these changes yet.

Estimate against sign-off
=========================

The estimate (``scripts/ir_estimate.tcl``) fed each bump along its whole M9
pin, a 20 um piece of strap that crosses the M8 straps of its net. Sign-off
feeds one strap-wide square at the pin's centre, which lay midway between two
M8 straps, 5 um from the nearest M8-M9 via. Fed along the pin, the estimate
hid that strap and did not even rank VSS worse than VDD. The estimate now
feeds the same points as sign-off. On the placed database of run route1
(``3_place.odb``, trial clock tree, 135 mW estimated against 172 mW at
sign-off):

.. list-table::
   :header-rows: 1

   * - run
     - feed
     - VDD
     - VSS
   * - cal1
     - whole bump pin (previous estimate)
     - 2.27%
     - 2.11%
   * - cal2
     - one point a pin, as sign-off
     - 3.73%
     - 4.48%
   * - route1 sign-off
     - one point a pin, routed database
     - 3.01%
     - 4.67%

The point-fed map shows sign-off's pattern, a band of 3 to 3.5% over the
whole RAM row on VSS with peaks in the pin channels of the sorted banks.
Sign-off read 0.81 times the estimate on VDD and 1.04 times on VSS, so the
estimate is now held to 2.3%. The estimate carries the specification's RAM
power (4 and 2.5 mW), while sign-off's workload gave 7.1 and 5.5 mW. With the
old grid the mesh dominated and this did not show. With the new grid the
lower sorted banks set the VSS worst, so we also ran the trials with
sign-off's RAM power.

Supply grid
===========

Three things made the drop:

- Every feed point stood 5 um along a 1.6 um M9 strap from the nearest M8
  via of its net, and each pad had only two points.
- The south VSS bump row lay at 44 um, the top edge of the lower sorted
  banks, so the banks had no VSS bump over them. VDD had rows at 19 and
  69 um.
- The clock buffers sit at the west ends of the rows in the pin channels,
  where the 18 nm M1 and M2 rails ran up to 4.8 um to the next M5 strap.

The new grid:

- M8 and M9 straps of each net repeat every 50/9 um (5.556 um after
  rounding), 1.6 um wide with 1.18 um between VDD and VSS. The 25 um between
  a VDD and a VSS bump is then 4.5 pitches, so both arrays see the same
  pattern. Four M9 straps of a net lie under each pad and an M8 strap of the
  net runs through every pad centre, so every feed point stands on an M8-M9
  via. There are 112 VDD and 96 VSS feed points, regenerated into
  ``signoff/dogpf.power.toml`` with ``make power-sources``.
- The bump array starts at the south die edge. The first VDD row is at
  10 um, and the VSS rows fall at 35 and 85 um over the 84 um RAM row. West
  to east it stays centred.
- M5 stands every 2.7 um (was 5.4 um), and M7 every 5.4 um (was 10.8 um).
  M6 and the RAM grid are unchanged.

Each step was tried on the placed database of run route1 with one saved trial
clock tree, the grid rebuilt from a scratch copy of ``flow/pdn.tcl`` and the
estimate's power and feed points. The scratch script is not part of the
repository.

.. list-table::
   :header-rows: 1

   * - run
     - grid
     - RAM power
     - VDD
     - VSS
   * - cal2
     - route1
     - specification
     - 3.73%
     - 4.48%
   * - trial-a
     - M8 moved 5 um, feed points on vias
     - specification
     - 2.70%
     - 2.63%
   * - trial-b
     - and the 50/9 um mesh, four straps a pad
     - specification
     - 2.22%
     - 1.94%
   * - trial-c
     - and M5 every 2.7 um
     - specification
     - 1.30%
     - 1.57%
   * - trial-c-ram
     - the same
     - sign-off
     - 1.57%
     - 2.33%
   * - trial-d-ram
     - and M7 every 5.4 um
     - sign-off
     - 1.38%
     - 1.95%
   * - trial-e-ram
     - and the bump array from the south edge
     - sign-off
     - 1.62%
     - 1.45%

After trial-b the worst point was one row of trial-tree delay buffers at the
west end of the s2 to s3 channel (2.22% against about 1.1% around it). The
real tree of run route1 put ``clkbuf_3_5_0_clk_regs`` at the same spot.
Trial-e moves drop from VSS to VDD, because VDD gives up its row through the
middle of the lower banks.

The committed grid was then checked with ``make ir-grid``, which rebuilds the
grid of a placed database from ``flow/pdn.tcl`` and ``flow/bumps.tcl`` and
runs the estimate with its own trial tree:

.. list-table::
   :header-rows: 1

   * - run
     - placed database
     - estimated power
     - VDD
     - VSS
   * - grid-route1
     - route1
     - 135 mW
     - 1.25%
     - 1.11%
   * - grid-integ
     - integ3 (current RTL)
     - 136 mW
     - 1.18%
     - 1.03%

Both pass the estimate's 2.3% with room. Scaled by the calibration of run
cal2 the new grid would read about 1.0% on VDD and 1.2% on VSS at sign-off,
and trial-e-ram shows 1.62% and 1.45% with sign-off's RAM power. The log of
grid-integ reads::

    Bumps: VDD has 28 pads and 112 pins on M9
    Bumps: VSS has 24 pads and 96 pins on M9
    PASS  VDD: 7.46 mV, 1.18% of 0.63 V against 2.3%
    PASS  VSS: 6.49 mV, 1.03% of 0.63 V against 2.3%

The worst instances are now clock and delay buffers of the sorted-bank
channels and the sorted banks themselves, close together and with no single
peak.

RAM pair spacing
================

The two banks of a sorted-bank column abutted at y = 44.16 um. The lowest pin
of the upper bank, ``rd_out[0]`` on M4 (``macro_rdata[0]`` of its wrapper),
starts 0.048 um above the bank's lower edge, and the lower bank's M4
obstruction covers its whole outline. M4 needs 0.072 um next to a shape wider
than 0.025 um (technology LEF, M4 spacing table), which is the marker that
route1 reported at every column. The upper bank now stands
``RAM_BANK_GAP`` = 0.096 um (two M4 tracks) higher, which keeps the pins on
the same track phase as the lower bank's. The gap is far inside the 1.08 um
row halo of both banks, so no row is made in it.

``scripts/check_floorplan.tcl`` now measures this clearance. On the floorplan
of run route1 and on the new floorplan (run fp2-floor, synthesized netlist of
run integ3):

.. list-table::
   :header-rows: 1

   * - floorplan
     - upper banks at
     - rd_out[0] to lower bank
     - rows in the gap
   * - route1
     - 44.160 um
     - 0.048 um (fail)
     - none
   * - fp2-floor
     - 44.256 um
     - 0.144 um
     - none

The floorplan check passed on fp2-floor, with the pin channels at 16.22 um,
the row halos clear and the bank gap within twice the halo.

Runs
====

- cal1: the previous estimate on run route1's ``3_place.odb``.
- cal2 and the trials: the steps of the committed estimate, from a scratch
  script, on the same placement with one saved trial clock tree.
- fp2-floor: ``do-floorplan`` of the flow on the synthesized netlist of run
  integ3 (copied, because only the floorplan inputs changed), then
  ``power_sources.tcl`` and ``check_floorplan.tcl`` on its database.
- grid-integ and grid-route1: ``make ir-grid IR_ODB=...`` on the placed
  databases of runs integ3 and route1.

Not checked
===========

- DRC of the new grid. The M8 and M9 straps keep the 1.6 um width that has
  passed before, and their 1.18 um spacing meets the 1.0 um that the LEF
  spacing table asks next to a strap of 1 um or wider, but the deck was not
  run. The mesh covers 58% of M8 and M9.
- Routing with M5 straps every 2.7 um. They take about 12% of M5 (6% before),
  and route1 used about 10% of M5 capacity for signals. No global route was
  run.
- Placement on the new floorplan. The grid checks read older placements
  whose upper banks stand 0.096 um lower.
- The M9 straps end 3.6 um above the die edge, so the pins of the south VDD
  row are clipped and their feed points stand at 11.8 um, about 1 um of
  strap beyond the M8 strap at 10 um, not on its via.
- A pad of the south VDD row meets the die edge. Whether the package allows
  bumps that close to the edge was not checked.
- The trial clock tree is not the real one, and the channel peaks follow
  where the tree puts its buffers. Sign-off on a routed database is the
  measurement that counts.
