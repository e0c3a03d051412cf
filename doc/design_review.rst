==================
Design review
==================

The plan was reviewed against the requirements before any design work, by
reviewers with no part in it who worked concrete cases through it. The table
keeps each fault with its failing case, its severity, the fix now in the
specification and the test or run that covers it. Bench runs are named by their
plusargs (``test=...``); each prints the finding's name when its check passes.
Rows DR13 to DR18 come from a second reading of the plan, made after the
first RTL, and their fixes are in the RTL and the layout flow. Rows DR19 to DR23
come from the routed design of runs route3 and eco1, and their fixes are the
one RTL change after freeze. Rows DR34 to DR36 come from rebuild rb3, its
sign-off runs so4 and so5, the ECO runs eco4 and eco5 and rebuild rb4. Row DR37
comes from sign-off run so7 and the ECO trials on route5. Rows DR24 and DR30 to DR33 come from the same
routed design and are fixed in the layout flow. Rows DR25 to DR29 come from a
reading of the regional clock plan by a reviewer with no part in it, made
before the rebuild. Rows DR38 and DR39 come from the sign-off checks of
rebuild rb5 on the fixed outline (eco8) and are fixed in the ECO stage.
Rows DR40 to DR48 come from running the README's ``make -k -j2 signoff`` from
an empty build folder and from a reading of release 1.0's hand-off, and are
fixed in the flow, the checks and the documents of release 1.1. Row DR49
comes from a report on transfers that meet the ``clk``-domain reset, and is
fixed in the RTL of commit aa05283, rebuilt from an empty folder and signed
off in run r13. Row DR50 comes from a report that a reset of the ``clk``
domain made the block take a TAP BIST request again that it had already run,
and is fixed in the RTL of commit 8b1b8c3, laid out by a netlist change on
r13's global route and signed off (run r14).

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - A walked comb took about 320 cycles to resample a tile with likelihood 1
       in cells 0 to 31 and 3 in 32 to 63, and about 450 with all weight in
       cells 48 to 63, so the next tile's latency reached 330 to 460 cycles.
     - serious
     - The comb is evaluated per particle during the scatter by exact division
       against W. Reading the resampled tile takes 256 cycles for any weights.
     - bench ``test=weights`` (both halves orders, last quarter, one heavy cell:
       latency and period), ``test=latency``
   * - DR2
     - A late scatter after conflicts let tile N+2 accumulate into the counts
       before tile N+1's snapshot, so tile N+1 lost a particle.
     - serious
     - ``in_ready`` falls at tile N+2's first particle beat until tile N+1's
       counts are in the snapshot.
     - bench ``test=random`` (single-tooth writes piled on one bank, which
       bank spreading cannot clear, then two tiles at full rate); RTL
       assertion on the accumulators
   * - DR3
     - Tile N+1's first header beat overwrote a likelihood that tile N's last
       particles still needed.
     - serious
     - Two likelihood tables used in turn, switched at the first particle beat.
     - bench ``test=random`` (different tables back to back, last beats in the
       low cells)
   * - DR4
     - Tile N+1's prefix overwrote W and the head-beat register while tile N
       waited on a low ``rs_ready``.
     - moderate
     - The head beat is gone with DR1. W, ``u`` and the written map belong to
       one bank set.
     - bench ``test=random`` (``rs_ready`` toggled around tile boundaries)
   * - DR5
     - W = 0 never completed a beat, and a step of W shifted right by 10 biased
       W = 700 and W = 2,047.
     - serious
     - Teeth are compared in exact integers. A tile with W = 0 gives 256 beats
       of zeros in the normal time.
     - bench ``test=edge`` (all weights 0, all likelihoods 0, every particle
       leaving, W = 700, W = 2,047, largest weights)
   * - DR6
     - Noise moved particles into the next cell, so conflicts are part of the
       steady state and a run on identity tiles cannot show the rate.
     - moderate
     - The workload runs model frames with noise and motion, and each bank set
       has its own router queues.
     - bench ``test=workload`` (tile period and conflict count)
   * - DR7
     - A write in the first cycle after ``rst_n`` rose was dropped by the
       address-phase register and completed with OKAY.
     - serious
     - The address-phase register is outside the reset. The data phase of a
       write issued in the first cycle after ``rst_n`` rises starts in the
       reset's last cycle, waits one cycle and completes after the reset
       (DR49).
     - bench ``test=ahb`` (writes in each of the first four cycles, read back),
       ``test=resets``
   * - DR8
     - A lane's clock gate was closed during reset, so its flops kept their
       power-up state.
     - serious
     - Every gate enable is forced on while the internal reset is asserted.
     - four-state reset simulation (Icarus), sign-off gate simulation from
       random and all-ones starts
   * - DR9
     - With ``scan_en`` held by case analysis in every mode, the scan-enable
       tree was never timed.
     - moderate
     - The ``shift`` mode leaves ``scan_en`` free with an input delay.
     - ``shift`` mode timing, sign-off's ``constrained`` check
   * - DR10
     - One source point a bump on the thin M9 read about 3% of drop against
       the 2.4% limit.
     - serious
     - Each bump is a 20 um pad with a source point on every M9 strap under
       it, and the grid is checked on the placed floorplan.
     - static IR estimate on the placed floorplan, sign-off's ``ir`` check
   * - DR11
     - The cycle budget took flop figures that ASAP7 RVT flops do not meet at
       SS.
     - moderate
     - Flops and clock buffers are LVT, and the loops are sized to about
       770 ps.
     - slow-corner timing of the placed netlist with scan flops
   * - DR12
     - Macro area, the schedule and the hold-buffer estimate were slightly off.
     - moderate
     - Macro area is 11,236 um2 from the LEF outlines, the schedule counts the
       dividers and router, and macro clock pins are fed after their flops.
     - floorplan check script, ``test=latency``, hold-buffer area script
   * - DR13
     - Input sorted by cell with equal weights only in beats 192 to 255 gives
       ``j0 = 4i``, so every write went to bank 0 and a tile took about 448
       cycles instead of 258.
     - serious
     - A particle may be written to any of its first four slots, chosen per
       beat to spread the banks. The slot's offset from ``j0`` is stored with
       the particle, and the resampler reads one row ahead.
     - bench ``test=sorted`` (period of back-heavy sorted tiles)
   * - DR14
     - With ``oc_ready`` low for 300 cycles, tile N+1's snapshot could
       overwrite the counts that tile N's remaining occupancy beats were read
       from.
     - serious
     - None was needed. The cell table already took the next snapshot only
       after the last occupancy beat was taken, with ``in_ready`` holding the
       input. The specification now states the rule.
     - bench ``test=stall``, stream hold assertions on every run
   * - DR15
     - An asynchronous assertion of the internal reset changed ``in_ready``,
       ``rs_valid``, ``oc_valid`` and ``ahb_hreadyout`` between clk edges.
     - serious
     - ``rst_n`` passes through both synchronizer stages in both directions, so
       the internal reset and the port gating change only at clk edges. The
       minimum ``rst_n`` length is 3 clk cycles.
     - bench ``test=resets`` (``rst_n`` between edges at several offsets)
   * - DR16
     - A reset of one domain alone could start the BIST unasked or leave the
       TAP waiting for an acknowledge.
     - moderate
     - A four-phase level handshake. The TAP raises a request only at
       Update-DR with the acknowledge low, and its acknowledge synchronizer
       resets to 1. After ``rst_n`` a request already high is acknowledged
       without a run.
     - bench ``test=resets`` (each domain reset in each phase of a request)
   * - DR17
     - The likelihood's binary point and the output weight were open, and a
       truncated mean halved a fed-back tile every frame until W = 0.
     - serious
     - L is unsigned 4.12, and the output weight is ``(W + 512) >> 10``, at
       least 1 when W > 0.
     - bench ``test=edge`` (w = 1000 with L = 0x8000, twelve fed-back frames,
       weight check on every tile)
   * - DR18
     - Macro clocks 50 ps after their flops added about 100 ps of hold need at
       each of about 1,140 macro inputs.
     - moderate
     - The RAM clock pins are hung on the register tree about 50 ps ahead of
       their driving flops, and the 50 ps come out of the input setup budget.
     - clock-tree script (RAM lead), sign-off hold at the fast corner
   * - DR19
     - With ``ahb_hready`` looped from ``ahb_hreadyout``, a random power-up
       write in the address-phase register held the bus through the reset
       with ``ahb_hreadyout`` low and took effect after it, which could start
       the BIST or change a register. AHB-Lite also expects HREADYOUT high
       during reset.
     - serious
     - A NONSEQ or SEQ data phase in the internal reset waits one cycle and
       then ends with ERROR, so no power-up or earlier transfer takes effect
       after the reset, and ``ahb_hreadyout`` is low in the reset only for
       such a data phase, two cycles at most (DR49). DR7's writes still
       complete.
     - bench, every run (a transfer on the bus for the first two edges and a
       3-cycle ``rst_n``, then every register at its reset value and no BIST
       run, eleven runs from random starts; the AHB-Lite response rules of
       the reset judged in every cycle); ``test=ahb`` (a transfer at each edge
       across a reset ends with ERROR and does nothing, or completes and takes
       effect, writes and reads from each of the first four cycles after
       ``rst_n`` rises apply in order with one wait state in the first, and a
       BIST start in each of those cycles gives one run)
   * - DR20
     - Output setup at ``ahb_hrdata`` missed by 13.2 ps at SS on run eco1,
       from ``u_mbist.busy`` straight into the read-data select.
     - moderate
     - The MBIST status flags are registered in the AHB-Lite block, and
       MBIST_STATUS reads one cycle late.
     - bench ``test=mbist_ahb`` (the read right after a start shows busy 0
       and the next busy 1, refused likewise, busy and done change in one
       read); sign-off run so4: output setup at ``ahb_hrdata`` met
   * - DR21
     - Setup from ``merge_same`` to ``mass6`` in the cell table missed by
       34.7 ps at SS on SLVT cells, because one register fanned out to the
       merges of all four lanes across the die.
     - moderate
     - Each lane reads its own register copy of its three same-cell flags,
       kept apart in synthesis by a keep attribute (12 flops in place of 6).
     - bench ``test=workload``, ``test=random``; sign-off run so4: the path
       no longer appears among the failing ones (worst func setup -6.8 ps, in
       the router)
   * - DR22
     - The ``clk``-side synchronizer of the TAP's BIST request had no reset,
       so a four-state simulation without a ``tap_trst_n`` pulse saw it
       unknown after ``rst_n``.
     - minor
     - Its stages and the seen flag reset synchronously to 1 with the
       internal reset, so the acknowledge is high during the reset and a
       pending request never starts a run after it.
     - bench ``test=resets`` (``rst_n`` in each cycle of a TAP request) and
       the random starts. The four-state reset check cannot show the failing
       case: without a ``tap_trst_n`` pulse the TAP's test mode, which selects
       the ``clk`` domain's reset, is unknown as well, so every ``clk``-domain
       output is unknown with or without the fix.
   * - DR23
     - The TAP's BIST request rose at the ``tck`` edge that left Update-DR,
       not in Update-DR as IEEE 1149.1 updates a data register.
     - minor
     - The request flop updates on the falling edge of ``tck`` in Update-DR.
     - bench ``test=tap`` (with ``tck`` stopped in Exit1-DR no run starts,
       with ``tck`` stopped after the falling edge in Update-DR a run starts),
       ``test=mbist_tap``
   * - DR24
     - Each lane and core gate drove registers across the whole die and the
       synthesis gates below them added a second tree, so insertion at SS was
       about 750 ps, OCV cost about 60 ps on paths whose clocks part near the
       root, and port-register skew read 160.0 ps against 46.9 ps.
     - serious
     - Clock gates by region (specification, section Clock distribution):
       nested gates combined by the AND of their enables, one gate per
       enable and region, region taps for the ungated registers, a root
       buffer at the pin, and timed group balancing.
     - ``scripts/clock_tree.tcl`` (skew, insertion, gates in series, RAM
       leads); trial rg4 at the clock-tree stage (runs/clock-regions.rst);
       sign-off run so4: equivalence passes, port-register skew met; own
       skew 100.1 ps at SS against 75 after routing; sign-off run so7:
       port-register skew 29.2 ps, own skew 73.0 ps at SS and 92.7 ps at
       FF (FF open, listed)
   * - DR25
     - The regional plan put the four lane gates and the core gate under one
       gate a region, so no gate in the layout belonged to a lane, against
       the requirements' clock gates per lane.
     - serious
     - The grouping key keeps the top gate, so each lane and the core keep
       gates of their own in every region.
     - trial rg2 (128 gates in 60 enables), ``scripts/check_floorplan.tcl``
       (every gate on ``scan_en``)
   * - DR26
     - The new enable nets were created after the placement repair and
       reached up to 40 gates across the die unrepaired, and the plan gave the
       gate enables no setup budget though each gate is clocked about 140 ps
       before its registers.
     - moderate
     - An AND beside each combined gate, and a repair of slew and load right
       after the regrouping. The enables are repaired for setup at the
       clock-tree stage.
     - trials rg2 and rg3 (gate enables lead setup before repair, none after)
   * - DR27
     - The builder treated the gates as macro sinks clustered four at a time
       over 168 um and built a separate die-wide tree for the ungated
       registers, so the trunk was not balanced to the regions.
     - moderate
     - Gate clusters of at most 30 um (``CTS_ARGS``), and a tap buffer per
       region for the ungated registers, so one trunk reaches all 146 sinks.
     - trials rg2 and rg4 (balancing target 573, 540 and 418 ps)
   * - DR28
     - A chain hop between ungated registers on different branches of the
       trunk gets no lockup latch, because both belong to the group of the
       root.
     - moderate
     - The stitch gives an ungated flop the region tap as its clock group
       and keeps it on the flop, and the clock-tree stage hangs the flop on
       that tap, so a hop between regions gets a latch (DR43).
     - chain check on the routed database of r11: 1,845 latches, 6 hops
       between region taps, each with a latch (closed); on eco10
       the same check finds 19 such hops without a latch
   * - DR29
     - The plan's targets were stated at SS only, the fast-corner skew target
       did not match the check, the cycle budget left out the clock's share,
       the clock-pin slew limit was missing, and two statements (every gate
       drives only its region, every gate enable forced on in reset) no
       longer held.
     - minor
     - The specification's Clock distribution and Clocks and resets sections
       now give skew at both corners, port registers at every corner, the
       slew limit, the clock's share of the cycle, and the exceptions.
     - document reading; ``scripts/clock_tree.tcl`` checks 75 ps at SS and FF
   * - DR30
     - The detailed route peaked at 47.7 GB on a 48 GB machine and finished
       only with a swap file added by hand.
     - serious
     - The router keeps each batch of up to 1,024 workers until the batch
       ends, so the route runs on tiles of twice the global router's step
       (``flow/route_pre.tcl``), and the swap file is removed.
     - route probe on route3's block (runs/route-memory.rst); run route4:
       the full route of the rebuilt block peaked at 37.1 GB with no swap, 0
       violations
   * - DR31
     - Hold could be mended after the route only by slowing cells, so the RAM
       inputs and the router pick flags kept -3.9 ps of hold at FF.
     - moderate
     - Measured losses from the clock tree to the route (up to 25.6 ps at the
       RAM inputs, 21 ps elsewhere, 12.6 ps at chain hops): functional
       endpoints are repaired to 20 ps at the clock-tree stage, the RAM clock
       pins to 30 ps, the chain hops to 10 ps.
     - runs/hold-margin.rst; sign-off run so4: hold met at every corner and
       mode (+4.9 ps), hold buffers 2.30% of cell area
   * - DR32
     - Scan flops were barred from every repair, because resizing them had
       stalled placement, so no flop could be sized.
     - moderate
     - The stall came from the flat 29,856-pin scan-enable net left after
       the placer removed its buffers. The tree is rebuilt by location after
       global placement, and the bar is lifted.
     - runs/scan-resize.rst (961 scan flops sized, no stall)
   * - DR33
     - A lockup latch's clock slew read 61.0 ps at TT against 60 ps.
     - minor
     - Open. The regional tree changed every leaf net. The worst pins are now
       the RAM-side flops on leaves shared with lockup latches (DR35).
     - sign-off run so4: 76.2 ps at ``u_ram_s2_1.read_pending``, 16 pins over
       (open, listed)
   * - DR34
     - Sign-off's equivalence check could not read the netlist of rebuild rb3:
       519 nets made by the clock hooks carry the name of the instance that
       drives them, which Verilog does not allow.
     - serious
     - The ECO stage renames each such net with the suffix ``_net`` and stops
       if one is left. The same names made the ECO's own view drop those
       nets' parasitics (STA-1652) up to run eco4, so the clock taps, delay
       and enable cells timed with no wire there; since eco5 the view renames
       them before it extracts. The hooks are unchanged until the next layout
       from placement.
     - sign-off run so4: equivalence and gate-level simulation pass on the
       renamed netlist; run eco5 (runs/eco-fifth-pass.rst): 519 renamed before
       extraction, setup in the view -22.39 ps before the swaps where eco4's
       read -18.67
   * - DR35
     - The RAM wrappers' ``read_pending`` flops share leaves of the region-tap
       trees with lockup latches and the flops of other RAMs (one BUFx8, 7
       sinks at three RAMs for ``u_ram_s2_1``), and read 76.2 ps of clock
       slew at TT against 60 ps.
     - minor
     - The cause is wider than the RAM wrappers: leaf buffers (among them
       ``clock_tap_r3`` and two of ``clock_gate_43``) stand on one side of a
       RAM and their registers on the other, since the tree builder clusters
       by distance and does not see the RAMs. A routed ECO that moved them
       (``flow/eco_route.tcl``, commit 12bf3ba) did not route in the machine.
       Since rebuild rb4 the global-route stage moves every leaf buffer that
       stands more than 20 um from its registers' mean there, and cuts a leaf
       whose registers spread over more than 60 um in two, before the global
       route (``flow/grt_pre.tcl``): 48 moved and 5 cut on rb4.
     - sign-off run so7 (runs/rebuild-grt-pre.rst): clock slew 37.3 ps at TT,
       0 of 31,917 clock pins over; runs/eco-fifth-pass.rst
   * - DR36
     - One net of 89 loads over 44 um (``net20112``) read 322.2 ps of slew at
       FF against the kit's 320 ps on eco3, and 320.009 ps on eco4 after its
       driver went to SLVT, where the ECO's view read 308.5 ps.
     - minor
     - The slew is the wire's: swaps of the drivers further up its input
       left its loads where they were (trial of eco5). Since rebuild rb4 the
       global-route stage gives the farther half of the loads of every data
       net with more than 64 loads to a new buffer of the driver's kind
       (``flow/grt_pre.tcl``): 84 nets on rb4, ``net20112`` among them.
     - sign-off run so7 (runs/rebuild-grt-pre.rst): electrical passes, worst
       slew 291.4 ps at SS, none over 320 ps; runs/eco-fifth-pass.rst
   * - DR37
     - The own clock-tree check read ``u_ram_s2_1``'s clock 12.7 ps ahead of
       its 72 driving flops on eco6 (sign-off run so7), against at least
       20 ps; the global route of rb4 had read 42.1 ps.
     - minor
     - The ECO's skew swaps froze every clock cell above a RAM and did not
       read the leads, so they made 16 leaves of ``clock_gate_lane2_r3``
       faster, with ``u_ram_s2_1``'s driving flops below them. Since commit
       65d0c43 the ECO carries each clock cell's effect on every RAM's lead,
       takes a skew swap only where no lead leaves 24 to 76 ps (or where it
       comes nearer), and moves a RAM's own clock buffer one flavour before
       and after the swaps where its lead is short or long
       (``flow/eco.tcl``).
     - trial eco7d on route5 (runs/rebuild-fixed-outline.rst): leads 37.3 to
       65.9 ps, skew 67.3 ps at SS and 86.6 ps at FF; sign-off run so8 on eco9:
       the own check reads every lead at 37.3 to 65.9 ps, and sign-off passes
   * - DR38
     - On the fixed outline (rebuild rb5, eco8) sign-off read 333.5 ps of slew
       at SS and 347.5 ps at FF on the far loads of ``net19310``, a data net
       of 40 loads, against the kit's 320 ps; its BUFx10 driver's own output
       slew was 32.8 ps.
     - minor
     - The slew is the wire's (28.6 fF over a box of 38 x 26 um), and the
       global-route stage splits only nets of more than 64 loads (DR36). The
       ECO now extracts the routed block at TT and splits every data net with
       a load over 280 ps: the group of loads away from the driver takes a
       buffer of the driver's kind at its mean location, and the block is
       routed again from its guides (``flow/eco_route.tcl``). Routing only the
       changed nets over the wires already there did not converge (tries a
       and b in runs/eco-route-rb5.rst).
     - run eco10 (runs/eco-route-rb5.rst): ``net19310`` and ``net19988``
       split, the block routed again with 0 violations; sign-off's electrical
       check alone on eco10 (so10p) passes, worst slew 280.9 ps at SS; the
       whole sign-off run so10 on eco10 passes with the same figure
   * - DR39
     - On eco8 sign-off read -10.2 ps of setup at SS from
       ``u_front.u_scatter_control.divisor[53]`` to lane 3's divider step, a
       path of 24 SLVT cells that no threshold swap could speed up; its
       capture clock arrived 73 ps before its launch clock.
     - minor
     - The ECO now gives an endpoint still under 5 ps after its setup and
       hold swaps a clock swap: a cell above the capture register alone one
       flavour slower, or one above the launch register alone one flavour
       faster, kept only where no other endpoint falls under the setup aim or
       the hold margin, the worst setup and hold do not fall, and the
       registers below stay within the clock span (``flow/eco.tcl``, step 3b).
     - trial on eco8's database (runs/eco-route-rb5.rst): -10.2 to +5.0 ps
       with three leaf and branch buffers, hold unchanged; run eco10: three
       clock cells, ECO view +5.0 ps; sign-off's slack check alone on eco10
       (so10p): setup +5.0 ps in every mode, hold +5.3 ps; the whole
       sign-off run so10 on eco10 passes with the same figures
   * - DR40
     - ``make -k -j2 signoff`` from an empty build folder failed after 10
       minutes: ``do-1_synth`` could not read ``1_2_yosys.v`` while Yosys was
       still running. A stage rule hands several ORFS goals to one make,
       which joined the caller's job server and ran them side by side.
     - serious
     - Every ORFS make runs with ``-j1`` whatever the caller's ``-j``.
     - ``make -j2 synth`` from an empty folder (run j2, 689 s); ``make -j2
       grt`` (r12) and ``make -k -j2 signoff`` (r11) from empty folders
   * - DR41
     - Rebuild rb7 made the same placement as rb5, but its clock-tree
       database differed in 73,717 bytes and its global-route guides on
       3,972 of 2,246,564 lines, so its detailed route was not route6.
     - moderate
     - The group balancing of ``flow/cts_post.tcl`` ordered each group's
       children by their database handles, which sort by address, so the
       padding buffers took other ids from run to run, and the global route
       takes nets by id. The children are now ordered by name.
     - trials c1 and c2 (29,099 bytes apart before the fix), c3 and c4
       (byte-identical after it), g1 and g2 (identical guides from one
       clock-tree database); two rebuilds from empty folders, r11 and r12:
       floorplan, placement and clock tree byte-identical, global-route guides
       identical (runs/release-1.1.rst)
   * - DR42
     - The routed ECO of eco10 split two data nets whose routed wire failed
       the slew limit (``net19310``, 40 loads, 334.4 ps; ``net19988``, 36
       loads, 281.6 ps at TT) and routed the whole block again, 1 h 47 min.
       Neither net stood out in placement or global-route estimates.
     - moderate
     - The global-route stage splits every data net of 32 loads or more whose
       loads spread over 55 um, besides every net over 64 loads. The ECO's
       split stays as a guard.
     - trial gt on rb5's clock tree: 160 nets split, both nets among them;
       r11: 160 nets split at the global route, the ECO's guard found none
       and the block was routed once; sign-off's worst slew
       299.5 ps at SS, 0 pins over
   * - DR43
     - The chain check took the stitch's groups on trust and did not judge
       hops against the built tree, so the hops of DR28 passed it.
     - moderate
     - The check traces each chain cell's clock to its gate or region tap on
       the database as built, and every hop must stay in one group or pass
       exactly one latch clocked from the launch's group. A spoilt copy
       with one such latch taken out must fail.
     - eco10: fails, 19 hops between region taps without a latch and 3
       latches on another tap than their launch; r11: passes, 29,844 hops,
       1,845 between clock groups, 0 without a latch, 0 latches on the
       wrong clock; a copy of r11 without
       ``scan_lockup_1_96`` (``beat_data[43]`` on tap r0 to ``beat_data[46]``
       on tap r4) fails
   * - DR44
     - The constraints of the hand-off views sourced the sign-off
       installation's ``sdc.tcl`` for the reference pin of every port delay,
       so an integrator could not read them.
     - moderate
     - ``make views`` writes each mode's constraints with the reference pin
       that sign-off's timing chooses already in place, and the read-back
       loads them with no sign-off file.
     - ``make views`` and ``make views-fault`` on eco10: every mode read at
       every corner with no sign-off file, the 15 resolved registers the
       same as so10's; a copy that still sources the installation's
       ``sdc.tcl`` fails; the same on r11, whose 15 registers match those
       of sign-off's timing run where compared
   * - DR45
     - The block had no spare cells for a metal-only ECO.
     - minor
     - 40 groups of NAND2, NOR2, INV, BUF, AO22 (as a 2:1 mux) and a scan
       flop, with a tie cell on every input, on a grid of 41.2 x 40.9 um,
       dont-touch, off the chains (``flow/spare_cells.tcl``).
     - r11: 40 groups within 1.1 um of their grid points, off every chain
       (chain check), structure, equivalence and LVS pass with no listing
   * - DR46
     - The release notes named release 1.0 by a tag, which does not travel
       with the repository.
     - minor
     - The release notes name each release by its commit.
     - document reading
   * - DR47
     - From eco3 to eco10 the ECO's state report after the hold swaps read
       near -1,400 ps of setup (eco10: -1,392.8 ps) that the next timing
       update did not confirm (10 endpoints).
     - minor
     - The state report prints the worst path of any reading under -100 ps.
     - r11: the reading after the hold swaps was -1,431.6 ps (TNS -38,815
       ns), while the path report of the same moment gave the worst path of
       each group as met (+0.1 ps in ``clk``, +59.4 ps from ``rst_n``) and the
       next setup pass found 42 endpoints under its margin. The summary is
       stale after the swaps that the ECO makes in the database itself; no
       path with that slack exists. Why the timer keeps the stale figure
       was not traced into OpenSTA.
   * - DR48
     - The README said that the fast-corner SIMPLE RVT Liberty names itself
       with another date, so a few arcs do not match, without saying which
       cells or what it does to hold.
     - minor
     - The README names the file, the seven cells with one more arc per input
       at FF, the instances in the netlist and the effect on hold.
     - reading of the platform's Liberty; hold at FF in so10 and r11
   * - DR49
     - While the internal reset was asserted, every AHB-Lite data phase
       completed with OKAY, and every write but the one at the reset's last
       edge was discarded: writes of PREDICT, SEED and MBIST_CTRL were lost
       with no sign to the master. A TAP BIST request whose Update-DR fell in
       the reset, or that the reset met before the ``clk`` side saw it, was
       acknowledged by the reset and dropped; MBIST_STATUS showed nothing,
       so the poll of the TAP instruction set never ended.
     - serious
     - A NONSEQ or SEQ data phase in the reset waits one cycle; it then
       completes with OKAY where the reset ended with that cycle, and
       otherwise ends with the two-cycle ERROR response and does nothing. The
       decision is taken on the synchronized reset, so the deferred-write
       register is gone and the write in the reset's last cycle carries the
       wait state itself. A TAP request that the ``clk`` side has not taken
       when the reset asserts keeps a low acknowledge, so the TAP keeps it
       and the ``clk`` side starts or refuses it after the reset (in the form
       of DR50).
     - bench, every run (the AHB-Lite response rules in the reset);
       ``test=ahb`` (writes of PREDICT, SEED and MBIST_CTRL and a read of ID
       at each edge across a reset: ERROR and nothing done, or OKAY and done);
       ``test=resets`` (Update-DR 8 to 90 cycles into ``rst_n``, then the TAP
       poll must end with done or refused; the reset sweep over a TAP request
       and R4 expect a run after a reset that meets a request not yet seen).
       On the RTL of release 1.1 the new checks failed (seed 6): in
       ``test=ahb`` every write and read whose data phase started in the
       reset completed with OKAY at once, and the writes of PREDICT, SEED and
       MBIST_CTRL that did so were lost (19 errors); in ``test=resets`` the
       four requests with Update-DR in the reset left the poll at 0 for 5,330
       cycles, and the requests that the reset met did not run (12 errors).
       Layout of this RTL: run r13, SIGNOFF PASS with every own check, BIST
       through the TAP on its routed netlist in 2,857 cycles.
   * - DR50
     - A ``clk``-domain reset after the ``clk`` side had taken a TAP BIST
       request, before the TAP saw the acknowledge (TCK stopped low in
       Run-Test/Idle after the DR scan, as IEEE 1149.1 allows), cleared the
       request synchronizer and the acknowledge, so the request that the TAP
       still held was seen as new after the reset: one Update-DR gave a second
       run, ``in_ready`` stayed low for 2,560 cycles and an AHB-Lite BIST start
       in that time was refused. A reset during a run that the TAP had not yet
       seen acknowledged did the same.
     - serious
     - The reset no longer rewrites the ``clk`` side's record of the
       handshake. The request synchronizer has no reset, and in the reset the
       seen flag, which is the acknowledge, can only fall, with the
       synchronized request. A request started or refused before the reset
       stays acknowledged and is not taken again; a run that the reset stops
       is not run again and MBIST_STATUS reads 0. A request not yet taken when
       the reset asserts is started or refused after it, at the first ``clk``
       edge after the internal reset ends where it rose two edges or more
       before that edge.
     - ``test=resets``: R4 case of a TAP request that has run, TCK stopped,
       and ``rst_n`` of 3 to 10 cycles 100 to 2,100 cycles after done or 500
       cycles into the run, then no run and ``in_ready`` high for 3,000 cycles
       and the next request running once TCK runs; the reset sweep over a TAP
       request and the R4 sweep expect no run after a reset whose ``rst_n``
       falls more than two ``clk`` periods after the request rises; DR49's
       Update-DR in the reset kept. On the RTL of aa05283 the test failed with
       5 errors (seed 10): MBIST_STATUS read 0x00010000 (busy) and ``in_ready``
       was low in 2,564 of 3,000 cycles after the reset. Layout: run r14,
       r13's global route with the three cells of the handshake changed
       (``flow/eco_dr50.tcl``), routed by the build's own stages: SIGNOFF
       PASS with every own check, BIST through the TAP on its routed
       netlist in 2,857 cycles.
