=====================================
Belluno-DOG particle filter: dogpf
=====================================

The block ``dogpf`` is the particle filter of the dynamic occupancy grid in the
stereo-camera ECU. It takes one tile of the grid at a time from the memory
fabric, predicts every particle, weights it by the likelihood of the cell it
lands in, sorts the tile by cell and resamples it. It sends the resampled
particles and the occupancy of every cell east. Everything but the TAP runs on
the fabric clock ``clk`` at 1.066 GHz (938 ps). The block is hardened flat in
ASAP7 with its 12 SRAM macros.

This document is the specification. The ports and registers are in the
interface specification, and the review of the plan is in the design review
table.

Tile format
===========

A tile has ``CELLS`` cells and 1,024 particle slots. The RTL takes 32
(8 columns, 4 rows), 64 (an 8 x 8 grid) and 128 (16 columns, 8 rows), and the
block is built with 32 (see Size and timing budget). Cell ``c`` is at column
``c mod COLS`` and row ``c div COLS``.

A tile arrives on the west stream as ``CELLS/16`` header beats followed by 256
particle beats. Header beat ``h`` holds the likelihoods of cells ``16h`` to
``16h + 15``, cell ``16h + i`` in bits ``[16i+15:16i]``. A particle beat holds
four particles, particle ``k`` in bits ``[64k+63:64k]``. Particle ``k`` of
particle beat ``b`` is particle ``i = 4b + k`` of the tile. At 32 cells a tile
is 258 beats, and at 64 cells 260.

.. list-table:: Particle word
   :header-rows: 1

   * - bits
     - field
     - format
   * - 11:0
     - x
     - unsigned, 4 integer and 8 fraction bits, in cells; the integer part is the column
   * - 23:12
     - y
     - unsigned, same format; the integer part is the row
   * - 35:24
     - vx
     - signed, 4 integer and 8 fraction bits, cells per frame
   * - 47:36
     - vy
     - signed, same format
   * - 63:48
     - w
     - unsigned weight

A likelihood ``L`` is unsigned with 4 integer and 12 fraction bits, so 0x1000
is 1.0. The weight update truncates the scaled weight toward zero and
saturates it at 65,535.

The framer counts beats. The first beat after reset is the first header beat
of a tile, and every tile has exactly ``CELLS/16 + 256`` beats. There is no
start marker.

Datapath
========

Predict
-------

Each input lane ``k`` has a noise generator with a 32-bit state ``s``. For each
particle of lane ``k`` (every particle beat, in beat order) the lane first
steps its generator and then uses the new state. A step is the xorshift

.. code-block:: none

   s = s ^ (s << 13)      (32 bits)
   s = s ^ (s >> 17)
   s = s ^ (s << 5)

With the PREDICT register's fields ``dt`` (unsigned, 1 integer and 7 fraction
bits), ``pos_shift``, ``vel_shift`` and ``noise_en``, the noise is

.. code-block:: none

   nx  = sext8(s[7:0])   >>> pos_shift        (arithmetic, rounds down)
   ny  = sext8(s[15:8])  >>> pos_shift
   nvx = sext8(s[23:16]) >>> vel_shift
   nvy = sext8(s[31:24]) >>> vel_shift

and all four are 0 when ``noise_en`` is 0 (the generators still step). The new
particle is

.. code-block:: none

   x'  = x + ((vx * dt) >>> 7) + nx          (exact, signed, at least 15 bits)
   y'  = y + ((vy * dt) >>> 7) + ny
   vx' = sat12(vx + nvx)                     (saturates to -2048 .. 2047)
   vy' = sat12(vy + nvy)

