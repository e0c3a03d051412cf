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

State at the end of the working session
=======================================

The finishing steps (fill, final report and extraction) wrote ``6_final.odb``
at 19:31 and the GDS at 19:46. The make then began the own checks (the shift
and BIST simulations of the routed netlist, two jobs) and had not started
sign-off when it was stopped at 19:48, because the working session had to
end; nothing of those checks is kept. Layout time from the start of the make
to the GDS was 5 h 18 min, synthesis of variant dr50 and the ECO included
(r13: 6 h 59 min from an empty folder).

Sign-off, the own checks and the views of r14 are still to run:
``make -k -j2 signoff ECO_DR50=1`` in the same folder takes the GDS as it
stands and runs them.
