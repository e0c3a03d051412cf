==========================
dogpf release 1.1
==========================

Release 1.1 hands the particle filter ``dogpf`` to chip integration as a hard
block in ASAP7: layout, abstract, netlists, parasitics, timing models,
stand-alone constraints by mode, the scan chain definition, the spare-cell
list, the TAP instruction set and the IR report. How to place, connect, time
and test it is in the integration notes. A release is named by its commit,
because a tag does not travel with a copy of the repository.

After release 1.1
=================

The RTL changed after release 1.1, at commit aa05283 (design review DR49):
AHB-Lite transfers that meet the ``clk``-domain reset end with ERROR, or
complete after one wait state where the reset ends with it, and a TAP BIST
request that meets the reset is kept. Its layout was rebuilt from an empty
folder in run r13, whose sign-off ends SIGNOFF PASS with every own check
passing, and ``make views`` on a copy of its build folder passes every
read-back (runs/reset-transfers-r13.rst). It changed again at commit 8b1b8c3
(DR50): a TAP BIST request that the ``clk`` side has taken is not run again
after a ``clk``-domain reset. Its layout is run r14, an ECO of r13's global
route (runs/tap-request-reset-r14.rst), whose sign-off ends SIGNOFF PASS with
every own check passing, and ``make views`` on a copy of its build folder
passes every read-back. Neither RTL is
released, and release 1.2 is deferred. The notes below are those of release
1.1 and its RTL, commit 5372191.

Release
=======

- Commit: the release commit is the one whose message begins "Release 1.1"
  and that carries these notes. Its layout is that of the flow of commit
  10df1eb with the ECO fix of commit d111969, from which the release commit
  differs only in checks, documents and run records.
- Database: release run r11, ``make -k -j2 signoff`` from a clean clone with
  an empty build folder (runs/release-1.1.rst). The run was restarted twice
  in the same folder: once after the ECO stopped on a spare flop (fixed in
  d111969, which changes only the ECO), and once after the GDS so that
  sign-off started before the own checks. No stage was built twice.
- Sign-off verdict: SIGNOFF PASS in r11: 28 checks pass, and
  frozen, antenna, rebuilt, levels, faults and record have nothing to judge.
  Setup +5.3 ps at SS and hold +5.5 ps at FF in every mode, worst slew
  299.5 ps against 320 ps, clock slew 38.3 ps, port skew 22.4 ps, IR drop
  1.06% at 155.6 mW. ``signoff/pending`` is empty.
- Own checks on that database: chains with every hop judged against the
  built tree (1,845 lockup latches), the shift simulation, BIST through the
  TAP (2,857 ``clk`` cycles), the four-state reset check, the clock tree
  (skew 64.9 ps at SS and 55.3 ps at FF, insertion 447.6 ps, RAM leads 24.3
  to 68.1 ps) and the layout figures (outline 333.936 x 208.710 um, SLVT
  7.3%, hold buffers 2.18%) pass, and each fails on its spoilt copy. The
  chain check's swap fault first failed to run on a spare flop; its fix
  (commit aa5da11) was run on a byte-identical copy of the database.
- Views: ``make views`` on r11's database built every view and every
  read-back passed; ``make views-fault`` failed every read-back on its
  spoilt copy.

Closed since release 1.0
========================

- Setup, clock slew, slew at FF and the own clock skew, which were open in
  release 1.0, are met (table below).
- One ``make -k -j2 signoff`` builds the block from an empty build folder.
  The ORFS makes run serially under any ``-j`` (design review DR40).
- The clock-tree stage repeats byte for byte from one placement, so the
  global route does too (DR41).
- Wide data nets are split before the global route, and the block is routed
  once (DR42).
- Chain hops between ungated registers of different regions get a lockup
  latch, and the chain check judges every hop against the built clock tree
  (DR28, DR43).
- The view constraints stand alone, with the reference registers resolved
  (DR44).
- 40 groups of spare cells on a 41 x 41 um grid (DR45, integration notes).

