=================================================
Merged RTL through placement and the clock tree
=================================================

The RTL with the timing, reset, handshake, output-weight and bank-spreading
changes (commit 980b13d) went through the flow at 8 threads. Synthesis,
floorplan and global placement came from the CI check run of that RTL. We then
ran placement repair and detailed placement twice: once with the stitch after
global placement (run main980) and once with the stitch on the legal placement
(run scan2, 4 threads), which is the flow from then on.

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - WNS (ps)
     - TNS (ns)
     - result
   * - main980
     - detailed placement
     - -74.9
     - -28.4
     - 54% utilization, die 341.7 x 213.6 um
   * - scan2
     - detailed placement and stitch
     - not read
     -
     - chain check and shift simulation pass, ``signoff run --early`` passes
   * - cts2
     - clock tree
     - -349 before repair
     -
     - detailed placement failed (DPL-0036) after 12,968 hold buffers
   * - cts3
     - clock tree, repair
     - -74.4
     - -106.6
     - hold +10.0 ps after 5,603 hold buffers, legal, 14.5 min
   * - grt3
     - global route, repair not finished
     - -86.9 (route parasitics)
     - -32.2 (worst 10%)
     - overflow 0, 1,506,933 um of wire, 21.4% of capacity, 8,830 failing endpoints

The placed design misses the -47 ps target by about 28 ps. The worst groups
of the same RTL on its own branch were the dividers' shared divisor registers,
AHB-Lite read data and the scatter stall.

In run cts2, hold repair after the tree found 3,419 failing endpoints, almost
all at the arrival buffers' inputs::

    [INFO RSZ-0046] Found 3419 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% | -183.585 | -99294.539 | u_ram_a3.u_macro/addr_in[0]
    [INFO RSZ-0032] Inserted 12968 hold buffers.
    [ERROR DPL-0036] Detailed placement failed.

Of the endpoints the repair worked on, 441 were ``u_ram_a3`` write data. The
RAM hook had chosen ungated branches whose drivers arrive about 50 ps before
the flops, but the RAM pins themselves arrived 40 to 80 ps after their drivers
because of the wire to the RAM and its load, so the RAMs were clocked late
instead of early (the fault of DR18 again). The hook now moves a RAM that
still arrives late one level up its branch, for up to three rounds. On the same
tree that left the RAM pins between 419 and 468 ps against targets of 400 to
428 ps, which is still late. A buffer of the RAMs' own, driven from the
branch and sized for their load, is the next step.

Run cts3 repeated the tree with that hook and with the ``rst_n`` delay below
counted from the ideal edge, and setup repair on the worst 10% of endpoints
(``TNS_END_PERCENT=10 SKIP_LAST_GASP=1`` on the command line). Hold repair
then needed 5,603 buffers, and the database stayed legal. Own checks on it
(placement parasitics)::

    PASS  slvt share: 13135 of 194040 instances SLVT, 6.8% against 25%
    PASS  hold buffers: 5603 hold buffers, 408 of 28075 um2 cell area, 1.45% against 8%
    INFO  utilization: 55.7% of the core (cells 28075 um2, RAMs 11236 um2); the floorplan was sized for 53%
    PASS  aspect: 341.71 x 213.57 um, 1.600:1
    FAIL  skew slow: 30924 registers from 446.3 to 600.5 ps, skew 154.2 ps against 75
    FAIL  skew fast: 30924 registers from 253.5 to 362.2 ps, skew 108.7 ps against 75
    PASS  RAM clock u_ram_a0.u_macro: clocked from the ungated tree
    FAIL  RAM lead u_ram_a2.u_macro: 98.3 ps ahead of its 150 driving flops
    FAIL  RAM lead u_ram_s3_0.u_macro: 16.5 ps ahead of its 72 driving flops

Every RAM now hangs on the ungated tree, but after repair the leads spread
from 16.5 to 110.6 ps, and five of twelve lie outside 20 to 80 ps.

The flow's constraints also gave ``rst_n`` an input delay at the tree's mean
arrival, which added the tree's latency to the one-period bound on ``rst_n``;
after the tree the test-mode bypass to ``oc_valid`` read -331 ps. That delay
now counts from the ideal edge.

Global routing of run cts3 (run grt3) had no overflow, and with global-route
parasitics WNS read -86.9 ps over 8,830 endpoints. Its timing repair was stopped
unfinished at the end of the session, so the stage wrote no database.

Not run: the end of global routing, detailed routing of this RTL, and every
check after them.
