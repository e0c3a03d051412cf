================================================
Memory BIST through the TAP after the clock tree
================================================

We ran ``make mbist-tap`` on the clock-tree database of the first flow run
past placement (``4_cts.odb``, chains stitched, RTL of commit 63ab523,
clock-tree script of commit 528908d). That run did not reach a routed
database. The netlist is written without physical-only cells and simulated in
Verilator with cell models from the Liberty and the behavioural RAM models,
starting from random flop and latch contents. Timing is not modelled.

The run ends with done, but every macro fails::

    MBIST_STATUS 1fff after 7 polls, captured 2857 clk cycles after Update-DR
    FIGURE mbist_tap_cycles 2857
    FAIL macro u_ram_a0 (bit 0)
    ...
    FAIL macro u_ram_s3_1 (bit 11)
    MBIST TAP FAILED: 12 checks

Cause
=====

The clock-tree hook hangs each RAM clock pin on a branch of the RAM's driving
flops. Its search walked from the flops' leaf nets towards the root and passed
through the lane clock gates, so nets below a gate were candidates. All 12
macros ended on branches of ``u_back.g_bank[k].u_write.data_clk``, the gated
lane clocks. The gate enable (``rst || front_active || back_active ||
seed_load``) is low while the BIST runs, so the macros saw no clock edge and
every BIST read returned a stale word. In the RTL the macros are on ``clk``.

To confirm this, a copy of the database had its 12 RAM clock pins moved to
``clk`` by a database edit in the build directory (not a flow step), and the
same targets were run on it.

.. list-table::
   :header-rows: 1

   * - database
     - MBIST_STATUS
     - failing macros
     - clk cycles to done
     - verdict
   * - ``4_cts.odb``
     - 0x1FFF
     - all 12
     - 2,857
     - failed
   * - copy, RAM clocks on ``clk``
     - 0x1000
     - none
     - 2,857
     - passed
   * - copy, stuck-at-1 in ``u_ram_s0_0``, word 0x11, bit 3
     - 0x1010
     - ``u_ram_s0_0``
     - 2,857
     - failed, as ``mbist-tap-fault`` requires

Stuck-at faults in ``u_ram_a2`` (word 0xFF, bit 100, stuck at 0) and
``u_ram_s3_1`` (word 0x00, bit 63) set only bits 2 and 11. Two more seeds of
the random start state gave the same pass. The cycle figure is counted to the
TAP capture that first shows done, so it includes up to one poll of about 430
clk cycles.

Fix
===

Commit a5e6883 stops the candidate search at the clock gates and makes the
clock-tree check fail a RAM that is clocked below one. The clock tree has not
been rebuilt with it in this run, so the BIST on a routed database is not yet
shown.

Netlist against the interface specification
===========================================

The RTL of this database predates two changes. Its TAP keeps an Update-DR of
MBIST_CTRL that meets the end of the previous handshake as pending instead of
dropping it, and its synchronized acknowledge resets to 0 instead of 1. Its
reset synchronizer asserts the internal reset asynchronously instead of at
``clk`` edges. The run makes one request long after both resets, so none of
these changes its outcome.
