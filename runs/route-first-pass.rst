===========================================
First routed database and sign-off (route1)
===========================================

We took the merged RTL (commit 980b13d) from its clock tree (run cts3)
through global routing, detailed routing, fill, extraction and GDS with the
flow of commit bbb6fa6, and ran ``make -k signoff`` on it. This is the first
database of the block with every net routed. It is not the RTL and synthesis
of the later commits, which add clock gating and the timing fixes
(runs/clock-gating.rst, runs/timing-placed.rst) and have only been placed.

Global routing (grt4)
=====================

Global routing had no overflow and used 21.4% of the M2 to M7 capacity (M2
41%, M3 35%, M4 22%, M5 and M6 about 10%, M7 0.3%). Repair on global-route
parasitics worked on the worst 10% of the failing endpoints for 40 minutes::

    final | 4 | 2024 | 493 | 36 | 302 | +0.2% | -81.782 | -25633.9 | -158722.3 | 5481 | ...remainder_in[17]$_DFFE_PP_/D
    [INFO RSZ-0046] Found 546 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 287 hold buffers.

Setup ended at -81.8 ps (TNS -158.7 ns over 5,481 endpoints, flow
constraints, slow corner), and hold was met at the 10 ps margin.

Detailed routing (route1)
=========================

The router ran at 6 threads for 3 hours 0 minutes (11,546 s with pin access)
and stopped at the 30-iteration limit with four violations:

.. list-table::
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 6 to 30
   * - violations
     - 60,106
     - 6,663
     - 4,117
     - 98
     - 22
     - 4

The four are M4 metal spacing between the obstruction of one RAM of a
mirrored sorted-bank pair and ``macro_rdata[0]`` of the other (for example
``u_ram_s0_0.u_macro`` against ``u_ram_s0_1.macro_rdata[0]`` at
x = 222.38 um), one for each pair. The pairs stand back to back, and the pin
of the lower bit lies too close to the neighbour's edge. A wider gap between
the pair, or a keep-out strip along it, is the fix, and needs a new floorplan.

The routed block has 1,168,719 um of wire (M2 289,545, M3 453,281, M4
274,208, M5 80,996, M6 68,778, M7 1,909) and 2,087,107 vias. The kit has no
antenna rules, and ``check_antennas`` found nothing.

Fewer threads did not make the router smaller. It held 47 GB resident through
the first two iterations, with up to 16 GB more in swap, about what 8 threads
took on the older netlist (runs/first-full-pass.rst). A swap file was added
to the machine by hand for this run; it is not part of the project, and a
machine with 48 GB and no swap cannot repeat the run.

Sign-off and own checks
=======================

``signoff run signoff/dogpf.toml`` ran complete on this database (all five
modes, both corners, power fed at the 104 bump points). Its verdict was
SIGNOFF FAIL. Nine checks failed only because their pending rows had become
stale (placement, macros, grid, antenna, power, drc, lvs, corners,
parasitics); those rows are removed. What stays open, with the figures of the
run::

    setup_slack_ns=-0.084515 hold_slack_ns=0.00382 power_mw=172.09 wire_length_um=1.1687e+06
    fail setup/func/SS: -0.084515 ns ... 3289 of 61624 endpoints miss
    fail output_setup/func/SS: -0.024913 ns ... to ahb_hrdata[30]
    fail drop/VDD: 3.0141 % (at most 2.4)   fail drop/VSS: 4.6654 % (at most 2.4)
    fail port_skew/func/SS/clk: 0.082203 ns (at most 0.0469)
    fail slew/func/SS: 245 pins over; worst 0.4125 ns (at most 0.32)
    fail rules/Metal_Spacing/M4: 4

- gatesim: the final netlist fails 12 of 24 items from one random start,
  with rs and oc beats at cycle 1 while ``rst_n`` is low. The reset assertion
  passes two synchronizer stages, so output valids keep their power-up value
  for two edges. The synthesized netlist passed.
- equiv, rtl and structure failed on scan that the configuration did not
  declare, and on the lockup latches, constant outputs and unread AHB-Lite
  inputs. They are now listed under inserted and allow. A rerun of equiv and
  structure alone on this database then passed; rtl was not rerun.
- crossings: the reset, TAP and BIST handshake synchronizers have no listed
  scheme yet.
- size: 166,460 cells against 150,000 for this netlist. The later netlist
  with clock gating passes at 148,130 (run integ3).

Own checks on the routed database, all from ``make`` targets:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - chain check
     - pass: 16 chains, 1,848 to 1,849 flops, worst hop 20.3 um, 1,338 lockups
   * - shift simulation, routed netlist
     - pass on all 16 chains; the one-flop-long chain file fails
   * - BIST through the TAP, routed netlist
     - pass, 12 macros in 2,857 clk cycles; the planted fault fails u_ram_s0_0 only
   * - SLVT share, hold buffers
     - 7.5% of instances, 6,148 buffers or 1.59% of cell area
   * - utilization, aspect
     - 55.8%, 341.71 x 213.57 um, 1.600:1
   * - skew, insertion (extracted)
     - 153.1 ps slow and 93.1 ps fast against 75 ps (fail); 542 ps latest at SS
   * - RAM clock lead
     - 9 of 12 within 20 to 80 ps; 102.0, 110.9 and 127.8 ps (fail)


Not run: the hand-off views (``make views``), and any ECO on the routed
database.
