================================================
Clock gates inserted in synthesis (run cgate)
================================================

ASAP7 has no flop with an enable, so synthesis gave every enabled register a
hold multiplexer in front of its D pin. On the RTL of commit a759ffd that was
about 22,700 multiplexers, and sign-off's size check failed at 166,457 cells
(buffers and ties aside) against the 150,000 allowed. About 7,600 of those
flops share the scatter stall ``u_front.advance``, whose buffer tree was also
the worst setup path of the placed design on main.

What the flow does now
======================

- Synthesis runs ``flow/synth_gating.tcl`` as ``SYNTH_SCRIPT``. It defines a
  ``dfflibmap`` procedure and then sources the stock ORFS script, whose
  ``yosys -import`` keeps an existing command name, so the procedure runs in
  place of the pass. The 1_2_yosys log shows the DFFUNMAP and CLOCK_GATE
  passes ahead of DFFLIBMAP.
- The procedure first removes the enables of the TAP and synchronizer flops
  (``dffunmap -ce-only``), because ``clockgate`` works only on whole modules.
  It prints the sizes of all candidate groups, runs ``clockgate -pos
  ICGx1_ASAP7_75t_L ENA:CLK:GCLK -tie_lo SE`` for groups of at least
  ``CLOCK_GATE_MIN_FLOPS`` (64) flops, and names the new gates
  ``clock_gate_0`` onwards by size. ``clockgate`` of this Yosys leaves out
  flops whose synchronous reset overrides the enable, which stay correct with
  their multiplexers. The explicit cell maps although ``DONT_USE_CELLS``
  holds ``ICG*``.
- ``flow/scan_swap.tcl`` takes the SE pin of every ICG that is driven by a tie
  cell off the tie, removes the tie, and hangs SE on the scan-enable tree after
  the flops. Every flop behind a gate is then clocked in shift. The lane and
  core gates of the RTL already had ``scan_en`` and are left alone.
- ``scripts/check_floorplan.tcl`` now fails on a clock gate whose SE does not
  come from ``scan_en`` through buffers.

The 207 candidate groups fall into three kinds. The 53 groups of 64 flops or
more are the stall on the core and the four lane clocks, the snapshot, the
ingress, packer and resampler registers, the lane buffer loads and the RAM
read registers. About a hundred groups are 58-bit router queue entries, and
the rest hold under 54 flops each. With the threshold at 32 (run n32) there
were 160 gates and 143,186 cells. We kept 64, because the size check already
passes there and the clock tree and the chains then see a third of the gates.
Sign-off's size check was not run on n32.

The flow SDC still leaves ``scan_en`` free, with its ten-cycle multicycle
path, which now also covers the gates' SE pins. The mode SDCs are unchanged.
In shift mode ``scan_en`` is not held by case analysis, so OpenSTA times the
gated registers there too.

Results
=======

Run base is the unchanged flow at a759ffd, synthesized again in its own build
folder. Run cgate is commit a763de0, through floorplan and placement at
4 threads.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - cgate
   * - cells (synth_stat)
     - 183,100
     - 155,948
   * - sign-off size, buffers and ties aside (limit 150,000)
     - 166,457 (fail)
     - 142,778 (pass)
   * - registers (sign-off)
     - 29,666
     - 29,666
   * - ICG cells
     - 5
     - 58
   * - enabled flops outside the TAP, each with a hold multiplexer
     - 22,725
     - 7,433
   * - placed instances, design area
     - not placed
     - 165,748, 35,595 um2 (54%)
   * - die
     - not placed
     - 329.62 x 206.01 um
   * - placed WNS, TNS at SS, after the stitch
     - not placed
     - -97.6 ps, -52.9 ns (1,799 endpoints)
   * - lockup latches
     - not placed
     - 2,060 (42 to 190 a chain)
   * - chain lengths, worst hop
     - not placed
     - 1,848 to 1,849 flops, 20.2 um

