==============================================
Transfers that meet the reset: RTL aa05283, r13
==============================================

This record covers the RTL change of commit aa05283 (design review DR49),
its bench runs, and run r13, the rebuild of its layout from an empty folder.

The change
==========

Before the change, every AHB-Lite data phase in the ``clk``-domain reset
completed at once with OKAY, and only the write whose data phase ended at the
reset's last edge was kept (in a deferred-write register) and applied after
it. A TAP BIST request met by the reset was acknowledged by the reset, since
the request synchronizer and the seen flag reset to 1, and was lost without a
trace in MBIST_STATUS.

After it, a NONSEQ or SEQ data phase in a cycle of the reset waits one cycle.
If the reset is still asserted in the next cycle, the transfer ends there with
the two-cycle ERROR response and does nothing; otherwise, the data phase
having started in the reset's last cycle, it completes with OKAY in the first
cycle after the reset. The deferred-write register is gone. Deciding ERROR or
OKAY in the cycle in which the data phase starts would need the reset's last
cycle to be known in advance, which only the first stage of the reset
synchronizer tells; the wait keeps the decision on the synchronized reset. A
write issued in the first cycle after ``rst_n`` rises still takes effect at
the same edge as before; the one wait state that the following transfer used
to get is now on that write itself.

The request synchronizer and the seen flag of the BIST now clear to 0 in the
reset, so the acknowledge is low, the TAP keeps a pending request (and takes
an Update-DR made in the reset), and the ``clk`` side sees the request rise at
the third edge after the reset and starts or refuses it.

In synthesis of r13 the stitch found 29,819 scan flops, 41 fewer than r11's
29,860: the 43 flops of the deferred-write register are gone and the two
response flops are new.

Bench
=====

The new checks (``test=ahb``: one transfer at each edge across a reset, for
writes of PREDICT, SEED and MBIST_CTRL and a read of ID; ``test=resets``:
Update-DR of MBIST_CTRL 8, 35, 62 and 90 ``clk`` cycles into ``rst_n``, then
the poll of the TAP instruction set; every run: the AHB-Lite response rules in
the reset) were run with Verilator 5.046 on the RTL before and after the
change, with the same bench, outside sign-off:

- RTL of release 1.1 (commit 055fb57), seed 6: ``test=ahb`` failed with 19
  errors (every write and read whose data phase started in the reset
  completed with OKAY at once; the writes that did so were lost, for example
  PREDICT read 00014280 after an OKAY write of 00017122), and
  ``test=resets`` with 12 (the four requests with Update-DR in the reset left
  the TAP poll at 0000 for 5,330 cycles, and the requests that a reset met
  before the ``clk`` side saw them did not run).
- RTL of aa05283: all twelve runs pass at seeds 6 and 11 to 16 from random
  starts, and from all-zero and all-one starts (96 runs). ``test=resets``
  reports: 5 resets before the request ran normally, 6 with ``rst_n`` falling
  before the request ran after the reset, 11 after the handshake left no
  run, and of the 88 others 37 gave a run after the reset and 51 none; 4 of 4
  requests with Update-DR in the reset ran to done.

With the new RTL, seed 12 first failed the power-up check: a BIST run started
after the ``clk`` reset. From a random start at 0, ``tap_trst_n`` gave the
simulator no falling edge, so the TAP's asynchronous reset did not act until
the first ``tck`` edge, and a random request reached the ``clk`` side, which
no longer acknowledges in the reset. In silicon the low level resets the TAP.
The bench's power-up now gives ``tap_trst_n`` a falling edge 10 ps in.

Run f13 is ``make function`` at commit fd01bc0 (sign-off's lock, design,
bench, coverage and mutants, 5 cores): all pass. Lines 99.72%, branches
98.89%, mutants 29 of 30 and 19 of 20 in control, with the two survivors of
runs/mutant-survivors.rst (the occupancy one is drawn as number 102 here,
103 there; the same line and change). Bench figures: 258 cycles a tile, latency figure
297 (298 edges, see the README), spread 0, BIST through the TAP on the RTL
2,580 cycles.

Run r13
=======

Run r13 is ``make -k -j2 signoff`` from a clean clone of commit aa05283 whose
``build`` link named an empty folder, on a machine of 15 cores (Xeon at
2.0 GHz) and 47 GB with no swap, at the flow's thread counts. It started at
23:42. The clone was moved forward to commit fd01bc0 (bench and documents)
before the layout stages read any of its files; no stage reads them. The
four-state reset check passed at its start, and its negative copy failed as
it must.

Stage times (elapsed, from the ORFS logs). Global placement shared the
machine with bench runs and ``make function`` for its first 20 minutes; the
stages after it ran alone and still took about twice r11's times.

.. list-table::
   :header-rows: 1

   * - stage
     - r13
     - r11
   * - synthesis (Yosys twice, then the database)
     - 9 min 32 s
     - 4 min 44 s
   * - floorplan
     - 6 min 4 s
     - 3 min 0 s
   * - placement (global 27 min 18 s, repair 9 min 36 s, detailed with the
       stitch and spares 12 min 34 s)
     - 50 min 7 s
     - 25 min 38 s
   * - clock tree
     - 21 min 15 s
     - 11 min 36 s
   * - global route with its repair (peak 5.6 GB)
     - 31 min 13 s
     - 20 min 48 s

.. code-block:: text

   Scan stitch: 29819 flops in 16 chains, 1960 lockup latches, 21 flops reordered for long hops, 35 end flops drawn in, worst hop 20.0 um
   Spare cells: 40 groups of 7 cells, 280 cells, 33.2 um2, pitch 41.2 x 40.9 um, worst reach 40.7 um

At the clock tree setup read -50.8 ps (TNS -2.45 ns) and hold +7.7 ps (r11:
-53.8 ps, +6.8 ps). The global route has no overflow (23.1% of the resources
used, 1,452,558 um); ahead of it 153 data nets were split (r11: 160). After
its repair setup read -39.2 ps on 415 endpoints, worst at lane 3's scatter
start step, against -21.6 ps on 229 for r11, with 312 hold buffers added. On
r11 the routed ECO took -21.6 ps at this point to +5.3 ps at sign-off; whether
it closes -39.2 ps is not known until the route.

Detailed routing ran at 12 threads from 01:46 to 06:01 (4 h 18 min, peak
35.7 GB; r11: 1 h 51 min, 35.9 GB) and ended with 0 violations after 8 passes
(64,595, 9,693, 8,966, 297, 14, 3, 3, 0; 1,876,567 vias). ``5_route.odb`` is
in the run's build folder. The routed ECO, the finishing steps, the GDS,
sign-off and the own checks had not run when this record was committed: the
make was still in the ECO's extraction, and the working session had to end
before it could finish. Sign-off takes about 1 h 33 min on r11's machine and
would take about twice that here.
