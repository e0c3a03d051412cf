===================================================
Mutant survivors 10 and 103 (RTL of commit 93d7bc9)
===================================================

Sign-off's mutant check on the RTL and bench of commit 93d7bc9 catches 29 of
30 drawn mutants and 19 of 20 in control. We looked for a test that catches
the two survivors. Neither changes anything that the specification defines
under the inputs it allows, so the bench is unchanged and both stay.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - what it changes at the ports
     - caught by
   * - 10 (all)
     - bit 3 of lane 3's product ``w3 * likelihood3[3:0]`` stuck at 0 (``partial[0]`` in ``dogpf_weight``)
     - nothing, under any input
     - no test
   * - 103 (control)
     - synchronous reset of the occupancy stream's ``ready`` flag removed
     - ``oc_data`` while ``oc_valid`` is low, after a reset in mid-walk
     - only a reset shorter than the specified minimum

Survivor 10
===========

The weight update adds its four nibble products at shifts of 0, 4, 8 and 12
bits. Bits 3:0 of the lowest product are therefore bits 3:0 of the full
product ``w * L`` and meet no other term, so no carry leaves them. The update
keeps only bits 31:12 of the sum, and the mutant cannot change ``w'`` for any
weight or likelihood. The same holds for bits 0 to 2 and for every lane. A
Yosys SAT proof of the sum of four 20-bit partial products, with and without
that bit, agrees::

   SAT proof finished - no model found: SUCCESS!

Sign-off's own proof of the mutant on the whole design gave no answer within
its time limit, so the mutant is counted as a survivor and not replaced. Note
that the truncation tile of the edge case (products at most 7 above a multiple
of 4096) cannot reach the bit either, because every such product has bit 3
clear.

Survivor 103
============

The flag holds the beat in front of the two-entry output queue. The queue
pointers, the queue count and the cell walk keep their resets. In the first
cycle of the internal reset the mutant can leave the flag set. From the second
cycle the queue is empty, so the beat moves into the entry at the write pointer
and the flag clears, while the count is still held at 0 and the beat is never
offered. The specification (Clocks and resets) asks for ``rst_n`` low for at
least three ``clk`` cycles, which gives at least three edges of internal
reset. Every reset it allows therefore ends in the state of the unchanged
design, except for the content of that one queue entry.

That entry is what ``oc_data`` shows while ``oc_valid`` is low, until the first
beat after the reset overwrites it. With the mutant it holds the discarded beat
with tile number 0xFFFF. The specification sets no value for ``oc_data`` while
``oc_valid`` is low, so a check written from it cannot see the difference.

Both points were checked in simulation of sign-off's mutated design with this
bench and a temporary port monitor, which is not committed. In ``test=resets``
the mutant and the unchanged design give the same ``oc_valid``, ``in_ready``
and accepted beats. ``oc_data`` differs only in idle cycles after the five
mid-traffic resets of the R3 trials, for example::

   unchanged  cycle 146014  oc_valid 0  oc_data 000112009402c2dc
   mutant     cycle 146013  oc_valid 0  oc_data ffff130070015be0

A single-cycle ``rst_n`` pulse with the occupancy stream held does expose the
mutant as an extra beat, while the unchanged design passes the same run::

   ERROR at 618000 ps, cycle 659: oc tile 0 cell 0: expected mass 119565 count 25 cell 0 tile 0, got mass 89056 count 28 cell 19 tile 65535 (ffff130070015be0)

That pulse is below the specified minimum, so it was not added to the bench.
A test can catch this mutant only if the specification allows a reset of one
cycle or sets a value for ``oc_data`` while ``oc_valid`` is low.

Checks
======

On commit 93d7bc9 the bench passes in 35 s of sign-off time (about 5 s of
simulation for the twelve runs). The mutant and coverage check took 8 minutes
on four cores and gives the same figures as the earlier run on this RTL.
``tb/xcheck`` was not run, because nothing it uses changed.

.. list-table::
   :header-rows: 1

   * - figure
     - earlier run
     - this run
   * - mutants caught, all
     - 29 of 30
     - 29 of 30
   * - mutants caught, control
     - 19 of 20
     - 19 of 20
   * - line coverage
     - 99.3%
     - 99.3%
   * - branch coverage
     - 98.3%
     - 98.3%
