=======================
dogpf interface
=======================

Ports
=====

Every input is driven by BUFx2_ASAP7_75t_R and every output loads 5 fF in the
constraints.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - budget (ps)
     - function
   * - ``clk``
     - in
     - 1
     -
     -
     - fabric clock, 1.066 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     -
     - reset of the ``clk`` domain, active low, taken through a two-stage synchronizer
   * - ``in_valid``, ``in_data``
     - in
     - 1, 256
     - clk
     - 470
     - west stream, headers and particle beats
   * - ``in_ready``
     - out
     - 1
     - clk
     - 420
     - west stream ready
   * - ``rs_valid``, ``rs_data``
     - out
     - 1, 256
     - clk
     - 420
     - resampled particles, four a beat
   * - ``rs_ready``
     - in
     - 1
     - clk
     - 470
     -
   * - ``oc_valid``, ``oc_data``
     - out
     - 1, 64
     - clk
     - 420
     - occupancy, one cell a beat
   * - ``oc_ready``
     - in
     - 1
     - clk
     - 470
     -
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     -
     - clk
     - 500
     - AHB-Lite subordinate
   * - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     -
     - clk
     - 500
     -
   * - ``tap_tck``
     - in
     - 1
     -
     -
     - test clock, 50 MHz
   * - ``tap_tms``, ``tap_tdi``
     - in
     - 1
     - tck
     - 8,000
     -
   * - ``tap_trst_n``
     - in
     - 1
     - async
     -
     - TAP reset, active low
   * - ``tap_tdo``
     - out
     - 1
     - tck (falling)
     - 8,000
     -
   * - ``scan_en``
     - in
     - 1
     - clk
     -
     - scan enable, also the clock gates' test enable
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - 16
     - clk
     -
     - one pin pair for each chain

Streams
=======

All three streams are valid/ready: a beat moves in a cycle in which valid and
ready are both high at the rising edge of ``clk``. Once ``rs_valid`` or
``oc_valid`` is high, it stays high and the data stays unchanged until the
beat moves. ``in_valid`` may rise and fall freely, and ``in_ready`` may fall
at any beat. ``rs_ready`` and ``oc_ready`` may be held low for any time; the
block then stalls in order and loses nothing. This holds at tile boundaries
too. The occupancy of tile N and its resampled particles are two separate
streams, and their order against each other is free.

While the internal reset is asserted, ``in_ready``, ``rs_valid`` and
``oc_valid`` are low. It asserts two ``clk`` edges after ``rst_n`` is first
sampled low, and beats that move before then are ordinary beats. The tile in
flight is then discarded. After power-up the ``clk``-domain outputs are not
defined until the internal reset first asserts, and ``ahb_hreadyout`` and
``ahb_hresp`` until the cycle after, so the neighbours must not transfer with
the block before then.

With ``rs_ready`` and ``oc_ready`` high and no conflict since the block was
last idle, the first resampled beat of a tile leaves the same number of cycles
after the tile's last input beat for every tile, at most 320. Conflicts can
delay their own tile and, at the full input rate, the tiles after it.

AHB-Lite
========

Outside the internal reset the block is an AHB-Lite subordinate with zero
wait states, and every response is OKAY. Every transfer is
taken as a 32-bit access of the word at ``haddr[11:2]``: ``hsize`` and
``haddr[1:0]`` are ignored. A read returns the
register's value in its data phase, and a read right after a write to the same
register returns the new value. A read of an unused address returns 0 and a
write to it or to a read-only register is ignored.

The address phase is taken whenever ``ahb_hready`` is high, and the register
that holds it is outside the reset. A transfer whose data phase ends before the
internal reset asserts completes normally.

While the internal reset is asserted, ``ahb_hreadyout`` is high unless a
NONSEQ or SEQ data phase is in progress, and IDLE and BUSY data phases
complete at once with OKAY. A NONSEQ or SEQ data phase in a cycle of the
internal reset gets one wait state (``ahb_hreadyout`` low, OKAY). If the reset
is still asserted in the next cycle, the transfer ends there with the
two-cycle ERROR response of AHB-Lite (``ahb_hresp`` high, ``ahb_hreadyout``
low and then high) and does nothing: a write is not applied, a BIST start
through MBIST_CTRL[0] starts nothing, and the read data is not specified. If
the reset ended with the edge that closes the wait state, the data phase
started in the last cycle of the reset, and the transfer completes with OKAY
in the first cycle after the reset, as any transfer then does. A transfer
that completes with OKAY is therefore done, and one that the block cannot do
because its logic is in reset ends with ERROR. Where the bus shares
``rst_n``, its masters issue no transfer in the reset, and ``ahb_hreadyout``
can be low there only for a transfer that was in the address register when
the reset asserted, for two cycles at most.

The table follows one sequence through the reset synchronizer. Edge A is the
first rising edge of ``clk`` that samples ``rst_n`` high, and the internal
reset ends with edge A+1.

