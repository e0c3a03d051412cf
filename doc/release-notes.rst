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

The items marked OPEN are filled in when the release is cut.

- Commit: OPEN
- Sign-off verdict of that commit (``make -k signoff``): OPEN
- Open items (one line each, from the list of pending items): OPEN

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
     - Static IR drop of run eco1, with its drop map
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