The before figure of 22,725 multiplexers is the 15,292 flops that run cgate
gated plus the 7,433 that kept an enable. Of those 7,433, about 980 have a
reset that overrides the enable and the rest are in groups under 64.

The placement of the main branch at a759ffd read -73.5 ps with the same report
(placement parasitics on ``3_place.odb``). It was not rerun here. Run main980 read
-74.9 ps and -28.4 ns, and run scan2 on the same RTL had 1,338 lockup latches.

Report lines from run cgate::

    clock_gate_0: 1857 flops, enable u_front.advance, clock core_clk
    clock_gate_1: 1440 flops, enable u_front.advance, clock u_back.g_bank[3].u_write.data_clk
    Clock gates inserted: 53
    Flops with an enable left ungated: 7433
    Scan swap: 29582 flops replaced by SDFH, 84 kept plain, 53 clock gates moved from a tie to scan_en
    worst slack max -97.56
    PASS  balance: lengths 1848 to 1849, limit 2.0% of the shortest
    PASS  lockups: 2060 latches, 0 inside one clock group, 0 clock-group changes without one , 0 on the wrong clock
    PASS  clock gates: 58 clock gates, 0 without scan_en on SE
    SCAN SHIFT PASSED

The gates sit on three kinds of clock: 12 on ``clk`` itself (the RAM read
registers), 17 behind the core gate and 24 behind the lane gates, which gives
two gates in series there.

Timing
======

The stall no longer limits the design. Its path to ``clock_gate_0/ENA`` has
+262 ps with ideal clocks, and the worst slack at any gate enable is +52 ps.
The worst groups are the dividers' remainder steps (782 endpoints of the end
divider to -97.6 ps and 770 of the start divider to -80.1 ps), all starting at
the shared divisor registers, then the cell table's base weight (-80.3 ps) and
AHB-Lite read data (-72.3 ps). Before the stitch the same placement read
-89.0 ps and -35.5 ns (ORFS detailed-placement report), so the stitch with its
2,060 latches costs 8.6 ps and 17 ns here.

Against main's -73.5 ps the worst path is 24 ps worse. The die is smaller
(329.6 x 206.0 um, against 341.7 x 213.6 um in run main980) and the placement
differs throughout. We did not separate the cause. The divider paths belong to the RTL timing work on its own
branch.

Once the tree is built, each gate's clock pin is early by the insertion delay
of its own subtree, which comes out of the enable paths' setup. The 52 ps of
the worst enable may then not be enough.

Scan
====

``make scan-chains``, ``make scan-shift-fault``, ``make check-flow`` and
``make check-floorplan`` pass on the placed database, and the shift simulation
rejects the chain file that is one flop too long. The testbench's cell models
already had the ICG, so nothing was added. The stitch needs 722 more lockup
latches than scan2, because the walk changes clock group more often with 53
more groups. ``signoff run --early`` on the placed database gave SIGNOFF
PARTIAL with placement, exceptions, constrained and sdc passing. ``make
function`` passed design, bench, coverage and mutants.

``make mbist-tap-fault`` on the placed netlist (``MBIST_ODB`` set to
``3_place.odb``) passed all 12 macros in 2,857 clk cycles from Update-DR, and
with the planted fault only ``u_ram_s0_0`` failed. The RAM read registers
behind their new gates therefore still deliver the BIST's read data.

Not run
=======

- The clock tree and routing, because main's detailed routing held 46 GB of
  the 48 GB while this run was made. ``flow/cts_pre.tcl`` and
  ``flow/cts_post.tcl`` were not changed: the inserted gates' clock pins are
  loads of the ungated nets, and the search for the ungated tree stops at
  every ICG as before, but this was not seen on a built tree.
- Clock skew with 58 gates, hold in shift mode and the gating checks at the
  fast corner.
- Sign-off's timing, equivalence and gate-level simulation on this netlist.