.. list-table:: Writes W1 and W2 after ``rst_n`` rises
   :header-rows: 1

   * - ``clk`` edge
     - internal reset before the edge
     - bus
     - block
   * - A-1 and earlier
     - asserted
     - a NONSEQ or SEQ data phase that starts in one of these cycles waits one
       cycle and then ends with ERROR, by edge A+2 at the latest
     - nothing done
   * - A
     - asserted
     - W1 address phase taken
     -
   * - A+1
     - asserted
     - W1 data phase waits (``ahb_hreadyout`` low)
     -
   * - A+2
     - low
     - W1 data phase completes with OKAY, W2 address phase taken
     - W1 takes effect
   * - A+3
     - low
     - W2 data phase completes with OKAY
     - W2 takes effect

A transfer therefore takes effect after the reset only if its address phase
is taken at edge A or later, which means that its master issued it once
``rst_n`` had risen; an earlier one whose data phase is in the reset ends with
ERROR. The address register is loaded at every edge at which ``ahb_hready``
is high, so neither its power-up contents nor a transfer issued while
``rst_n`` was low survive a reset of the specified length. A master released
by ``rst_n`` that issues a write in each of the first four cycles after
``rst_n`` rises sees every write complete with OKAY and take effect (DR7).

.. list-table:: Registers
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x444F4701
     - block identifier
   * - 0x004
     - PREDICT
     - RW
     - 0x00014280
     - [7:0] ``dt``, [10:8] ``pos_shift``, [14:12] ``vel_shift``, [16] ``noise_en``; other bits read 0
   * - 0x008
     - SEED
     - RW
     - 0x00000001
     - generator seed; a write reloads all five generators
   * - 0x00C
     - MBIST_CTRL
     - WO
     -
     - [0] write 1 to start the memory BIST; reads 0
   * - 0x010
     - MBIST_STATUS
     - RO
     - 0
     - [11:0] fail bit of each macro, [16] busy, [17] done, [18] refused, each one cycle late; other bits read 0
   * - 0x014
     - STATUS
     - RO
     - 0
     - [0] a tile is in flight, one cycle late; other bits read 0
   * - 0x018
     - CONFLICTS
     - RO, write clears
     - 0
     - router conflicts since reset or the last write, saturating at 0xFFFFFFFF; a write keeps the conflicts counted in its own cycle
   * - 0x01C
     - TILES
     - RO
     - 0
     - tiles whose last resampled beat has left, one cycle late, modulo 2^32

The generator seeds after a reset or a write of SEED are
``(SEED ^ salt) | 1`` with salt 0x9E3779B9, 0x7F4A7C15, 0x85EBCA6B and
0xC2B2AE35 for input lanes 0 to 3 and 0x27D4EB2F for the comb. A write of
SEED takes effect in the cycle after its data phase. A write of PREDICT takes
effect in the cycle after its data phase, and its ``dt`` one cycle later.
Software writes PREDICT and SEED while STATUS[0] is 0. A write while a tile is
in flight reaches that tile from a particle that is not specified, ``dt`` one
cycle after the other fields, and a SEED write after the tile's snapshot can
also give its comb offset.

MBIST_STATUS and STATUS are read from registered copies of the BIST and
datapath flags, so a read returns the flags as they were one ``clk`` cycle
before its data phase. A read of MBIST_STATUS right after the write that starts
a run still shows busy 0, and the read after it shows busy 1.

MBIST fail bits are in macro order ``u_ram_a0`` to ``u_ram_a3`` (bits 0 to 3),
then ``u_ram_s0_0``, ``u_ram_s0_1``, ``u_ram_s1_0`` and on to ``u_ram_s3_1``
(bits 4 to 11).

Memory BIST
===========

A start request comes from a write of 1 to MBIST_CTRL[0] or from an Update-DR
of MBIST_CTRL in the TAP with bit 0 set. A request is taken only in a cycle in
which no tile is in flight, no beat is taken and the BIST is not busy. A tile
is in flight from its first beat until its last resampled beat has left and
one cycle after its last occupancy beat has left. STATUS[0] shows this flag
one cycle late. A taken
request clears done, the fail bits and refused, and sets busy. A request that
is not taken sets refused and changes nothing else. Requests from AHB-Lite
and from the TAP in the same cycle start one run.

While busy, ``in_ready`` is low, the BIST owns all 12 macros, and every
register stays accessible. The run takes March C- over the 256 words of each
macro in parallel, with solid backgrounds of zeros and ones, and ends by
clearing busy and setting done and the fail bits: fail bit ``m`` is 1 when any
read of macro ``m`` returned a wrong word. A run takes under 3,000 ``clk``
cycles from the request, or under 3,000 ``clk`` cycles plus 6 ``tck`` periods
from the TAP's Update-DR. The contents of the macros afterwards are not
specified, and the datapath does not depend on them.

TAP
===

The TAP is an IEEE 1149.1 controller on ``tap_tck`` with a 4-bit instruction
register. Its capture value is 0b0001. Test-Logic-Reset loads IDCODE. TDO
changes on the falling edge of ``tap_tck`` and is low outside Shift-IR and
Shift-DR.

