=====================================================================
A TAP request taken again after the clk reset: RTL 8b1b8c3, run r14
=====================================================================

This record covers the RTL change of commit 8b1b8c3 (design review DR50),
its bench runs, and run r14, which lays the change out by a netlist change
on the global route of run r13.

The change
==========

Before the change (RTL aa05283, DR49) the ``clk``-domain reset cleared the
BIST request synchronizer and the seen flag, which is the acknowledge, to 0.
IEEE 1149.1 lets TCK stop at 0, and a TAP parked with TCK stopped right after
its DR scan of MBIST_CTRL has not yet sampled the acknowledge, so it holds its
request high for as long as TCK is stopped. After a reset the ``clk`` side saw
that held level as a new rise, three edges after the internal reset ended, and
ran the BIST again: one Update-DR, two runs, with ``in_ready`` low for about
2,560 cycles and an AHB-Lite start in that time refused. A reset in a run that
the TAP had not yet seen acknowledged gave the same second run. Before DR49
the same flops were forced to 1 in the reset, and requests were lost instead:
forcing the ``clk`` side's record of the handshake to either value breaks it.

After it, the synchronizer has no reset, and in the reset the seen flag is
``seen & sync``: it holds a request that has been seen, and it falls when the
TAP lowers its request, so the TAP can end the handshake while the reset
lasts. A request taken or refused before the reset stays acknowledged; one
that the ``clk`` side has not taken when the reset asserts keeps a low
acknowledge and is taken, or refused, at the first ``clk`` edge after the
internal reset where it had risen two edges or more before.

In gates the change is three cells: the AND2 of the first synchronizer stage
and the NOR2 of the second lose their reset input, and the seen flag's AND2
becomes an OA21. A new synthesis of the RTL (flow variant dr50) has the same
29,903 register names as r13's but for these three
(``u_mbist.u_request_sync.stage1$_DFF_P_``, ``u_mbist.u_request_sync.q$_DFF_P_``
and ``u_mbist.tap_acknowledge$_DFF_P_``, which were ``$_SDFF_PP0_``). ABC maps
the rest of the logic differently, as it does after any change of its input:
162,009 cells against r13's 161,791. The ECO therefore takes only the register
names from it, and sign-off's equivalence compares the ECO's final netlist
with it by function, register by register.

Bench
=====

The new checks of ``test=resets`` were run with Verilator 5.046 outside
sign-off, with the same bench on both RTLs:

- a TAP request that has run, with TCK stopped low in Run-Test/Idle one cycle
  after Update-DR, then ``rst_n`` of 3, 10 and 6 cycles at 100, 1,100 and
  2,100 cycles after done, and of 4 cycles 500 cycles into the run: no run and
  ``in_ready`` high for 3,000 cycles after the reset, then the next request,
  with TCK running, must run;
- ``rst_n`` of 400 cycles over a TAP run with TCK running, with an Update-DR
  in the reset after the TAP has lowered the first request: one run after the
  reset and none after that;
- the sweep of ``rst_n`` over a TAP request and the R4 sweep: no run after a
  reset whose ``rst_n`` falls more than two ``clk`` periods after the request
  rises (before: only after the TAP had ended the handshake);
- the check after the last ``tap_trst_n`` trial: no run after a reset that
  meets a request already taken (before: a wait for such a run).

Results:

- RTL of aa05283: ``test=resets`` fails with 5 errors at seeds 6, 10 and 13
  and from all-zero and all-one starts. At seed 10 the first new case reads
  MBIST_STATUS 0x00010000 (busy) after the reset, and ``in_ready`` is low in
  2,564 of 3,000 cycles; the sweep, the R4 sweep and the check after
  ``tap_trst_n`` each see a second run.
- A copy of the new RTL whose seen flag only holds in the reset
  (``tap_request_seen <= tap_request_seen``): ``test=resets`` fails with 3
  errors at seed 10, in the 400-cycle case, since the acknowledge stays high
  through the reset and the TAP drops the Update-DR made there.
- RTL of 8b1b8c3: all 12 bench runs pass at seeds 6 and 11 to 16 and from
  all-zero and all-one starts (108 runs). At seed 10 ``test=resets`` reports
  5 resets before the request ran normally, 6 with ``rst_n`` falling before
  the request ran after the reset, 97 after the request was taken left no run
  after the reset, and of the 2 others 1 gave a run after the reset and 1
  none; its simulated time grew from 163 to 207 us, and the twelve runs take
  12.9 s together on this machine. The four-state reset check passes, and its
  copy with one reset removed fails.

