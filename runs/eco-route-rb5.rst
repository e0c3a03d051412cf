====================================================================
Routed ECO on the fixed outline: split nets and clock swaps (eco10)
====================================================================

Rebuild rb5 (commit 65d0c43, runs/rebuild-fixed-outline.rst) took the
outline fixed at RTL freeze through the detailed route (route6) and its ECO
(eco8). ``signoff run --only slack,electrical`` on eco8 failed on two counts
that threshold swaps had not mended:

- setup -10.2 ps at SS on two endpoints, from
  ``u_front.u_scatter_control.divisor[53]`` to lane 3's divider step
  ``g_step[3].digits_in[0]``, every cell of the path SLVT already;
- slew on the loads of ``net19310``: 333.5 ps at SS, 335.9 ps at TT and
  347.5 ps at FF against 320 ps, on 9 to 12 of its 40 loads.

This record covers the two steps added to the ECO for them, the trials of the
routed ECO, and run eco10: ``make gds`` of the commit that carries them, on
route6, on the machine of rb5 (15 cores, 48 GB, no swap). Threads: 12 in the
routed ECO, 8 elsewhere.

The slew of net19310
====================

A session at SS on eco8's extracted database (``report_net``, the driver's
and the loads' slews, ``report_checks`` through the driver) read:

::

    Net net19310: Pin capacitance 13.3874-22.1129, Wire capacitance 28.5553
                  (fF), 1 driver, 40 loads
    place19359/A slew 139.2 ps   place19359/Y slew 32.8 ps (BUFx10, SLVT)
    _262862_/A2 slew 333.5 ps

The driver switches in 33 ps; the loads see 333 ps through 28.6 fF of wire.
The 40 loads (``OA22x2`` A2 pins) spread over 38 x 26 um west and south of
the driver. The cause is the wire's resistance, so no swap of the driver or
of the cells ahead of it can mend it; the global-route stage splits only nets of more than 64 loads
(design review DR36).

``flow/eco_route.tcl`` (step "select") extracts the routed block at TT and
takes every data net with a load over 280 ps. It parts the net's loads into
two groups by place (two-means from the load nearest the driver and the load
farthest from that one) and gives the group away from the driver a buffer of
the driver's kind at its mean location. On route6:

::

    ECO route: net net19310 (BUFx10_ASAP7_75t_L, 40 loads, worst 334.4 ps at TT):
               22 loads around (164.39, 58.64) take a BUFx10_ASAP7_75t_L
    ECO route: net net19988 (BUFx5_ASAP7_75t_L, 36 loads, worst 281.6 ps at TT):
               18 loads around (177.27, 45.54) take a BUFx5_ASAP7_75t_L
    ECO route: eco_slew_buffer_134331 placed at (164.48, 58.86)
    ECO route: eco_slew_buffer_234332 placed at (177.12, 45.36)

``net19988`` drives the B1 pins of the same ``OA22x2`` cells. The legalizer
placed both buffers with every other cell locked, within 0.3 um of their
targets.

Routing the split nets
======================

Step "apply" reads route6's database afresh in a session that does not
extract (OpenROAD issue 11471) and routes after the split. Three tries, at 12
threads:

.. list-table::
   :header-rows: 1

   * - try
     - what the router was given
     - outcome
   * - a
     - the 4 changed nets without wires and with new guides; every other net
       kept its wires and lost its guides; fillers placed before the route
     - first pass: 1,241 violations (metal spacing 513 on M1 and 628 on M2,
       shorts 28), 14 min, peak 37.9 GB; 1,152 left 80% into the second
       pass, which was stopped
   * - b
     - as a, but every net kept its guides; fillers after the route
     - first pass: 1,028 (metal spacing 325 on M1 and 629 on M2), 12 min 51 s,
       peak 36.7 GB; second pass 955; the third stopped 30% in with
       ``DRT-1231`` (no access point) on
       ``u_front.g_lane[3].u_arrival.pair[42]$_DFFE_PP_/SE``, a net that no
       change touched, as on route4's trials (runs/eco-fifth-pass.rst)
   * - c
     - every wire taken off; every net routed again from its guides (route6's,
       and new ones for the 4 changed nets)
     - 65,544 violations after the first pass, 9,956, 8,957, then 0 after
       the eighth (a stubborn-tiles pass); 1 h 47 min 9 s, peak 38.9 GB,
       no swap; the same pin access as route6 (4,954 pins, 724 unique
       instances)

