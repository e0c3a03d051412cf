=========================
dogpf TAP instruction set
=========================

The block has its own IEEE 1149.1 TAP on ``tap_tck``, ``tap_tms``, ``tap_tdi``,
``tap_tdo`` and ``tap_trst_n``. It holds a 4-bit instruction register and the
data registers below, and it has no boundary-scan register. The SoC reaches it
through its own test access network, or chains it behind the chip TAP.

Instructions
============

The instruction register captures 0b0001 in Capture-IR. Test-Logic-Reset
loads IDCODE. Every data register shifts in at its most significant bit from
``tap_tdi`` and out at bit 0 on ``tap_tdo``.

.. list-table::
   :header-rows: 1

   * - code
     - instruction
     - data register
     - capture value
     - function
   * - 0x1
     - IDCODE
     - 32 bits
     - 0x1D0CF0A5
     - identification, selected after Test-Logic-Reset
   * - 0x4
     - SCAN_MODE
     - 1 bit (bypass)
     - 0
     - test mode on while this instruction is current
   * - 0x5
     - MBIST_CTRL
     - 1 bit
     - 0
     - Update-DR with bit 0 at 1 requests a memory BIST run
   * - 0x6
     - MBIST_STATUS
     - 15 bits
     - status, see below
     - BIST result
   * - 0xF and every other code
     - BYPASS
     - 1 bit
     - 0
     - bypass

.. list-table:: MBIST_STATUS capture
   :header-rows: 1

   * - bits
     - field
   * - 11:0
     - fail bit of each macro, in the order of the MBIST_STATUS register of the
       interface specification; 0 until done is seen
   * - 12
     - done
   * - 13
     - busy
   * - 14
     - refused

The status bits cross from ``clk`` through two-stage synchronizers, and the
fail bits are loaded only while the synchronized done is high. Busy and
refused reach the capture through two ``tck`` stages, and done and the fail
bits through three. A capture therefore shows either the state before the run
or its complete result.

IDCODE
======

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - value
   * - 31:28
     - version
     - 0x1
   * - 27:12
     - part number
     - 0xD0CF
   * - 11:1
     - manufacturer identity (JEDEC JEP106)
     - 0x052, a placeholder
   * - 0
     - fixed
     - 1

The manufacturer field must be set to the SoC vendor's JEP106 code before
tape-out. The value is the parameter ``IDCODE_VALUE`` of the TAP RTL, so the
change is an RTL change of one line and a new layout.

TCK and TRST*
=============

- TCK runs at up to 50 MHz, asynchronous to ``clk``. TMS and TDI are sampled
  on the rising edge of TCK, and TDO changes on the falling edge. TDO is low
  outside Shift-IR and Shift-DR, and is never tri-stated.
- The port budgets of TMS, TDI and TDO are those of the interface
  specification.
- ``tap_trst_n`` resets the TAP at once and must stay low for at least one
  TCK period. It must be released with TMS high or with TCK stopped, so the
  controller stays in Test-Logic-Reset. Five TCK edges with TMS high reset the
  controller as well.
- TRST* leaves the ``clk`` domain alone: a BIST run that has started goes on.
  It ends test mode.
- ``rst_n`` leaves the TAP and its instruction as they are.

The BIST request
================

MBIST_CTRL is a one-bit data register whose parallel output is the BIST
request. The request is set on the falling edge of TCK in Update-DR, when the
shifted bit is 1 and the TAP sees the acknowledge of the previous request low,
as IEEE 1149.1 asks of an update stage. It falls on the first falling edge of
TCK after the synchronized acknowledge is high. An Update-DR while the
acknowledge is still seen high raises nothing and is lost. A request that the
``clk`` domain has not yet taken when its reset asserts, or whose Update-DR falls
in that reset, is kept and is started or refused after the reset. A request
that the ``clk`` domain has taken stays acknowledged through its reset and is
not run again, even where TCK stopped before the TAP saw the acknowledge: one
Update-DR gives at most one run.
The handshake is given in full in the interface specification, section TAP.

The routed netlist of run eco3 is built from this RTL (commit 5372191). The
earlier netlist of run eco1 set the request on the rising edge of TCK that
leaves Update-DR, half a TCK period later (design review DR23).

BIST through the TAP
====================

Each step starts and ends in Run-Test/Idle. The TCK counts are those of the
netlist testbench (``make mbist-tap``).

.. list-table::
   :header-rows: 1

   * - step
     - TMS and TDI
     - TCK cycles
   * - 1. reset both domains
     - ``tap_trst_n`` low for one TCK period with TMS high, ``rst_n`` low for
       3 ``clk`` cycles with ``clk`` running
     -
   * - 2. enter Run-Test/Idle
     - TMS 0
     - 1
   * - 3. read IDCODE (optional)
     - DR scan of 32 bits, expect 0x1D0CF0A5
     - 37
   * - 4. select MBIST_STATUS and read it (optional)
     - IR scan of 0x6, then DR scan of 15 bits, expect 0
     - 10 + 20
   * - 5. select MBIST_CTRL
     - IR scan of 0x5; the IR scan captures 0b0001
     - 10
   * - 6. request the run
     - DR scan of 1 bit at 1; the request rises in Update-DR
     - 6
   * - 7. select MBIST_STATUS
     - IR scan of 0x6
     - 10
   * - 8. poll
     - DR scans of 15 bits until bit 12 (done) or bit 14 (refused) is 1
     - 20 a poll
   * - 9. judge
     - done 1, busy 0, refused 0, and fail bit ``m`` 0 for every macro
     -

A run takes March C- over all 12 macros in parallel, 10 operations on each
of 256 words. The first poll that sees done came 2,857 ``clk`` cycles after
the Update-DR of step 6 on the routed netlist of run eco3 (sign-off run so4,
``make mbist-tap-fault``), with all 12 macros passing. That figure includes the IR scan of step 7 and up to one poll of
20 TCK cycles (about 430 ``clk`` cycles). A stuck-at bit planted in
``u_ram_s0_0`` failed that macro alone. On the RTL, sign-off's bench
measures 2,580 ``clk`` cycles (run so4) from the TAP's Update-DR to the first
AHB-Lite read of MBIST_STATUS, made every cycle, that shows done; the step list
itself ends later, since done must then cross the ``tck`` synchronizers
before a capture can see it.

If refused is 1, a tile was in flight or a run was busy when the request
arrived. The run is then not started, and the request is repeated once the
datapath is idle.