Run f14 is ``make function`` (sign-off's lock, design, bench, coverage and
mutants, 3 cores) at commit 3edab4d: all pass, with lines 99.72%, branches
98.89%, mutants 29 of 30 and 19 of 20 in control (the two survivors of
runs/mutant-survivors.rst), and the bench figures of f13: 258 cycles a tile,
latency figure 297, spread 0, BIST through the TAP on the RTL 2,580 cycles.

Run r14
=======

Run r14 is ``make -k -j2 signoff ECO_DR50=1`` in a clone of commit f13d72b
(moved forward later to commits that change only the bench and documents),
whose build folder is a copy of r13's up to the global route, with r13's
``5_1_grt.odb`` and ``5_1_grt.sdc`` saved as ``5_1_grt_aa05283.odb`` and
``.sdc``. Everything after r13's global route is built again; r13's
placement, clock tree and global-route guides of every net that the change
does not touch are kept. Same machine as r13 (15 cores, 47 GB, no swap), at
the flow's thread counts.

The make synthesized the RTL in variant dr50 (13 min, beside bench runs), and
``flow/eco_dr50.tcl`` changed the global route:

.. code-block:: text

   ECO DR50: r13's handshake found: _275651_ (AND2), _272303_ (NOR2), _272423_ (AND2)
   ECO DR50: register u_mbist.u_request_sync.stage1$_SDFF_PP0_ is u_mbist.u_request_sync.stage1$_DFF_P_
   ECO DR50: register u_mbist.u_request_sync.q$_SDFF_PP0_ is u_mbist.u_request_sync.q$_DFF_P_
   ECO DR50: register u_mbist.tap_acknowledge$_SDFF_PP0_ is u_mbist.tap_acknowledge$_DFF_P_
   ECO DR50: eco_dr50_seen_next replaces _272423_, placed at (150.012, 193.590), 0.000 um from the AND2's place
   ECO DR50: 2 names changed in the flow's constraints
   ECO DR50: applied

The incremental global route gave the eight changed nets new guides (the
first stage's request net 7 to 9 guide boxes, its former reset net 15 to 10,
the acknowledge 6 to 8). Run on its own output, the script stops at its first
check (``FLW-0960 ECO DR50: no instance
u_mbist.u_request_sync.stage1$_SDFF_PP0_``), as it must on any database but
r13's.

The detailed route ran at 12 threads from 14:42 to 19:09, with the
synthesis, bench builds and two runs of ``make function`` (3 cores) beside it
for its first hour. Pin access took 14 min 52 s (r13: 11 min 25 s). The
router ended with 0 violations after 9 passes, against 8 on r13:

.. list-table::
   :header-rows: 1

   * - figure
     - r13
     - r14
   * - violations after each pass
     - 64,595, 9,693, 8,966, 297, 14, 3, 3, 0
     - 64,154, 9,683, 9,125, 293, 50, 4, 1, 1, 0
   * - router time, peak memory
     - 4 h 2 min 48 s, 36.5 GB
     - 4 h 7 min 57 s, 36.9 GB
   * - wire length, vias
     - 1,138,753 um, 1,876,567
     - 1,138,771 um, 1,876,993

The route is not r13's: the changed nets move other wires, and the router
takes another path to the same end.

The routed ECO followed at 19:10. Its guard found no data net to split
(``plan of 0 splits written``), so the block was routed once. The swaps, as
``flow/eco.tcl`` reports them on the routed block extracted at the typical
corner and timed at SS and FF against the flow constraints:

.. list-table::
   :header-rows: 1

   * - step of ``flow/eco.tcl``
     - worst setup (ps), r14
     - setup TNS (ps), r14
     - worst hold (ps), r14
     - worst setup (ps), r13
   * - before
     - -65.10
     - -3,955.43
     - -3.42
     - -83.27
   * - after the clock skew swaps
     - -53.08
     - -2,387.65
     - +4.86
     - -77.33
   * - after the setup swaps
     - -19.24
     - -25.15
     - +4.86
     - -18.07
   * - after the hold swaps (347 cells slowed)
     - -1,397.67 (the stale reading of DR47)
     - -9,447,054.00
     - +5.60
     - -1,384.64
   * - after the second setup swaps
     - -19.24
     - -25.15
     - +3.37
     - -18.07
   * - after the setup swaps in the clock (10 clock cells)
     - +5.01
     - 0.00
     - +3.37
     - +5.97
   * - after the slew swaps (0 load pins over 300 ps)
     - +5.01
     - 0.00
     - +3.37
     - +5.97

.. code-block:: text

   ECO: 998 instances change flavour (R to SL: 327, L to SL: 324, L to R: 343, SL to L: 4)