In tries a and b the router ran pin access on about 5,000 pins only (4,954 in
try b), and its first pass read 0 violations in its first 20% and 371 to 436
at 30%. Both tries were stopped before the router wrote its violation report,
so where the violations stood was not read, and their cause was not found.
A retry that gave the pin of the ``DRT-1231`` stop to a new session as a net
to route again failed on the escaped brackets of the instance name, and the
approach was left for try c, which routes the block as the route stage does.
Try c is what ``flow/eco_route.tcl`` does now.

Setup by the clock (``flow/eco.tcl``, step 3b)
==============================================

The failing path of eco8 is 24 cells of SLVT, launched at 454.7 ps and
captured at 381.3 ps (clock arrivals at SS): the capture register's clock is
73 ps earlier than the launch register's. The ECO now takes such an endpoint
after its setup and hold swaps: a clock cell above the capture register
alone goes one flavour slower, or one above the launch register alone one
flavour faster, the cell with the fewest registers below it first. A trial
swap stays only where the endpoint gains at least 1 ps, no endpoint falls
under the aim (5 ps) or under the hold margin (10 ps) that was not there
before, the worst setup and hold slack do not fall, and every register below
the cell stays within the clock span at both corners. Cells above a RAM or
above a RAM's driving flops are left alone, so that the RAM leads hold.

A trial of the step alone on eco8's database and parasitics (slow and fast
corners, in a session of its own):

::

    ECO before (ps): worst slack max -10.23, tns max -10.57, worst slack min -3.06
    ECO clock setup: slow clock span 66.7 ps before the step
    ECO clock setup: fast clock span 51.6 ps before the step
    ECO clock setup: u_front.g_lane[3].u_scatter.u_end.g_step[3].digits_in[0]$_DFFE_PP_/D:
        clkbuf_leaf_1_clock_gate_0_r6_clock (10 registers) slower (capture), -10.2 to -0.4 ps
    ECO clock setup: u_front.g_lane[3].u_scatter.u_end.g_step[3].digits_in[0]$_DFFE_PP_/D:
        clkbuf_3_5__f_clock_gate_11_r5_clock (13 registers) faster (launch), -0.4 to 8.8 ps
    ECO clock setup: u_front.g_lane[2].u_scatter.u_end.g_step[6].digits_in[0]$_DFFE_PP_/D:
        clkbuf_leaf_28_clock_gate_1_r10_clock (6 registers) slower (capture), -0.3 to 8.7 ps
    ECO clock setup: 3 clock cells swapped
    ECO after the setup swaps in the clock (ps): worst slack max 5.02, tns max 0.00,
        worst slack min -3.06

Run eco10
=========

``make gds`` of commit f300ee9 on route6: the routed ECO above (try c), then
``flow/eco.tcl`` on its extraction, ``flow/eco_apply.tcl``, finishing and
GDS. The swap step, in the ECO's view (slow and fast corners, ps):

