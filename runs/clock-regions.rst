=====================================
Clock distribution by region
=====================================

Run route3's tree put the registers 750 ps after the ``clk`` pin on average at
SS and up to 890 ps. Each lane gate and the core gate drove registers from the
west ingress to the east banks, the synthesis gates below them added a second
die-wide tree, and the builder padded every branch to the latest nested group.
With 5% OCV, two registers whose clocks part near the root lose about 10% of
that delay from their setup, which is the size of route3's remaining setup
miss, and the same padding set its port-register skew (160.0 ps at SS against
46.9 ps). The specification, section Clock distribution, now gives the plan
and its targets. A reviewer with no part in it read the plan against the
requirements before the rebuild, and its findings are rows DR25 to DR29 of
the design review.

What the flow does now
======================

- ``flow/clock_regions.tcl`` (detailed-placement hook, before the stitch)
  replaces every clock gate. A synthesis gate below a lane or core gate
  becomes one gate with the AND of both enables, and each lane, the core and
  every synthesis enable get one gate in each of 12 regions (4 x 3, about
  82 x 68 um) where they have registers. The gates sit at the centre of
  their registers, the enable nets are repaired for slew and load, and the
  chains are stitched against the new groups.
- ``flow/cts_pre.tcl`` gives the ungated registers of each region a tap
  buffer, so that the builder sees one trunk from the pin to 146 sinks (the
  gates and the taps) and builds a local tree below each.
- ``flow/layout.mk`` lets the builder cluster at most four gates within 30 um
  (it had clustered them over 168 um).
- ``flow/cts_post.tcl`` drives the wire from the pin with a BUFx16f at the
  pin, keeps a gate's output buffer only where the gate drives more than its
  tree's root, pads every group (gates and taps) to one target measured by
  the timer, and repairs hold in two passes (runs/hold-margin.rst).

Trials
======

Every trial ran the clock-tree stage alone at 4 threads on a placement of its
own; the figures come from the stage's log and from ``scripts/clock_tree.tcl``
with placement estimates of the clock wires. Port-register skew is our own
estimate of sign-off's figure: the largest distance of a register that
connects to a port from the mean register arrival, each taken midway between
early and late.

- rg1: regional gates with the five RTL gates under one key, on route3's
  placement and RTL.
- rg2: each lane and the core keep their own gates (review finding DR25), an
  AND beside each combined gate and the enable nets repaired (DR26), gate
  clusters of 30 um (DR27), and a hold margin of 20 ps for every endpoint.
- rg3: rg2's placement with the clock root buffer and fewer gate output
  buffers. It stopped at the second hold pass (``reset_path`` does not exist
  in this OpenSTA), so it has no check figures.
- rb1: the full rebuild from synthesis with the RTL change after freeze, as
  far as the clock tree, before the taps.
- rg4: rb2's placement (rb1 with the gap bridges of the stitch) with the
  region taps and the final hooks.

.. list-table::
   :header-rows: 1

   * - figure at the clock-tree stage
     - route3 tree, bal4
     - rg1
     - rg2
     - rb1
     - rg4
   * - balancing target, SS midway
     - 726 ps
     - 573 ps
     - 540 ps
     - 489 ps
     - 418 ps
   * - mean register arrival, SS late
     - 749.9 ps
     - 612.0 ps
     - 574.0 ps
     - 522.7 ps
     - 452.4 ps
   * - skew SS / FF
     - 148.1 / 111.2 ps
     - 84.2 / 61.5 ps
     - 110.3 / 85.9 ps
     - 99.1 / 81.1 ps
     - 70.8 / 53.7 ps
   * - port registers, SS / FF
     - 43.9 ps / not read
     - 32.9 ps / not read
     - 32.4 / 32.3 ps
     - 31.7 / 27.7 ps
     - 18.5 / 14.4 ps
   * - RAM leads in 20 to 80 ps
     - 11 of 12
     - 12 of 12
     - 11 of 12
     - 12 of 12
     - 12 of 12
   * - setup after repair, WNS / TNS
     - -36.2 ps / -2.52 ns
     - -39.4 ps / -1.48 ns
     - -48.7 ps / -2.69 ns
     - -34.6 ps / -1.09 ns
     - -19.2 ps / -0.45 ns
   * - worst hold after repair
     - +10.0 ps
     - +10.0 ps
     - -63.3 ps
     - +7.7 ps
     - +7.7 ps
   * - hold buffers (share of cell area)
     - 8,840 (2.38%)
     - 7,317 (1.97%)
     - 25,797 (6.61%)
     - 9,517 (2.56%)
     - 8,861 (2.39%)
   * - clock gates, lockup latches
     - 60, 1,274
     - 98, 1,908
     - 128, 2,152
     - 134, 2,146
     - 134, 2,161

What the trials showed
======================

- The builder treats clock gates as macro sinks and clustered them four at a
  time over up to 168 um, so gates of far regions shared a leaf. At 30 um the
  target fell by 33 ps (rg1 to rg2).
- In rg1 the ``clk`` port's driver model drove the wire to the builder's first
  buffer: 92 ps with 178 ps of slew at the pin. The root buffer and the
  output buffers taken off single-load gates took the target from 540 to
  470 ps on rg2's placement (rg3).
- The enables of the regional gates reach their gates about 140 ps before the
  registers, and the gate enables headed setup before repair (-164 ps at
  ``clock_gate_27/ENA`` in rg2, -122 ps in rg3). Repair mends them, and none
  heads the list after it.
- A hold margin of 20 ps for every endpoint made the chain hops into SI fail
  by up to 92 ps and cost 25,797 hold buffers (rg2). The hops lose at most
  12.6 ps to routing, so they keep the flow's 10 ps (runs/hold-margin.rst).
- With the taps the ungated registers no longer form one die-wide tree, whose
  own spread was 83.6 ps in rb1, and every own clock target is met at this
  stage (rg4): skew 70.8 ps at SS against 75, insertion 452 ps against 520.

The regional gates raise the lockup count from 1,274 (route3) to between
1,908 and 2,161, since a chain now crosses region borders as well as groups.
The rebuild rb3 stitched 1,973.

Not checked
===========

- The figures are placement estimates. Sign-off's clocks check (port-register
  skew and clock slew at TT) reads the routed block only, and the flow has no
  TT corner, so the lockup clock slew of run eco1 (61.0 ps at TT) is not yet
  read again.
- Equivalence of the regrouped gates is proved by sign-off's equivalence check
  on the routed block, which has not run on them.
- The ungated registers of different regions are one scan clock group, so a
  chain hop between them gets no lockup latch (review finding DR28). Their
  skew is covered by hold repair in shift mode.