Open items
==========

Nothing is on the pending list. Still open:

- The release run r11 was one make from an empty folder, but it was
  restarted twice in the same folder (after the ECO stopped on a spare flop,
  and to start sign-off before the own checks). A single uninterrupted run of
  the release commit has not been made.
- Two rebuilds (r11 and r12) are byte-identical from the floorplan through
  the clock tree and give the same global-route guides, but their databases
  differ in the access-point lists of pin access, and r12's detailed route
  was not run, since two detailed routes do not fit in memory side by side.
- The ECO's summary after its hold swaps reads about -1,400 ps of setup that
  no path has (design review DR47); why OpenSTA keeps the stale figure was
  not traced.
- The clock hooks name some nets after their driving instance; the ECO stage
  renames them (480 on r11). The hooks themselves are not changed.

Known weaknesses
================

- The setup and hold margins are a few picoseconds, held by threshold and
  clock swaps on the routed block.
- Utilization after routing is above the 53% at which the outline was fixed.
- The clock hooks name some nets after their driving instance, and the ECO
  stage renames them (design review DR34).
- The SRAM models are abstract and typical-only, so every RAM figure is an
  estimate, and the RAMs are empty in the GDS.
- The timing models have scalar setup and hold; flat timing with ``dogpf.v``
  and ``dogpf.spef`` is what holds.
- The reference register of the view constraints is chosen per corner among
  registers within hundredths of a picosecond of the mean arrival, so
  another database can choose another one.
- The TAP's IDCODE manufacturer field is a placeholder for the SoC to set.

Contents
========

.. list-table::
   :header-rows: 1

   * - deliverable
     - where
   * - GDS
     - ``build/views/dogpf.gds``
   * - LEF abstract
     - ``build/views/dogpf.lef``
   * - netlist without and with taps, fill and decap
     - ``build/views/dogpf.v``, ``build/views/dogpf_physical.v``
   * - SPEF
     - ``build/views/dogpf.spef``
   * - Liberty, functional mode at SS, TT and FF, scan shift at SS and FF
     - ``build/views/dogpf_func_*.lib``, ``build/views/dogpf_shift_*.lib``
   * - stand-alone constraints of the five modes, with the clock and port
       files
     - ``build/views/constraints/``
   * - scan chain definition
     - ``build/views/dogpf.chains``
   * - spare-cell groups and places
     - ``build/views/dogpf.spares``
   * - read-back of every view
     - ``build/views/readback.txt``
   * - TAP instruction table
     - the TAP instruction set
   * - IR report
     - Static IR drop, with its drop map
   * - integration notes
     - the integration notes
   * - ports, registers and function
     - the interface specification and the specification

Rebuilding
==========

From a clean checkout of the release commit, with the tools named in the
README installed and ``build`` empty or absent:

1. ``make -k -j2 signoff`` builds the layout to GDS, the ECO included, runs
   sign-off and every own check (3 h 24 min to the GDS and 1 h 33 min of sign-off for r11).
2. ``make views`` writes every view from the ECO variant of the final
   database into ``build/views`` and reads each one back. It ends with the
   read-back lines, and fails on a missing or empty view.
3. ``make views-fault`` shows every read-back failing on a spoilt copy.
4. ``make ir-map`` draws the drop map of the IR report again from sign-off's
   output.

The views are build outputs and are not committed. A release is handed over
as the contents of ``build/views`` together with the documents above, taken
from one run of the release commit.

Release 1.0
===========

Release 1.0 is commit 59a64dc, whose layout came from the flow of commit
e558573: run eco3 on the detailed route route4 of rebuild rb3. Its sign-off
run so4 ended SIGNOFF FAIL, with setup (-6.8 ps in func and mbist, -18.9 ps
in capture and tap at SS), clock slew at TT (76.2 ps against 60 ps), slew at
FF (322.2 ps against 320 ps) and the own clock skew (100.1 ps at SS) open
(runs/route-fourth-pass.rst).
