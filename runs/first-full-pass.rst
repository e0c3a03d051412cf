=========================================================
First pass through the clock tree and routing (fullpass1)
=========================================================

We took the placed 32-cell design past placement for the first time: scan
stitching, clock tree, global routing and detailed routing, 8 threads. The
netlist is the synthesis of the RTL at commit 6edecde, before the timing,
reset and bank-spreading changes, with its global placement from the CI run
of d671e40. The stages after it ran with the flow scripts of commits e669573
(stitch), 528908d (clock tree) and 585f23a (stages), with
``CTS_REPAIR_SETUP=0 TNS_END_PERCENT=0 SKIP_LAST_GASP=1`` on the command line,
because that RTL still missed the clock by about 270 ps and setup repair after
the tree made no progress (below). The run did not reach GDS, so the complete
sign-off run is still to come.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - WNS (ps)
     - TNS (ns)
     - hold
     - result
   * - stitch and detailed placement
     - 4 min
     - not reported
     -
     -
     - 16 chains of 1,682 or 1,683 flops, 1,274 lockup latches, worst hop 20.0 um
   * - clock tree, hold repair
     - 4.5 min
     - -327.5
     - -739
     - +10.0 ps after 3,909 hold buffers
     - 7 to 8 buffer levels a tree, RAMs hung after the tree
   * - global route, repair
     - 18 min
     - -289.1
     - -767
     - +10.0 ps after 421 more hold buffers
     - overflow 0, 1,442,198 um of wire, M2 at 41% and M3 at 34% of capacity
   * - detailed route
     - stopped after 72 min
     - not reached
     -
     -
     - 58,224 violations after iteration 0

Own checks on the global-route database (placement parasitics), from
``scripts/layout_figures.tcl`` and ``scripts/clock_tree.tcl``::

    PASS  slvt share: 17059 of 185260 instances SLVT, 9.2% against 25%
    PASS  hold buffers: 4330 hold buffers, 316 of 26354 um2 cell area, 1.20% against 8%
    INFO  utilization: 56.4% of the core (cells 26354 um2, RAMs 11236 um2); the floorplan was sized for 53%
    FAIL  skew slow: 28199 registers from 417.1 to 568.5 ps, skew 151.4 ps against 75
    FAIL  skew fast: 28199 registers from 236.1 to 345.1 ps, skew 109.0 ps against 75
    FAIL  RAM clock u_ram_a0.u_macro: clocked from the branch below u_gate_lane0.u_cell
    PASS  RAM lead u_ram_a0.u_macro: 31.1 ps ahead of its 150 driving flops

Findings and what followed:

- Setup repair after the tree, with 8,190 failing endpoints, held WNS at
  -254.8 ps for 20 minutes and was stopped. Hold repair now always runs after
  the tree, and setup repair there can be switched off with
  ``CTS_REPAIR_SETUP=0`` (commit 528908d). The RTL changes of the ``timing``
  merge took the placed WNS to -90.6 ps on their own.
- Every RAM was hung below a lane clock gate, because the candidate branches
  ran from the driving flops' leaf nets to the root across the gates. A
  gate-level BIST run through the TAP on this database then set all 12 fail
  bits, since the lane gates are closed during BIST. The hook now takes only
  branches above every clock gate, and the clock-tree script fails a RAM
  clocked below one (commit a5e6883).
- Skew over all registers, lockup latches included, is 151 ps at the slow
  corner. Each gated tree alone spreads by 65 to 120 ps, and every tree spans
  the whole die because each lane's registers do. Not fixed yet.
- Detailed routing needed more memory than the machine has. The first attempt
  was killed by the kernel at 60% of iteration 0 with 46.7 GB in use. With a
  40 GB swap file added by hand, iteration 0 took 53 minutes at about 42 GB
  and ended with 58,224 violations. Iteration 1 reached a tenth in 4 minutes,
  and the run was stopped there to leave the machine to the next RTL, since
  several more iterations of that length would not have ended in this session.
  The swap file is not part of the project. A flat block of this size needs a
  machine with more than 64 GB, fewer instances, or partitions.

Not run: detailed routing to the end, fill, GDS, extraction, the complete
sign-off run, the shift simulation and the BIST run on a routed netlist.
