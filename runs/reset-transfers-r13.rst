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
(64,595, 9,693, 8,966, 297, 14, 3, 3, 0; 1,876,567 vias). The make then
began the routed ECO's extraction, and was stopped there when the working
session had to end.

Restart, ECO and GDS
--------------------

The same ``make -k -j2 signoff`` was started again in the same folder at
06:59:37, with the clone moved forward to commit 12458ac
(documents and run records only, which no stage reads, so no stamp changed).
It ran the four-state reset check again (pass; its negative copy failed as
it must) and took up the routed ECO from the start of its first step, on the
``5_route.odb`` of the first part; no earlier stage was built again. The run
is therefore one make from an empty folder with one restart, like r11, and
not an uninterrupted one. Layout time to the GDS was 6 h 19 min before the
stop and 39 min 36 s after it, 6 h 59 min in all (r11: 3 h 24 min).

.. list-table::
   :header-rows: 1

   * - stage
     - r13
     - r11
   * - detailed route and fill
     - 4 h 19 min 5 s
     - 1 h 50 min 53 s
   * - routed ECO, guard split (``plan of 0 splits written``)
     - 4 min 33 s, extraction included
     - 2 min 41 s
   * - threshold and clock swaps, applied
     - 15 min 42 s
     - 5 min 44 s
   * - finishing: fill, final report and extraction (16 min 20 s), GDS
     - 18 min 43 s
     - 9 min 41 s

The routed ECO's guard found no data net to split, so the block was routed
once. The swaps, as ``flow/eco.tcl`` reports them on the routed block
extracted at the typical corner and timed at SS and FF against the flow
constraints:

.. list-table::
   :header-rows: 1

   * - step of ``flow/eco.tcl``
     - worst setup (ps)
     - setup TNS (ps)
     - worst hold (ps)
   * - before
     - -83.27
     - -4,084.12
     - -2.39
   * - after the clock skew swaps (skew 108.9 to 65.4 ps at SS, 85.9 to
       64.1 ps at FF, over 31,783 registers)
     - -77.33
     - -2,817.74
     - +3.14
   * - after the setup swaps
     - -18.07
     - -42.03
     - +1.46
   * - after the hold swaps (370 cells slowed)
     - -1,384.64 (stale, see below)
     - -9,988,845.00
     - +8.05
   * - after the second setup swaps
     - -18.07
     - -42.03
     - +4.65
   * - after the setup swaps in the clock (10 clock cells)
     - +5.97
     - 0.00
     - +4.65
   * - after the slew swaps (0 load pins over 300 ps)
     - +5.97
     - 0.00
     - +4.65

.. code-block:: text

   ECO: 1173 instances change flavour (R to SL: 470, L to SL: 335, L to R: 363, SL to L: 5)
   ECO apply: 1173 swaps, 175815 nets keep their wires

The routed block started 83 ps short, against the -39.2 ps of the global
route, and the setup swaps left lane 3's scatter start step 18.1 ps short
with every data cell of the printed path already SLVT; the clock swaps closed it, taking
the launch register's clock earlier or the capture register's later, where
no other slack, hold or the skew span suffered. Before the skew swaps the
RAM clock leads were lengthened by 9 clock cells (u_ram_s3_1 read -4.3 ps and
ended at 24.0 ps); the skew swaps moved 7 clock cells and one RAM buffer.
The summary after the hold swaps is the stale reading of design review DR47
again: the path report printed at that moment gives the worst ``clk`` path as
-18.1 ps, and the next pass found the same. The ECO changed the flavour of
1,173 cells (696 on r11); no cell moved and no wire changed.

Sign-off
========

After the GDS the make ran the own checks (the chain check and its faults
first) and started sign-off once a job was free. Sign-off ran
from 08:16:06 to 11:16:21 (3 h 0 min; r11: 1 h 33 min) and ended SIGNOFF PASS.
From the start of the make to the verdict, 10 h 36 min of running.