The particle is inside the tile when ``0 <= x' < 256*COLS`` and
``0 <= y' < 256*ROWS``. Its cell is then ``c = (y' >> 8) * COLS + (x' >> 8)``.
A particle that leaves the tile keeps the low 12 bits of ``x'`` and ``y'`` and
gets weight 0, so it can never hold a tooth of the comb.

Weight update
-------------

For a particle inside the tile, ``w' = min(65535, (w * L[c]) >> 12)`` with the
likelihood table of its own tile. A particle outside the tile gets ``w' = 0``.
The stored particle is ``{w', vy', vx', y'[11:0], x'[11:0]}`` in the field
layout above.

Two likelihood tables are used in turn. The header of tile N+1 is written into
the table that tile N-1 used, and the table in use switches at the first
particle beat of a tile (DR3).

Cell table
----------

During arrival, every particle inside the tile adds 1 to the count and ``w'``
to the mass of its cell. Counts are 11 bits and masses 26 bits, which hold
1,024 particles of the largest weight. After the last particle of the tile has
passed the weight update, the cell table takes a snapshot of every count and
mass, clears the accumulators for the next tile and forms

.. code-block:: none

   P[c] = mass[0] + ... + mass[c-1]           (cumulative mass before cell c)
   W    = mass[0] + ... + mass[CELLS-1]       (total weight, 26 bits)

The running cumulative weight of each cell starts at ``R[c] = P[c]``.

Comb offset
-----------

A common generator, with its own 32-bit state, steps once at each snapshot by
the same xorshift. With the new state ``r``, the comb offset of the tile is
``u = (r[31:16] * W) >> 16``, so ``0 <= u < W`` when ``W > 0`` and ``u = 0``
when ``W = 0``.

Scatter
-------

The scatter reads the tile's particles back from the arrival buffers, one
particle beat a cycle, in input order. In sorted order a particle ``i`` in
cell ``c`` covers the interval ``[C - w', C)``, where ``C`` is its cumulative
weight: ``R[c]``, plus the weights of the particles of the same beat in the
same cell on lower lanes, plus ``w'``. After the beat every ``R[c]`` has grown
by the weights of the beat's particles in cell ``c``. The sort is therefore
stable: particles of one cell keep their input order.

The comb has 1,024 teeth. Tooth ``j`` lies at ``(j*W + u) / 1024`` on the
weight axis, and the particle holds the teeth with
``1024*(C - w') <= j*W + u < 1024*C``. With
``ceilpos(n) = 0`` for ``n <= 0`` and ``floor((n - 1) / W) + 1`` otherwise,
its first tooth and the tooth after its last are

.. code-block:: none

   j0 = ceilpos(1024*(C - w') - u)
   j1 = ceilpos(1024*C - u)

both by exact integer division (numerators of 37 bits, a 26-bit divisor and
11-bit quotients from 0 to 1,024). A particle with ``n = j1 - j0 >= 1`` teeth
is written once, to one of its first ``min(n, 4)`` slots ``p = j0 + t``, with
``t`` from 0 to ``min(n, 4) - 1``. The router picks ``t`` (see Router). The
particle goes to bank ``p mod 4``, address ``p div 4``, in the bank set of its
tile, and slot ``p`` is marked in the bank set's written map. A particle with
``j1 = j0`` is dropped. When ``W = 0`` no particle is written.

.. list-table:: Bank word
   :header-rows: 1

   * - bits
     - field
   * - 47:0
     - x, y, vx and vy of the particle, as in the particle word
   * - 49:48
     - ``t``, so that the start of the particle is ``j0 = p - t``
   * - 63:50
     - 0

The weight is not stored, because the packer replaces it.

When ``W > 0`` every tooth is held by exactly one particle, so the ``j1`` of
one written particle is the ``j0`` of the next. Since ``p < j1``, every
written slot lies below the start of the next written particle, and written
slots are in the same order as the starts. The particle that starts at 0 is
written in one of slots 0 to 3.

Router
------

The 4 x 4 cell router sends each written particle to its bank through a queue
for each bank and bank set. It first picks the slot of every written particle
of a scatter beat. The particles are taken in lane order 0, 1, 2, 3, and each
picks the candidate ``t`` whose bank has been picked by the fewest earlier
particles of the same beat, the lowest ``t`` on a tie. A particle with one
tooth has one candidate, ``t = 0``.

A conflict is a bank picked by more than one particle of a scatter beat. Each
bank takes one write a cycle, so a conflict costs one cycle of that bank for
each extra particle, and no data. The CONFLICTS register counts, for every
scatter beat and bank, the picks of that bank less one, where that is
positive.

The pick runs through the four lanes in turn, so it has a cycle of its own
after the scatter register, and the beat enters the queues from the pick
register in the next cycle. The scatter stalls when a queue of its bank set
could have fewer than four free entries after the beat in the pick register
and the particles of the beat in the scatter register that may pick its bank.

Resampler and packer
--------------------

Once every write of a tile has reached its bank set, the resampler reads the
set's 256 rows, one row (four slots) a cycle. Slot ``s = 4r + m`` of row ``r``
is particle ``m`` of output beat ``r``. It gives the particle that holds tooth
``s``, the one with ``j0 <= s < j1``. Because the starts are in slot order,
that is the particle of the highest written slot ``p`` whose start ``p - t``
is at most ``s``. Such a slot lies at most three slots above ``s``, so slot
``s`` needs only the slots of rows ``r`` and ``r + 1`` and, when none of them
qualifies, the particle of slot ``4r - 1``, carried across rows. The
resampler therefore holds each row until the next row of the tile has been
read, and the last row of a tile goes on alone. When ``W = 0`` no slot is
written, and every slot gives the zero particle (all 64 bits 0).

The packer sets the weight field of every particle to the rounded mean weight
of the tile, ``(W + 512) >> 10``, and to 1 where that is 0 but ``W > 0``. It
keeps the other fields as stored. A tile that is fed back frame after frame
keeps its mass, where a truncated mean would let the mass of a light tile
fall to 0 within a few frames. The resampled tile is sorted by cell, since
systematic resampling keeps the sorted order.

A tile with ``W = 0`` (all weights 0, all likelihoods 0, or every particle
leaving) therefore gives 256 beats of zeros and ``CELLS`` occupancy beats of mass 0,
in the usual number of cycles (DR5).

Occupancy
---------

After the snapshot the occupancy stream sends ``CELLS`` beats, cell 0 first.
``oc_data`` and ``oc_valid`` hold while ``oc_valid`` is high and ``oc_ready``
is low. The beats are read from the snapshot, so the cell table takes the
next tile's snapshot only after the last occupancy beat of the tile before
has been accepted, and until then ``in_ready`` stops the next tile's first
particle beat (see Tile schedule). Every occupancy beat of every tile leaves
once and in order.

.. list-table:: Occupancy beat
   :header-rows: 1

   * - bits
     - field
   * - 25:0
     - mass of the cell (sum of ``w'``)
   * - 36:26
     - count of particles in the cell
   * - 39:37
     - 0
   * - 47:40
     - cell index
   * - 63:48
     - tile number, counted from 0 after reset, modulo 65,536

Units and floorplan
===================

.. list-table::
   :header-rows: 1

   * - unit
     - where
     - function
   * - ingress
     - common
     - input register, tile framing, two likelihood tables
   * - predict, weight update
     - per lane
     - noise, motion, leaving test, ``w * L`` saturating
   * - arrival pairing
     - per lane
     - two particles to one 128-bit word of arrival buffer ``A_k``
   * - cell table
     - per quadrant
     - counts and masses, snapshot, prefix, running weights
   * - scatter
     - per lane
     - cumulative weight, two dividers for ``j0`` and ``j1``
   * - router
     - common
     - bank pick, 4 x 4 crossbar, queues per bank and bank set, written maps
   * - resampler, packer
     - per lane and common
     - row read one row ahead, fill of every slot from the starts, equal weight
   * - occupancy
     - common
     - ``CELLS`` beats a tile
   * - control
     - common
     - AHB-Lite registers, memory BIST, TAP, resets, test mode

Lane ``l`` owns the cells of quadrant ``l`` (quadrant 0 holds the low columns
and low rows, quadrant 1 the high columns and low rows, quadrant 2 the low
columns and high rows) and sorted bank ``l``, which holds every slot ``j``
with ``j mod 4 = l``.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - size (um)
     - use
   * - ``u_ram_a0`` .. ``u_ram_a3``
     - fakeram_256x128
     - 16.72 x 84.0
     - arrival buffer of input lane k: two tiles, two particles a word
   * - ``u_ram_s0_0`` .. ``u_ram_s3_1``
     - fakeram_256x64
     - 16.72 x 42.0
     - sorted bank l, bank set 0 and 1

Each macro sits in a wrapper with a functional port and a BIST port. Read
data is registered in the wrapper, so it is seen two cycles after the read.
The fakeram models have only a typical view, so sign-off derates them by 10%.

Every macro input needs about 50 ps of hold at every corner. The macros' clock
pins are therefore taken off the clock before the tree is built and hung on it
afterwards, on the branch of their own driving flops that arrives about 50 ps
before those flops. Data launched by those flops then has about 8 ps of hold
to cover instead of about 58 ps with aligned clocks. The 50 ps come out of the
setup budget of the macro inputs, and the read path, which the wrapper's
register captures on the flop clock, gains them.

Floorplan
---------

The outline is a rectangle at 1.6:1, long axis west to east, sized at RTL
freeze from 53% utilization of standard cells and macros over the core, and
fixed since then at 333.94 x 208.71 um (at most 69,700 um2); the layout puts it
on the site grid and does not size it again from a later netlist. The 12 macros stand in
one row along the south edge in the order of the data flow. ``A0`` to ``A3``
are in the western part as two mirrored pairs whose pin edges face a shared
channel. The sorted banks are in the eastern part as two mirrored pairs of
columns, each column one lane's two banks stacked. The band above the row
carries the data west to east: ingress and predict at the west, cell table and
scatter above the arrival buffers, router between the groups, resampler above
the banks, packer and output registers at the east edge. Control sits near the
north edge.

The west stream pins are spread along the west edge and the east streams along
the east edge, on M4 and M6. AHB-Lite, TAP, scan, ``clk`` and ``rst_n`` are on
the north edge, on M5 and M7. Signals use M1 to M7. Power uses M1 and M2
rails, straps on M5 to M7, and a mesh on M8 and M9 fed from bumps on a 50 um
pitch.

Tile schedule
=============

Cycle 0 ends with the ``clk`` edge that takes the last beat of tile N, and
cycle ``k`` ends ``k`` edges later.

.. list-table::
   :header-rows: 1

   * - cycles
     - step
   * - 1 to 7
     - predict, weight update and cell-table accumulation drain, and the last carry of the accumulators settles
   * - 8
     - snapshot of the counts and masses
   * - 9 to 18
     - prefix over the cells at two cycles a level, W and ``u``
   * - 17 to 272
     - scatter takes the tile from the arrival buffers, four particles a cycle, while tile N+1 arrives
   * - about 293
     - last bank write, after the dividers, the pick register and the queues
   * - 293 onwards
     - the resampler reads the 256 rows of tile N's bank set, one row ahead of the fill
   * - 298
     - first resampled beat of tile N taken from ``rs_data`` (302 at 128 cells)

Every step has a fixed length, so with ``rs_ready`` and ``oc_ready`` high and
no conflict since the block was last idle, the latency from the last input
beat to the first resampled beat is the same for every tile. Counted from the
``clk`` edge that takes the last input beat to the edge that takes the first
resampled beat, it is 298 cycles at 32 cells and 302 at 128, which leaves 22
cycles of the 320-cycle limit at 32 cells. Conflicts can delay their own tile
and, at the full input rate, the tiles after it.

The sustained rate is one tile per ``256 + CELLS/16`` cycles, 258 at 32 cells,
while the outputs are ready. The arrival buffers are single-port. Each takes
128 writes and 128 reads a tile, so writes and reads alternate.

Conflicts come from the data, so the rate must hold with them, and only a few
cycles of backlog a tile can be absorbed. The heavy case is a tile sorted by
cell whose weight sits in a few beats. With equal weights only in beats 192 to
255, every weighted particle holds four teeth and starts at ``j0 = 4i``. Were
each particle written at its start, all 256 writes of the tile would go to one
bank, four a beat, and a tile would take about 448 cycles. With the pick, the
four particles of such a beat take ``t`` = 0, 1, 2 and 3, and each bank is
written once a beat. A stream of these tiles must run at 258 cycles a tile
with the outputs ready, at the latency of a conflict-free tile. In general a
beat in which every written particle holds four teeth or more has no
conflict, and conflicts remain only among particles with fewer teeth.

Each lane has two bank sets used in turn: tile N writes set ``N mod 2``. The
scatter of tile N+2 waits until the resampler has read all of tile N.

``in_ready`` falls when the arrival buffer has no free word, when the
scatter of the tile before has not yet released the prefix registers at the
first particle beat of the next tile (DR2), when the occupancy of the tile
before has not been sent at that point, while the memory BIST runs, and while
the internal reset is asserted.

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - use
   * - ``clk``
     - ``clk``
     - 938 ps (10 ns in scan shift)
     - everything but the TAP
   * - ``tck``
     - ``tap_tck``
     - 20 ns, asynchronous to ``clk``
     - TAP

Uncertainty is 28 ps for setup and 8 ps for hold, with 5% OCV.

``rst_n`` resets the ``clk`` domain. It passes through two plain ``clk`` flops,
the synchronizer stages, and the internal reset is the output of the second
stage. The internal reset therefore asserts two ``clk`` edges after ``rst_n``
is first sampled low and ends two edges after ``rst_n`` rises. Every other
``clk`` register resets synchronously from it, so every one of them can be a
scan flop, and the ports close with it: ``in_ready``, ``rs_valid`` and
``oc_valid`` are low while it is asserted. An AHB-Lite NONSEQ or SEQ data
phase in the reset gets one wait state and then the two-cycle ERROR response,
unless the reset ends with that wait state, and then the transfer completes
with OKAY after it; a TAP BIST request that the ``clk`` side has not yet taken
when the reset asserts is started or refused after it, and one that it has
taken is not taken again (interface specification, sections AHB-Lite and
TAP). Outside test mode no output of the ``clk`` domain changes except just
after a rising edge of ``clk``. The enable of the lane and core gates is forced on while the internal
reset is asserted (DR8). Synthesis gates only registers whose reset acts under
their enable, so a combined gate may stay closed in reset.

After power-up the ``clk``-domain outputs are not defined until the internal
reset first asserts, and ``ahb_hreadyout`` and ``ahb_hresp`` until the cycle
after, so the neighbours must not transfer with the block before then. Once
the block has been reset, it works normally until the internal reset asserts
again, and a transfer completed in that time is an ordinary transfer. The
reset then discards the
tile in flight. ``rst_n`` must stay low for at least 3 ``clk`` cycles with
``clk`` running. In test mode the internal reset follows ``rst_n`` directly,
so that scan controls it.

``tap_trst_n`` resets the TAP asynchronously and must stay low for at least
one ``tck`` period. ``tap_tms`` held high for five ``tck`` edges has the same
effect on the TAP controller.

A reset of one domain leaves the other running. ``rst_n`` alone clears the
datapath, the registers and the BIST (a running BIST stops, and its status
clears), and leaves the TAP and its instruction as they are. ``tap_trst_n``
alone returns the TAP to Test-Logic-Reset with IDCODE, ends test mode, and
leaves a running BIST and the datapath alone. What each reset does to a BIST
request that is crossing between the domains is given with the handshake in
the interface specification.

Clock distribution
------------------

``clk`` enters at the middle of the north edge and reaches about 30,000
registers and 12 macros over a core of 330 x 204 um. The tree is built in
three levels:

- a trunk from the pin to the clock gates of every region, and a tree of its
  own from the pin to the ungated registers
- the clock gates, placed at the centre of their registers in each region
- a local tree below each gate, inside its region

The core is divided into 12 regions, 4 columns by 3 rows of about 82 x 68 um.
Each lane and the core keep gates of their own. A lane's registers get one
gate in every region where the lane has registers, and so do the core's. A
synthesis gate below a lane or core gate is replaced by one gate whose enable
is the AND of the two enables, from an AND gate beside it. Both original gates
have ``scan_en`` as test enable, so the single gate passes exactly the edges
that the pair passed, and no register sits below two gates. An enable whose
registers fit in 60 x 60 um keeps a single gate, and a region share of fewer
than 16 registers joins the nearest share of the same enable, so a few gates
reach a little beyond their region. The gates are formed on the legal
placement, before the chains are stitched, so the chains see them as clock
groups, and the enable nets are repaired for slew and load right after.

The tree builder treats the gates as macro sinks and clusters at most four
of them within 30 um. After the tree is built, its own delay buffers are
removed, and the mean arrival of every group (the ungated registers and each
gate's registers) is padded by chains of BUFx4 to one target, measured by the
timer. Each macro then gets a clock buffer of its own on the ungated tree,
placed so that it leads its driving flops (see Memories).

.. list-table::
   :header-rows: 1

   * - figure, on extracted parasitics
     - target
   * - insertion delay, mean register arrival at SS
     - 520 ps or less
   * - skew, latest less earliest register arrival, at SS and at FF
     - 75 ps or less
   * - port registers, distance from the mean register arrival, at every
       corner
     - 46.9 ps or less
   * - macro clock lead ahead of its driving flops, at SS
     - 20 to 80 ps
   * - clock slew at every clock pin, at TT
     - 60 ps or less

The targets follow from the cycle budget:

- With 5% OCV, a path whose launch and capture clocks part near the root
  loses about 10% of the insertion delay from its setup slack. At 520 ps that
  is 52 ps, 5.5% of the period. The register tree takes about 300 ps at SS
  (run route3's tree without padding put the ungated registers at 308 to
  392 ps), a gate and its output buffer about 60 ps, and a local tree about
  80 ps, so about 450 to 500 ps is in reach, and the rest is left for
  balancing.
- Skew is taken from the setup of one path and the hold of another. With 75
  ps (8% of the period), skew and OCV together cost at most 127 ps, 13.5% of
  the period, on paths whose clocks part near the root. The cycle budget
  below leaves about 770 ps for logic and wire before these, so such paths
  have about 640 ps, and paths within one region, whose clocks share all but
  the local tree, lose less than 30 ps. The same 75 ps holds at FF, where hold
  repair covers it.
- The port budgets count from the mean register arrival, so a port register
  that arrives early or late moves its port's budget by the same amount.
  Sign-off holds that distance to 5% of the period, 46.9 ps, at every corner.
- Sign-off limits the slew at every clock pin to 60 ps at TT.

Modes
=====

.. list-table::
   :header-rows: 1

   * - mode
     - clk
     - case analysis
     - purpose
   * - ``func``
     - 938 ps
     - test mode 0, ``scan_en`` 0, BIST select 0
     - normal operation
   * - ``shift``
     - 10 ns
     - test mode 1, ``scan_en`` free
     - 16 chains at 100 MHz, and the scan-enable tree
   * - ``capture``
     - 938 ps
     - test mode 1, ``scan_en`` 0
     - at-speed capture
   * - ``mbist``
     - 938 ps
     - test mode 0, ``scan_en`` 0, BIST select 1
     - March C- at speed
   * - ``tap``
     - 938 ps
     - test mode 0, ``scan_en`` 0
     - TAP at 50 MHz, BIST started and read through it

The test mode is the decode of the TAP's SCAN_MODE instruction, and leaves the
TAP through the buffer ``u_tap/u_test_mode/u_cell``. The BIST select leaves
the BIST controller through ``u_mbist/u_select/u_cell``. Each mode's
constraints set case analysis on those output pins.

Test
====

Every ``clk`` register is a scan flop, except the two stages of each
synchronizer. The TAP registers stay out of the chains, because they hold the
test mode. Each lane has its own clock gates with their test enable on
``scan_en``, and the common datapath has its own. Synthesis adds a clock gate
for every group of at least 64 flops with one clock and one enable, so those
flops need no hold multiplexer. Its test enable is on ``scan_en`` too, so every
flop is clocked in shift. In the layout the gates are regrouped by region and
no flop has two gates in series (see Clock distribution). TAP and synchronizer flops are never gated. There are 16 chains of
equal length (within 2%), stitched in placement order on the legal placement,
each starting and ending at its pins on the north edge. A lockup latch goes
wherever a chain passes from one clock gate or clock branch to another.

The memory BIST runs March C- (10N) on all 12 macros in parallel, 256 words
each, with one pass/fail bit per macro. It starts from AHB-Lite or from the
TAP's MBIST_CTRL, refuses to start while a tile is in flight, and holds
``in_ready`` low while it runs.

Size and timing budget
======================

The plan put the block near 50,000 instances at 64 cells. The per-cell state
and its four-wide access cost about 1,000 instances a cell (accumulate, scan
and running-weight adders, two four-lane selects and about 100 flops), and the
eight dividers about 26,000, so trial synthesis with ABC mapping at the slow
corner counted 184,185 instances at 64 cells and 143,440 at 32. We build the
block with 32 cells, the accepted value nearest the plan, and keep the
difference from the estimate as an open item. The flow's synthesis of the
pipelined RTL counted 181,404 cells at 32 cells. Clock gates in place of the
hold multiplexers of the large enable groups (see Test) and the timing fixes
bring it to 162,295, and sign-off's count without buffers and ties to 148,130
(run integ3).

At the slow corner a cycle has 938 ps less 28 ps of uncertainty and the 5%
derate. An LVT scan flop takes about 77 ps from clock to output and 23 ps of
setup there, so about 770 ps are left for logic and wire. Flops and clock
buffers are LVT, logic is RVT and LVT, and SLVT is kept for the paths that
need it, within 25% of instances. The loops that cannot be pipelined are the
running cumulative-weight update of the cell table (four particles a cycle),
the accumulation of counts and masses, the resampler's carry from row to row
and the router's queue control.

We keep the rate of these loops and change the form of their sums instead.
Logic mapping turns a wide adder into a carry chain of about one gate a bit,
so a 26-bit sum alone takes most of the cycle. Every mass and running weight
in the cell table is held as two 13-bit halves with the carry between them
registered. A lower half adds in carry selects of at most seven bits, and an
upper half adds only the five bits it receives and the carry, then increments
the rest. The value is the two halves plus the pending carry, so a read of a
running weight adds that carry, and the snapshot waits one cycle after the last
accumulate until no carry is pending. The total weight is kept in the same
form as two sums, of lanes 0 and 1 and of lanes 2 and 3, which the snapshot
adds. The results are the same as those of the full-width sums.

Other long paths are registered or split where the tile schedule has room:

- the prefix scan registers the partner of every cell before the add, so a
  level takes two cycles
- the head of the prefetch queue is registered with its masked weights,
  and the scatter merge sums lanes 0 and 1 and lanes 2 and 3 in a stage of
  their own, so the first beat of a tile is taken two cycles before it loads
  the running weights
- the occupancy mass is registered before the output queue
- the drift and weight products are split into nibble products and summed in
  the next stage, with ``dt`` copied into each lane
- W and ``u`` move along the scatter pipeline in registers of their own.
  ``u`` is added to the sums below and through each lane one stage before the
  base weight, so the numerator stage is a two-input add
- the division steps are non-restoring. A step adds the divisor or its
  complement, chosen by the sign of the step before, and keeps a negative
  remainder, so no select follows the add. The quotient bits are those of
  restoring division. The 27-bit adds of the steps and the numerators are
  built from seven-bit blocks whose sums with and without a carry in are
  selected by the block carry below, because the mapping keeps such blocks
  apart but turns a plain sum into a carry chain
- the scatter pipeline's advance, which enables about 7,000 registers, is a
  register of its own, loaded from the next values of the router's hold and
  the bank sets' free flags. The running weight of each lane's cell is read
  through a one-hot select registered a stage earlier
- the AHB-Lite read select is registered one-hot in the address phase, so
  that the read data is an AND-OR of registers within the 410 ps left by the
  output budget. The MBIST_CTRL write decode is registered there too, and a
  BIST start sets only the run, busy, done and refused flags, because the
  March state and the run's fail bits return to their start values at the end
  of every run
- the first and last beats of a tile are registered before they reach the
  busy count, because ``in_valid`` and ``oc_ready`` arrive 470 ps into the
  cycle
- the MBIST status flags are registered in the AHB-Lite block, as STATUS[0]
  is, so every input of the read-data AND-OR is a register of that block
- the same-cell flags of a beat are registered once for each lane at stage 5,
  each copy holding the three flags that pair its lane with the others. The
  four lanes' merges in the cell table lie apart on the die, and one register
  driving all of them missed setup by 34.7 ps at SS on SLVT cells. A keep
  attribute on the copies stops synthesis from merging them

RTL freeze
==========

The RTL is frozen at commit aa05283, the last change under ``rtl/``. The
first freeze was at commit f7b9c74, whose timing fixes answer the placed and
routed reports of runs integ3 and route1. The change at commit 5372191
answers the routed design of runs route3 and eco1 (design review, rows DR19
to DR23): the AHB-Lite outcome at reset, the registered BIST status, the
per-lane copies of the same-cell flags, and the reset and Update-DR timing of
the TAP's BIST request. It adds 64 flops (29,880 to 29,944 in synthesis). The
change at commit aa05283 answers the report on transfers that meet the
``clk``-domain reset (design review, row DR49): an AHB-Lite data phase in the
reset ends with ERROR, or completes after one wait state where the reset ends
with it, and a TAP BIST request that meets the reset is kept. Both keep the
outline fixed at the first freeze, 333.94 x 208.71 um, with the twelve RAMs
along the south edge. The layout, the constraints and the testbench can still
change. A later RTL change names the sign-off report, design-review finding or
failing test that needs it.