::

    ECO before:                          setup -31.82 (TNS -338.54), hold -11.70
    ECO clock skew round 0 to 4:         slow 67.7 ps, fast 51.3 ps at the end (6 clock cells)
    ECO after the clock skew swaps:      setup -31.80, hold -2.75
    ECO after setup swaps:               setup  -6.22 (TNS -9.00), hold -2.75
    ECO: 453 cells slowed for hold
    ECO after the second setup swaps:    setup  -6.22, hold +4.25
    ECO clock setup: u_front.g_lane[2].u_scatter.u_end.g_step[6].digits_in[0]$_DFFE_PP_/D:
        clkbuf_leaf_28_clock_gate_1_r10_clock (6 registers) slower (capture), -6.2 to 2.9 ps
    ECO clock setup: (same endpoint) clkbuf_leaf_15_clock_gate_1_r6_clock faster (launch)
        not taken, more endpoints under the hold margin
    ECO clock setup: (same endpoint) clkbuf_2_0__f_clock_gate_1_r10_clock (53 registers)
        slower (capture), 2.9 to 13.8 ps
    ECO clock setup: u_front.g_lane[3].u_scatter.u_end.g_step[3].digits_in[0]$_DFFE_PP_/D:
        clkbuf_leaf_1_clock_gate_0_r6_clock (10 registers) slower (capture), -2.8 to 7.1 ps
    ECO after the setup swaps in the clock: setup +5.04, hold +4.25
    ECO slew: 0 load pins over 300 ps
    ECO: 619 instances change flavour (R to SL: 77, L to SL: 84, L to R: 454, SL to L: 4)

The report after the hold swaps read -1,392.81 ps of setup, which the next
timing update did not confirm (as on eco3 and eco8; cause not found).

Own checks on eco10 (``make layout-figures clock-tree final-chains
final-shift final-mbist`` and their ``-fault`` targets):

::

    PASS  skew slow: 31701 registers from 398.4 to 466.1 ps, skew 67.7 ps against 75
    PASS  skew fast: 31701 registers from 239.0 to 291.2 ps, skew 52.2 ps against 75
    PASS  insertion slow: mean register arrival 432.4 ps against 520
    PASS  RAM lead: all 12 between 34.1 ps (u_ram_s2_1) and 75.1 ps (u_ram_s1_0)
    PASS  slvt share: 13099 of 176495 instances SLVT, 7.4% against 25%
    PASS  hold buffers: 7904 hold buffers, 576 of 26649 um2 cell area, 2.16% against 8%
    PASS  aspect: 333.94 x 208.71 um, 1.600:1
    PASS  outline: 333.936 x 208.710 um, 69695.8 um2, fixed at 333.94 x 208.71 um, at most 69,700 um2
    INFO  utilization: 56.2% of the core (cells 26649 um2, RAMs 11236 um2)
    PASS  balance: lengths 1866 to 1867;  hops: worst 20.1 um;  lockups: 1837 latches
    SCAN CHAIN CHECK PASSED; SCAN SHIFT PASSED (16 chains)
    PASS 2857 clk cycles from Update-DR, limit 20000; MBIST TAP PASSED

Every ``-fault`` target failed its spoilt copy as it should: the layout
figures on 4 checks, the clock tree on 4, the chain check on a swapped chain,
the shift on a chain file one flop long, and BIST on a fault planted in
``u_ram_s0_0`` alone.

Sign-off checks run alone on eco10 (run so10p, ``signoff run
signoff/dogpf.toml --only slack,electrical,clocks,drc,lvs``):

::

    PASS  drc          3 of 3 items passed, 716 s
          note: the deck ran on 143 of the die's 714 windows; --seed draws others
    PASS  lvs          7 of 7 items passed, 1832 s
          note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins
    PASS  electrical   31 of 31 items passed, 1956 s
    PASS  slack        105 of 105 items passed, 1960 s
    PASS  clocks       40 of 40 items passed, 4197 s
    figures: period_ns=0.938 setup_slack_ns=0.005042 hold_slack_ns=0.005331
    SIGNOFF PARTIAL dogpf (not signed off): 5 passed; not run: lock, design, ... record

Worst slack in the reports of the slack check, ns:

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - func, mbist, tap
     - 0.0050
     - 0.1256
     - 0.1706
     - 0.0166
     - 0.0089
     - 0.0053
   * - capture
     - 0.0050
     - 0.1298
     - 0.1876
     - 0.0166
     - 0.0089
     - 0.0053
   * - shift
     - 1.8067
     - 1.8601
     - 1.8893
     - 0.0166
     - 0.0089
     - 0.0053

