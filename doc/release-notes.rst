==========================
dogpf release 1.0
==========================

Release 1.0 hands the particle filter ``dogpf`` to chip integration as a hard
block in ASAP7: layout, abstract, netlists, parasitics, timing models,
constraints by mode, the scan chain definition, the TAP instruction set and
the IR report. How to place, connect, time and test it is in the integration
notes.

Release
=======

- Commit: the commit tagged ``v1.0``. Its layout comes from the flow of commit
  e558573, from which the release commit differs only in documents, run
  records and the ``views-fault`` target.
- Database: run eco3, the threshold-voltage ECO of the detailed route route4
  of rebuild rb3, RTL commit 5372191.
- Sign-off verdict: SIGNOFF FAIL in run so4 (``make -k -j2 signoff`` from a
  clean clone of e558573 whose build folder held the layout stages already).
  25 checks pass. Electrical failed on one net's slew at FF, and record on a
  pending row that the first recorded run made obsolete (removed). Slack and
  clocks are open and listed. **The block is not signed off.**
- Own checks on that database: chains, shift simulation, BIST through the
  TAP (2,857 ``clk`` cycles), layout figures and the four-state reset check
  pass, each failing on its spoilt copy; the own clock-tree check fails on
  skew (100.1 ps at SS, 77.8 ps at FF against 75 ps).

Open items
==========

From the list of pending items, with the figures of run so4:

- Setup: -6.8 ps at SS in func and mbist (10 endpoints, router pick flags to
  the router queues); -18.9 ps in capture and tap (29 endpoints,
  ``u_mbist.busy`` to ``u_ram_s3_1``'s ``ce_in``). Hold is met.
- Clock slew at TT: 76.2 ps against 60 ps at ``u_ram_s2_1.read_pending``,
  16 of 31,917 clock pins over.
- Slew at FF: 322.2 ps against 320 ps at 6 loads of one net.
- Own clock skew: 100.1 ps at SS and 77.8 ps at FF against 75 ps.

After release 1.0
=================

The head of the repository builds run eco10 on the fixed outline of the
specification, and sign-off run so10 (commit 2074d67) ends SIGNOFF PASS on
it with every own check passing. The README's targets table gives its
figures; this release's figures below are those of run eco3 and so4.

Known weaknesses
================

- The outline is solved from the netlist (333.504 x 208.440 um), not taken as
  the fixed 333.94 x 208.71 um of the specification.
- Chain hops between ungated registers of different clock regions have no
  lockup latch (design review DR28); shift-mode hold is met.
- The clock hooks name 519 nets after their driving instance, and the ECO
  stage renames them (design review DR34).
- The SRAM models are abstract and typical-only, so every RAM figure is an
  estimate, and the RAMs are empty in the GDS.
- The timing models have scalar setup and hold; flat timing with ``dogpf.v``
  and ``dogpf.spef`` is what holds.
- The TAP's IDCODE manufacturer field is a placeholder for the SoC to set.
- CI takes about 30 minutes against an aim of 20.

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
   * - constraints of the five modes, with the clock and port files
     - ``build/views/constraints/``
   * - scan chain definition
     - ``build/views/dogpf.chains``
   * - read-back of every view
     - ``build/views/readback.txt``
   * - TAP instruction table
     - the TAP instruction set
   * - IR report
     - Static IR drop of run eco3, with its drop map
   * - integration notes
     - the integration notes
   * - ports, registers and function
     - the interface specification and the specification

Rebuilding
==========

From a clean checkout of the release commit, with the tools named in the
README installed:

1. ``make -k signoff`` builds the layout to GDS, the ECO included, runs
   sign-off and every own check. It takes hours.
2. ``make views`` writes every view from the ECO variant of the
   final database into ``build/views`` and reads each one back. It ends with
   the read-back lines, and fails on a missing or empty view.
3. ``make views-fault`` shows every read-back failing on a spoilt copy.
4. ``make ir-map`` draws the drop map of the IR report again from sign-off's
   output.

The views are build outputs and are not committed. A release is handed over as
the contents of ``build/views`` together with the documents above, taken from
one run of the release commit.
