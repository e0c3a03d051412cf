============================================
Scan stitching on the placed design (scan1)
============================================

We stitched the chains of the CI placement at 32 cells with
``flow/scan_stitch.tcl`` (commit 5ac2d53) sourced from ``PRE_RESIZE_TCL``,
then ran the stock placement repair and detailed placement, 4 threads. The
input was the CI run's global placement (``3_3_place_gp.odb``), so the run
before the stitch is the CI run itself.

.. list-table::
   :header-rows: 1

   * - after placement repair
     - WNS (ps)
     - TNS (ns)
     - setup endpoints failing
     - cell area (um2)
     - cells
   * - without chains (CI run)
     - -275.4
     - -308
     - 4,127
     - 24,862
     - 180,978
   * - with chains
     - -286.6
     - -345
     - 4,449
     - 25,141
     - 182,251

After detailed placement the stitched design read -284.4 ps and -353 ns
(4,493 endpoints), and -283.5 ps and -347 ns (4,350) once the drawn flops were
chosen as below. The stitch itself takes 3 s. ``make scan-chains`` and ``make scan-shift`` on the
result gave::

    PASS  chains: 16 chains from scan_in to scan_out of the same index
    PASS  coverage: 26921 scan flops, 0 on no chain , 0 on two
    PASS  balance: lengths 1682 to 1683, limit 2.0% of the shortest
    PASS  hops: worst 21.7 um, 0 over 25 um
    PASS  lockups: 1274 latches, 0 inside one clock group, ...
    SCAN CHAIN CHECK PASSED
    SCAN SHIFT PASSED

A second run gave the same database figures, so the stitch is deterministic.

Findings and what followed:

- Global placement leaves 312 scan flops over the RAMs, and detailed
  placement moved some of them 18 um to a RAM edge, which gave hops of 34 and
  38 um. The stitch now takes such a flop at the nearest free RAM edge.
- Where a chain boundary cut a narrow channel of the RAM row, the thin side of
  the channel had vertical gaps of 33 to 64 um. The channel now goes whole to
  the chain that holds most of it, and an equal number of flops above the RAM
  row goes back.
- The placement has no flops within 25 um of the north edge above strips 1, 3
  and 12 to 15 (nearest flop 27 to 46 um from the scan pins). The stitch draws
  one to three end flops of those chains towards their pins, 25 flops in all
  and at most 32 um. Against the CI run these flops lost up to 53 ps of slack,
  and five whose worst path had less than 21 ps ended at -1 to -52 ps.
- We tried to choose the drawn flops by slack. Before placement repair the
  slacks read -4 to -20 ns, so the choice was meaningless and drew flops up to
  67 um. That version was dropped. The stitch now takes, among the next 40
  flops of the chain, the one whose D and QN nets grow least. That gained
  6 ns of TNS, but the packer flops above the east strips have no cheaper
  choice and still lose up to 59 ps.
- The lane, core and root clock groups are mixed in every strip, so the
  chains change group 1,274 times, each with a lockup latch.

Not run: the clock tree, routing, shift-mode hold and the shift simulation on
a routed netlist. Where the extra 11 ps of WNS comes from (scan loads on the
functional QN nets or the drawn flops) was not separated.

Stitch on the legal placement (scan2)
=====================================

On the merged RTL (commit 980b13d), the same hook left two hops of 37.9 and
39.7 um in chain 11 near the banks after legalization, and the chain check in
CI failed. We moved the stitch to ``POST_DETAIL_PLACE_TCL``, where the flops
are legal, and legalize the lockup latches and drawn end flops afterwards.
On the CI run's global placement of that RTL, 4 threads::

    PASS  balance: lengths 1848 to 1849, limit 2.0% of the shortest
    PASS  hops: worst 20.3 um, 0 over 25 um
    PASS  lockups: 1338 latches, 0 inside one clock group, 0 clock-group changes without one , 0 on the wrong clock
    SCAN CHAIN CHECK PASSED

The scan nets now join after placement repair, so their slew and load are
first repaired at the clock-tree stage.