.. code-block:: text

   PASS  slack        105 of 105 items passed, 4837 s
   PASS  routing      6 of 6 items passed, 10810 s
   SIGNOFF PASS dogpf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` is the file that this run wrote with ``--record``. The
routing check took most of the time: it ran the router's checker in seven
strips of a 17 um tile grid and again in seven strips of a 21 um grid (the
scripts and logs in the run's ``signoff/routing`` folder; the strips' own
reports held 19 to 148 markers on the first grid and 0 to 11 on the second),
and its rules item reads ``0 violations``. Sign-off's help says that it
leaves out the false markers that a bare check reports at its tiles' edges;
the strips' markers were not read one by one here. The GDS's DRC deck found no violation.

.. list-table::
   :header-rows: 1

   * - figure
     - r11
     - r13
   * - setup, worst over modes and corners
     - +5.3 ps (``divisor[78]`` to lane 2's ``g_step[4]``, SS)
     - +6.0 ps at SS in func, capture, mbist and tap (lane 2's scatter end
       step, ``g_step[6].digits_in[0]`` to ``g_step[7].remainder_in[22]``);
       shift +1,824.4 ps
   * - hold
     - +5.5 ps (FF)
     - +5.5 ps at FF (lane 0's weight, ``partial[44]`` to ``partial[60]``)
   * - worst slew
     - 299.5 ps
     - 279.4 ps (SS)
   * - clock slew at TT, port skew
     - 38.3 ps, 22.4 ps
     - 41.7 ps; 30.5 ps in func, capture, mbist and tap (39.2 ps in shift
       against 500 ps)
   * - IR drop, power
     - 1.06%, 155.6 mW
     - 1.06% VDD (6.68 mV), 0.89% VSS, 155.8 mW
   * - cells, buffers and ties aside (synthesis)
     - 146,862 (161,605)
     - 146,964 (161,791)
   * - wire length (signal nets)
     - 1,165,440 um
     - 1,138,754 um, 1,876,567 vias

Own checks
==========

Every own check ran in the same make on the ECO variant's ``6_final.odb``,
and every ``-fault`` target failed on its spoilt copy as it must.

.. list-table::
   :header-rows: 1

   * - check
     - r11
     - r13
   * - chains (``make final-chains``)
     - 1,866 to 1,867 flops, worst hop 20.1 um, 1,845 lockup latches
     - 16 chains of 1,863 to 1,864 flops (29,819), worst hop 20.4 um,
       1,960 lockup latches on 29,803 hops, none missing; the swap and
       branch faults fail
   * - shift simulation of every chain
     - pass
     - pass; the chain file one flop too long fails (chain 0, 125 of 257
       bits wrong)
   * - BIST through the TAP on the routed netlist
     - 2,857 ``clk`` cycles, all 12 pass
     - 2,857 ``clk`` cycles, all 12 pass; a stuck bit in u_ram_s0_0 fails
       that macro alone
   * - clock tree, extracted
     - skew 64.9 ps SS, 55.3 ps FF; insertion 447.6 ps mean, 478.3 latest;
       RAM leads 24.3 to 68.1 ps
     - skew 65.4 ps SS (416.1 to 481.5 ps), 65.6 ps FF (248.3 to 313.9 ps);
       insertion 447.5 ps mean, 481.5 ps latest; RAM leads 24.0 to 62.7 ps
   * - layout figures
     - SLVT 7.3%, hold buffers 2.18%, utilization 56.3%
     - SLVT 8.0% (14,174 of 178,267), hold buffers 2.42% (8,880, 647 of
       26,802 um2), utilization 56.5% (cells 26,802 um2, RAMs 11,236 um2),
       outline 333.936 x 208.710 um
   * - four-state reset check
     - pass
     - pass, at the start and again at the restart

The BIST figure is that of r11 to the cycle: the change at aa05283 moves the
start of a TAP request after a reset, not a request made after both resets.

Views
=====

``make views`` and then ``make views-fault`` ran on a copy of r13's build
folder (``cp -a`` of its flow results, in a second clone of the same commit
whose files were dated before the results, so that no stage ran again),
beside sign-off, at 08:25 to 09:46 and 10:05 to 10:08. Every read-back
passed, and every read-back failed on its spoilt copy. The reference
registers of the view constraints are the same in all five modes at each
corner, and sign-off's timing run chose the same ones in all 15 mode and
corner sessions (compared in each session's ``effective.sdc``):

.. code-block:: text

   SS  clk u_back.g_bank[0].u_write.bank_wdata[55]$_DFF_P_/CLK         tck u_tap.u_done_sync.stage1$_DFF_PN0_/CLK
   TT  clk u_ram_a2.rdata[74]$_DFFE_PP_/CLK                            tck u_tap.fail_held[9]$_DFFE_PN0P_/CLK
   FF  clk u_front.u_cell_table.acc_low[356]$_SDFF_PP0_/CLK            tck u_tap.u_busy_sync.q$_DFF_PN0_/CLK

The models' ``clk`` insertion from the pin in functional mode is 341.3 to
441.5 ps (mean 402.5 ps) at SS, 252.8 to 345.6 ps (mean 303.7 ps) at TT and
201.9 to 291.2 ps (mean 246.8 ps) at FF; ``dogpf.v`` links with 178,279
instances and 708 ports.

The flow's extraction ``6_final.spef`` (the views' ``dogpf.spef``) and
sign-off's ``SS.spef``, ``TT.spef`` and ``FF.spef`` of this run are the same
file apart from the date line (``diff`` after the header).