.. list-table:: Instructions
   :header-rows: 1

   * - code
     - name
     - data register
     - function
   * - 0x1
     - IDCODE
     - 32 bits, 0x1D0CF0A5
     - identification
   * - 0x4
     - SCAN_MODE
     - 1 bit, bypass
     - test mode on while this instruction is current
   * - 0x5
     - MBIST_CTRL
     - 1 bit
     - Update-DR with the bit at 1 requests a BIST start; capture 0
   * - 0x6
     - MBIST_STATUS
     - 15 bits
     - capture of [11:0] fail, [12] done, [13] busy, [14] refused
   * - 0xF and all others
     - BYPASS
     - 1 bit
     - capture 0

Data registers shift in from ``tap_tdi`` at their most significant bit and
out at bit 0 on ``tap_tdo``.

A BIST request crosses to ``clk`` by a four-phase level handshake, with a
two-stage synchronizer on each side:

- The TAP raises its request on the falling edge of ``tap_tck`` in Update-DR
  of MBIST_CTRL with bit 0 set, where IEEE 1149.1 updates a data register's
  parallel output, but only while its synchronized acknowledge is low. An
  Update-DR while the acknowledge is still seen high raises nothing and is
  lost.
- The TAP holds the request until it sees the acknowledge high, and then
  lowers it.
- The ``clk`` side starts a run, or refuses it as in Memory BIST, when it sees
  the request rise, at the third or fourth ``clk`` edge after the request
  rises. The acknowledge rises at the same edge, and falls when the ``clk``
  side sees the request fall.

The ``clk``-domain reset keeps the ``clk`` side's record of the handshake. The
request synchronizer has no reset and runs through it, and the acknowledge,
which is the ``clk`` side's record that it has seen the request, does not rise
while the internal reset is asserted and falls only with the synchronized
request:

- A request that the ``clk`` side has started or refused before the internal
  reset asserts stays acknowledged through the reset and is not taken again,
  whether the reset meets the run or comes after it has ended, and whether or
  not the TAP has seen the acknowledge yet (TCK may be stopped). A run that
  the reset stops is not run again, and MBIST_STATUS reads 0 after the reset.
  The TAP lowers the request when it sees the acknowledge, during the reset or
  after it, and the acknowledge then falls.
- A request that the ``clk`` side has not taken when the internal reset
  asserts, one raised by an Update-DR during the reset included, is kept by
  the TAP, whose acknowledge stays low, and is started or refused after the
  reset as any other: at the first ``clk`` edge after the internal reset ends
  where two ``clk`` edges or more fall between the request's rise and that
  edge, and otherwise at the third or fourth ``clk`` edge after it rises.
  MBIST_STATUS then shows busy and done, or refused.

``tap_trst_n`` lowers the request and sets the TAP's synchronized acknowledge
to 1, so a new request waits until the ``clk`` side's acknowledge is seen low.
A run that has started is not affected by ``tap_trst_n``.

The BIST status returns to ``tck`` through synchronizers, and the fail bits
are loaded into the TAP only when the synchronized done bit is 1, so a capture
shows either the previous state or a complete result.

Requests that meet
==================

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - BIST started from AHB-Lite and the TAP in one cycle
     - one run
   * - BIST requested while a tile is in flight or the BIST is busy
     - refused; refused bit set
   * - AHB-Lite access during BIST
     - served normally; a start is refused
   * - ``rst_n`` during a TAP to ``clk`` request that the ``clk`` side has not yet taken, or Update-DR of MBIST_CTRL during the internal reset
     - the TAP keeps the request, which is started or refused after the reset; MBIST_STATUS shows the outcome
   * - ``rst_n`` during a run requested from the TAP
     - the run stops, is not run again, and MBIST_STATUS reads 0, whether or not the TAP has seen the acknowledge
   * - ``rst_n`` after a run requested from the TAP has ended, while the TAP still holds the request (TCK stopped before the TAP saw the acknowledge)
     - no run: MBIST_STATUS reads 0 and ``in_ready`` stays high; the handshake ends when TCK runs again
   * - ``tap_trst_n`` during a TAP to ``clk`` request
     - the request falls, and the run starts if the ``clk`` side saw it rise first and otherwise not (the order is free)
   * - Update-DR of MBIST_CTRL while the TAP still sees the previous acknowledge high
     - no request, and MBIST_STATUS is unchanged
   * - ``rs_ready`` or ``oc_ready`` low at a tile boundary
     - the stream stalls in order; the next tile's beats follow the held beat
   * - beat or AHB-Lite transfer after ``rst_n`` falls and before the internal reset asserts
     - completed as usual
   * - AHB-Lite NONSEQ or SEQ data phase that starts in the last cycle of the internal reset (address phase in the first cycle after ``rst_n`` rises)
     - one wait state, then completed with OKAY in the first cycle after the reset; a write takes effect at the edge that ends it
   * - AHB-Lite NONSEQ or SEQ data phase that starts in any earlier cycle of the internal reset
     - one wait state, then the two-cycle ERROR response; nothing done