The worst setup path is ``u_front.u_scatter_control.divisor[78]`` to lane
2's divider step ``g_step[4].digits_in[0]`` at SS; the worst hold is
``u_front.u_tile_control.tiles_scattered[1]`` to ``tiles_scattered[0]`` at FF.
The worst slew is 280.9 ps at SS, on
``u_back.g_bank[1].u_write.bank_wdata[50]$_DFF_P_/D``, against 320 ps
(257.1 ps at FF), so ``net19310``'s loads, 347.5 ps at FF on eco8, are under
it too.

The clocks check reads the port-register skew of ``clk`` at 21.1 ps worst
(func, capture, mbist and tap at SS, against 46.9 ps) and the clock slew at
37.9 ps at TT, 0 of 31,781 clock pins over 60 ps.

The whole sign-off run of eco10 is so10 (below).

While the own checks ran with ``make -k -j2``, two sub-makes rewrote the
content stamps of the stages at once, and one of them moved an unchanged
digest over the synthesis stamp, so that synthesis, floorplan and the first
steps of placement ran again in the build folder before they were stopped.
Their results were byte-identical to the earlier ones (compared with a copy
of the same stages), the later stages' dates were restored in stage order,
and the stamp rule now writes each make's digest to a file of its own.

Sign-off run so10
=================

``make -k -j2 signoff`` from a clean clone of commit 2074d67, whose ``build``
link named the cache that holds rb5, route6 and eco10, so that every stage up
to the GDS had matching content stamps and none was built again (the ECO
results kept their dates of the eco10 run). The run took 1 h 24 min (19:07 to
20:31), sign-off's slowest check being routing at 4,842 s, beside the own
checks. Its last line::

    SIGNOFF PASS dogpf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check of the target passed, and each ``-fault`` target failed on
its spoilt copy:

.. list-table::
   :header-rows: 1

   * - check
     - so10 on eco10
   * - setup (sign-off)
     - +5.0 ps in func, capture, mbist and tap at SS (``divisor[78]`` to
       lane 2's ``g_step[4].digits_in[0]``); shift +1,806.7 ps
   * - hold (sign-off)
     - +5.3 ps at FF (``tiles_scattered[1]`` to ``tiles_scattered[0]``, the
       scan input), +8.9 ps at TT, +16.6 ps at SS
   * - output setup and hold (sign-off)
     - +42.4 ps (capture, SS, ``rst_n`` to ``oc_valid``), +33.9 ps (FF, to
       ``scan_out[6]``)
   * - port-register skew (sign-off)
     - 21.1 ps at SS against 46.9 ps (func, capture, mbist, tap); shift
       31.5 ps against 500 ps
   * - clock slew (sign-off)
     - 37.9 ps at TT, 0 of 31,781 clock pins over 60 ps
   * - slew and load (sign-off)
     - worst slew 280.9 ps at SS against 320 ps; worst load 13.3 fF against
       23.04 fF
   * - power, IR drop (sign-off)
     - 155.5 mW on the workload at SS; drop 1.06% on VDD (6.66 mV, at
       ``u_ram_s1_0``) and 0.88% on VSS against 2.4%
   * - size, area (sign-off)
     - 146,862 cells (161,605 at synthesis' count) against 225,000; die
       69,695.8 um2 against 69,700
   * - clock tree (own)
     - skew 67.7 ps at SS and 52.2 ps at FF against 75 ps; mean insertion
       432.4 ps at SS against 520 ps; RAM leads 34.1 to 75.1 ps; 0 gates
       in series
   * - layout figures (own)
     - outline 333.936 x 208.710 um (the fixed one), 1.600:1; SLVT 7.4%;
       hold buffers 2.16% of cell area
   * - scan chains, shift (own)
     - 16 chains of 1,866 to 1,867 flops, worst hop 20.1 um, 1,837 lockup
       latches; shift simulation passes through all 16; one flop too long
       fails one chain
   * - BIST through the TAP, routed netlist (own)
     - all 12 macros pass, 2,857 clk cycles after Update-DR; the planted
       fault fails its macro alone
   * - four-state reset (own)
     - 300 cycles after reset with no unknown control output; the copy with
       one reset removed fails
