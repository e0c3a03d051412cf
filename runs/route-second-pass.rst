=====================================================
Clock tree and route of the clock-gated RTL (route2)
=====================================================

Run route2 takes the frozen RTL (commit f7b9c74) with the 55 clock gates of
synthesis from the placement of run integ3 through the clock tree, global and
detailed routing to GDS. The flow is that of commit c1d012a. Timing is at the
slow corner against the flow constraints, with 12 router threads.

Clock tree
==========

The first tree of this RTL was much worse than that of run route1, which had
only the five lane and core gates of the RTL. After the tree and its repair the
flow read setup -111.9 ps over 5,615 endpoints (TNS -151.7 ns), and hold repair
stopped at -223.7 ps on the read registers of the RAMs. We read three causes
from the paths:

- The clock gates form a sparse top tree of their own. The builder drove one
  of its leaf buffers over about 110 um of unbuffered wire, from
  ``clkbuf_1_1_0_clk`` at (197.7, 61.8) to ``clkbuf_leaf_2_clk`` at
  (267.4, 21.6), which took 368 ps. Latency balancing then put 16 delay
  buffers ahead of every other branch, so insertion reached 1.1 ns.
- The RAMs hung on trunk nets of the register tree. A RAM clock pin of about
  190 fF gave ``clkbuf_1_1_0_clk_regs`` a slew of 193 ps and slowed every
  register below it.
- With the tree propagated, 28 scan hops into SI pins read up to 174 ps short
  at the clk period and headed the repair's list. They carry data only in
  shift, at ten clk periods.

The fixes are in ``flow/layout.mk`` and ``flow/cts_post.tcl``:

- ``CTS_BUF_DISTANCE = 60`` buffers long tree wires.
- Each RAM gets a BUFx4 of its own at its clock pin, and the buffer's input
  is hung on the register branch instead of the RAM. The branch is chosen 35 ps
  earlier to allow for the buffer.
- After the tree, paths into SI pins and lockup-latch D pins get a ten-cycle
  setup multicycle and keep their hold check at the launch edge. The floorplan
  check shows that every scan flop's SE comes from ``scan_en`` through
  buffers alone, so SI is selected only in shift.
- Repair after the tree and at global route aims 25% under the 320 ps slew
  limit, because a 106-load net of run route1 read 412 ps once routed.

.. list-table:: After the tree, flow constraints, slow corner
   :header-rows: 1

   * - tree
     - setup WNS (ps)
     - setup TNS (ns)
     - hold after repair
     - hold buffers
   * - stock settings
     - -111.9
     - -151.7
     - -223.7 ps
     - not counted
   * - buffer distance 60 um
     - -74.6
     - -65.0
     - +9.8 ps
     - 15,845
   * - buffer distance and RAM buffers
     - -95.3
     - -55.9
     - +10.0 ps
     - 11,895 (+2.3% area)

``-balance_levels`` built exactly the same tree as the buffer distance alone
and was dropped. We kept the RAM buffers although the worst setup path is
20 ps worse with them, because they cut a quarter of the hold buffers and TNS,
and because the RAM clock leads are an own target.

The sampled register clock arrivals of the last tree spread from 690 to
911 ps at the slow corner. The gated groups of synthesis lie between 690 and
830 ps, the lane gates' trees each spread over 80 to 130 ps, and the four
leaves of the register tree next to the RAM row arrive about 100 ps after the
rest of that tree. This is still about three times the own skew target.

Global route
============

Global routing had no overflow (M2 39.9%, M3 34.7%, M4 22.7%, M5 10.2%,
M6 12.2%, M7 0.7%) and 1,439,288 um of wire. Repair left setup at
-100.9 ps over 2,672 endpoints (TNS -39.2 ns), and hold was met at the 10 ps
margin with 389 more buffers. The stage took 30 minutes.

The worst endpoints are the router's pick rank and taken flags, the lane
advance registers and the last steps of the scatter dividers, as at
placement. The gate enable of lane 0 comes from the reset synchronizer, which
is clocked about 650 ps after the gate at the root of its tree.

Next steps
==========

- Clock the reset synchronizer's last stage early, on a branch near the root,
  because it drives the lane gates' enables and the synchronous resets.
- Split the large gates' trees so that each clone sits at the centre of its
  registers. The chains would then need a restitch, because each clone is a
  clock group of its own.
- The floorplan fixes for the RAM-pair spacing and the IR drop are not in
  this layout.