Before the skew swaps u_ram_s3_1's clock lead read -7.1 ps and u_ram_s1_1's
13.2 ps; after them the twelve leads read 31.7 to 75.7 ps in the ECO's view.
The ECO ends with hold at +3.37 ps in its own view, 1.3 ps under r13's +4.65
ps; sign-off's hold at FF is read on its own extraction and constraints.

Restart and sign-off
====================

The finishing steps (fill, final report and extraction) wrote ``6_final.odb``
at 19:31 and the GDS at 19:46. The make then began the own checks (the shift
and BIST simulations of the routed netlist, two jobs) and was stopped at
19:48, before sign-off started, because the working session had to end;
nothing of those checks was kept. Layout time from the start of the make to
the GDS was 5 h 18 min, synthesis of variant dr50 and the ECO included (r13:
6 h 59 min from an empty folder).

The next working session made a new clone of commit 7460543 (which changes
only documents after 3edab4d) on the same machine, linked its ``build`` to
the same folder and ran ``make -k -j2 signoff ECO_DR50=1`` again at 21:05.
Every content stamp matched, so no stage was built again; the make went
straight to the four-state check, sign-off and the own checks. Sign-off ran
from 21:05 to 00:18 (3 h 13 min; r13: 3 h 0 min) and ended SIGNOFF PASS:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 2660 s
   PASS  slack        105 of 105 items passed, 5497 s
   PASS  routing      6 of 6 items passed, 11582 s
   SIGNOFF PASS dogpf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` is the file that this run wrote with ``--record``.
Sign-off's equivalence compared the final netlist with the dr50 synthesis
(``-D synth=dr50``): the same port bits, 358 of 358 outputs, and 30,328 of
30,328 registers' next states, clocks and resets proved equal (with
``scan_en`` at 0, scan outputs not compared), and 1,156 of 1,156 macro
inputs. The gate-level simulation ran the bench of commit 3edab4d, with the
new reset cases, on the routed netlist. The routing check's rules item reads
``0 violations``; the strips' own markers were not read one by one here.

.. list-table::
   :header-rows: 1

   * - figure
     - r13
     - r14
   * - setup, worst over modes and corners
     - +6.0 ps at SS (lane 2's scatter end step, ``g_step[6].digits_in[0]``
       to ``g_step[7].remainder_in[22]``)
     - +5.0 ps at SS in func, capture, mbist and tap (lane 0's scatter end
       step, ``g_step[7].digits_in[0]`` to ``g_step[8].digits_in[0]``);
       shift +1,824.4 ps
   * - hold
     - +5.5 ps at FF (lane 0's weight, ``partial[44]`` to ``partial[60]``)
     - +4.4 ps at FF in every mode (a scan hop of the cell table,
       ``prefix_mass[611]`` to ``prefix_mass[559]``'s scan input)
   * - worst slew
     - 279.4 ps (SS)
     - 284.7 ps (SS) against 320 ps, 0 pins over
   * - clock slew at TT, port skew
     - 41.7 ps; 30.5 ps in func, capture, mbist and tap (39.2 ps in shift)
     - 42.1 ps, 0 of 31,863 clock pins over; 26.8 ps in func, capture, mbist
       and tap against 46.9 ps (36.9 ps in shift against 500 ps)
   * - IR drop, power
     - 1.06% VDD (6.68 mV), 0.89% VSS, 155.8 mW
     - 1.06% VDD (6.67 mV), 0.89% VSS, 155.8 mW
   * - cells, buffers and ties aside (synthesis)
     - 146,964 (161,791)
     - 147,125 (162,009, variant dr50; the layout keeps r13's cells but
       three)
   * - wire length (signal nets)
     - 1,138,754 um, 1,876,567 vias
     - 1,138,771 um, 1,876,993 vias

Hold at sign-off (+4.4 ps at FF) is 1.1 ps under r13's and 1.0 ps above the
routed ECO's own figure (+3.4 ps); the worst hold path is a scan hop with no
logic between the flops, and every path meets.

Own checks
==========

Every own check ran in the same make on the ECO variant's ``6_final.odb``
(21:05 to 22:24, beside sign-off), and every ``-fault`` target failed on its
spoilt copy as it must.

.. list-table::
   :header-rows: 1

   * - check
     - r13
     - r14
   * - chains (``make final-chains``)
     - 16 chains of 1,863 to 1,864 flops (29,819), worst hop 20.4 um, 1,960
       lockup latches
     - the same: 16 chains of 1,863 to 1,864 flops, worst hop 20.4 um,
       1,960 lockup latches on 29,803 hops, none missing; the swap fault
       fails 4 checks and the branch fault 1
   * - shift simulation of every chain
     - pass
     - pass; the chain file one flop too long fails (chain 0, 125 of 257
       bits wrong)
   * - BIST through the TAP on the routed netlist
     - 2,857 ``clk`` cycles, all 12 pass
     - 2,857 ``clk`` cycles, all 12 pass, ``in_ready`` high after the run;
       a stuck bit in u_ram_s0_0 fails that macro alone
   * - clock tree, extracted
     - skew 65.4 ps SS, 65.6 ps FF; insertion 447.5 ps mean, 481.5 ps
       latest; RAM leads 24.0 to 62.7 ps
     - skew 67.2 ps SS (419.1 to 486.3 ps), 67.8 ps FF (245.4 to 313.1 ps);
       insertion 451.7 ps mean, 486.3 ps latest; RAM leads 31.7 to 75.7 ps;
       the spoilt copy fails 4 checks
   * - layout figures
     - SLVT 8.0% (14,174 of 178,267), hold buffers 2.42%, utilization 56.5%
     - SLVT 7.9% (14,021 of 178,267), hold buffers 2.42% (8,880, 647 of
       26,802 um2), utilization 56.5% (cells 26,802 um2, RAMs 11,236 um2),
       outline 333.936 x 208.710 um; the spoilt copy fails 4 checks
   * - four-state reset check
     - pass
     - pass; the copy with one reset removed fails

The clock skew is 1.8 ps wider at SS than on r13 and the RAM leads span
31.7 to 75.7 ps. The clock tree is r13's; the routed ECO's RAM-lead step
swapped 9 clock cells, as on r13, and its clock-cell choices differ since the
route differs. Which swaps make the 1.8 ps was not traced. All stay inside
their own targets (75 ps, 20 to 80 ps).

Views
=====

``make views ECO_DR50=1`` and then ``make views-fault ECO_DR50=1`` ran on a
copy of r14's flow folder (``cp -a``, in a second clone of commit 7460543;
the content stamps matched and no stage ran again), from 23:14 to 00:38 (beside sign-off until
00:18). Every read-back passed (0 FAIL lines in
``readback.txt``: layout, GDS, five Liberty models, each mode's constraints
at every corner, chains). The reference registers of the view constraints
are the same in all five modes at each corner, and sign-off's timing run
chose the same ones in all 15 mode and corner sessions (compared in each
session's ``effective.sdc``):

.. code-block:: text

   SS  clk u_back.g_bank[1].u_write.bank_wdata[26]$_DFF_P_/CLK              tck u_tap.scan_mode$_DFFE_PN0P_/CLK
   TT  clk u_front.g_lane[0].u_weight.w3[0]$_DFF_P_/CLK                     tck u_tap.fail_held[2]$_DFFE_PN0P_/CLK
   FF  clk u_front.g_lane[1].u_arrival.taken_particle[3]$_DFFE_PP_/CLK      tck u_tap.fail_held[0]$_DFFE_PN0P_/CLK

The models' ``clk`` insertion from the pin in functional mode is 335.8 to
446.1 ps (mean 406.4 ps) at SS, 250.1 to 344.7 ps (mean 306.2 ps) at TT and
200.5 to 290.4 ps (mean 248.3 ps) at FF; ``dogpf.v`` links with 178,279
instances and 708 ports. The flow's extraction ``6_final.spef`` and
sign-off's ``SS.spef``, ``TT.spef`` and ``FF.spef`` of this run are the same
file apart from the header (``diff`` after line 9).

``make views-fault ECO_DR50=1`` (00:39 to 00:42) then failed every read-back
on its spoilt copy, as it must:

.. code-block:: text

   FAIL  outline: bounding box (0,0;333.936,208.71) against the abstract's 334.936 x 208.710 um
   FAIL  obstructions: layers M1 M2 M4 M5 M6 M7 M8 M9; outline left open on M3
   FAIL  insertion: no clock tree paths or mean arrival for clk
   FAIL  flow-only: 3 commands of the flow SDC, 1 in the hand-off files {dogpf_func.sdc: set_multicycle_path -setup 10 -from [get_ports scan_en]}
   FAIL  stand-alone: 7 files, 3 lines that source or name anything outside the folder {dogpf_ports.sdc:6 names /opt/signoff} ...

Layout picture
==============

``runs/layout-route.png`` is ``scripts/layout_picture.py`` on r14's
``6_final.def``. The placement is r13's but for the OA21x2, so the picture
matches r13's.
