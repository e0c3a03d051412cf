=============================
dogpf integration notes
=============================

``dogpf`` is the particle filter of the dynamic occupancy grid, hardened flat
in ASAP7 with its 12 SRAM macros. It takes tiles on a 256-bit stream at its
west edge, sends resampled particles and cell occupancy from its east edge,
and is controlled over AHB-Lite on the fabric clock ``clk`` at 1.066 GHz. Scan
and memory BIST are reached through its own IEEE 1149.1 TAP. The ports,
registers and stream rules are in the interface specification, and the TAP
instructions in the TAP instruction set.

These notes give what the SoC needs to place, connect, time and test the
block. The views that ``make views`` writes at this commit are those of run
r13 (the RTL of commit aa05283, built from an empty folder and signed off),
written on a copy of its build folder. Its outline and pins are those of
release run r11 and of eco10 (the same floorplan scripts and ports; the pin
table below was compared with r13's ``dogpf.lef``). The reference registers
of the constraints, the places of the spare cells, the clock insertion, the
port budgets, power, drop and margins below are r13's. Figures that name
run eco3 (commit e558573, release 1.0) or eco10 (sign-off run so10, commit
2074d67) were not measured again on r13. Release 1.1 (commit 055fb57) keeps
the views of release run r11 and the notes of its own commit.

Hand-off views
==============

``make views`` writes every view into ``build/views`` from the ECO variant of
the final database, the one that sign-off reads, and reads each one back.

.. list-table::
   :header-rows: 1

   * - file
     - view
     - read back by
   * - ``dogpf.gds``
     - layout, stream of the final database
     - KLayout: one top cell ``dogpf``, bounding box equal to the outline, 46
       layers drawn
   * - ``dogpf.lef``
     - abstract: pins as placed, VDD and VSS on every M8 and M9 strap,
       obstructions on M1 to M9
     - OpenROAD: pin count against the netlist, supply layers, obstructions
       covering the outline
   * - ``dogpf.v``
     - routed netlist without taps, fill and decap, for simulation and timing
     - OpenSTA, linked with the SS libraries
   * - ``dogpf_physical.v``
     - routed netlist with every instance and its VDD and VSS pins
     - OpenROAD, linked against the kit's LEF, every supply pin on its net
   * - ``dogpf.spef``
     - parasitics of the final database, the platform's extraction rules
     - OpenSTA, every loaded net annotated
   * - ``dogpf_func_SS.lib``, ``dogpf_func_TT.lib``, ``dogpf_func_FF.lib``
     - timing models in functional mode
     - OpenSTA, with the block as a black box in a wrapper netlist
   * - ``dogpf_shift_SS.lib``, ``dogpf_shift_FF.lib``
     - timing models in scan shift
     - as above
   * - ``constraints/``
     - the five mode SDCs with the clock and port files that they source,
       with no file of the sign-off installation
     - OpenSTA on ``dogpf.v``, each mode at each corner alone
   * - ``dogpf.chains``
     - scan chain definition
     - the chain check, which traces every chain in the final database
   * - ``readback.txt``
     - every read-back line of the last ``make views``
     -

Sign-off's LVS compares the GDS with the connectivity of the database itself,
every pin of every instance with the supplies, so ``dogpf_physical.v`` is the
netlist that it compared. Sign-off extracts the layout once with the platform's
rules and times SS, TT and FF on that one SPEF. The flow's extraction in
``dogpf.spef`` was the same file apart from its date line when the two were
compared on runs eco1, eco10 (so10's extraction) and r13 (sign-off's file
for each corner).

Placement
=========

The outline is 333.936 x 208.710 um (1.600:1), the one that the
specification fixes at 333.94 x 208.71 um, long axis west to east, and the
12 RAMs stand along the south edge. Pin positions are the centres of the pin
shapes in ``dogpf.lef`` of eco10, and the same in r13's.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layers
     - position (um from the south-west corner)
   * - west
     - ``in_valid``, ``in_ready``, ``in_data[255:0]``
     - M4, M6
     - y 88.4 to 206.5
   * - east
     - ``rs_valid``, ``rs_ready``, ``rs_data[255:0]``
     - M4, M6
     - y 88.4 to 206.5
   * - east
     - ``oc_valid``, ``oc_ready``, ``oc_data[63:0]``
     - M4, M6
     - y 6.8 to 85.6
   * - north
     - AHB-Lite
     - M5
     - x 94.9 to 160.0
   * - north
     - ``scan_en``, ``clk``, ``rst_n``
     - M7
     - x 164.9, 167.0, 169.0
   * - north
     - TAP
     - M5
     - x 174.9 to 185.4
   * - north
     - ``scan_in[k]``, ``scan_out[k]``
     - M7
     - one pair above each sixteenth of the core, x 12.0 to 322.0

Every signal pin is a 0.24 um stub of the layer's minimum width at the die
edge. The abstract obstructs M1 to M7 over the whole outline, so the SoC
routes no signal across the block, and leaves only the supply straps open on
M8 and M9.

Power
=====

The block has one supply, VDD at 0.63 V at the SS corner, and VSS. Its mesh on
M8 and M9 is made of 1.6 um straps that repeat every 50/9 um for each net, and
every strap is a supply pin in the abstract. The bumps are 20 um pads on a
50 um pitch for each rail. VDD pads are centred at x = 16.97 + 50i um
(i = 0 to 6) and y = 10, 60, 110 and 160 um. VSS pads are offset by 25 um in
both axes, at x = 41.97 + 50i um (i = 0 to 5) and y = 35, 85, 135 and 185 um.
The SoC's bump map must put a pad of the same net on each of these sites.

At full rate the block takes 155.8 mW at SS (sign-off's power on the sustained
workload in run r13, 72.2 mW of it in the RAMs with their estimates). Its
static drop is 1.06% on VDD and 0.89% on VSS at that power (r13). The block keeps 1.5% of the 3%
that the specification allows at 1.25 times this power, and the SoC may add
1.5% above the M9 pins (Static IR drop of run eco3, section Share of the SoC).

Clocks and timing
=================

``clk`` is the fabric clock, 938 ps, and ``tap_tck`` the TAP clock, 20 ns and
asynchronous to ``clk``. In scan shift ``clk`` runs at 10 ns.

The timing models hold the insertion delay from each clock pin as clock tree
paths. They were written with an ideal edge at the pin, without a driving
cell, so the SoC's own clock buffer and its slew come on top.

.. list-table:: ``clk`` insertion from the pin, functional mode
   :header-rows: 1

   * - corner
     - earliest register (ps)
     - latest register (ps)
     - mean of all registers (ps)
   * - SS
     - 341.3
     - 441.5
     - 402.5
   * - TT
     - 252.8
     - 345.6
     - 303.7
   * - FF
     - 201.9
     - 291.2
     - 246.8

The port budgets of the interface specification count from the mean clock
arrival at the block's registers, not from the ``clk`` pin. The SoC must clock
the registers that face the block at that mean, which is 402.5 ps after the
block's ``clk`` pin at SS, and meet the budgets from there. Sign-off, whose
constraints drive ``clk`` through a BUFx2, met the port-register skew limit of
46.9 ps in func, capture, mbist and tap at every corner on r13 (30.5 ps
worst, at SS), and the shift limit of 500 ps (39.2 ps).

The read-back times each model in a wrapper with exactly this arrangement:
virtual clocks for the SoC registers with the mean as latency, and the
budgets of the port constraints. At SS in functional mode the worst slacks
were:

.. list-table::
   :header-rows: 1

   * - ports
     - setup (ps)
     - hold (ps)
   * - west stream in
     - 93.9
     - 106.9
   * - east readies in
     - 105.3
     - 91.0
   * - AHB-Lite in
     - 118.7
     - 102.5
   * - ``in_ready`` out
     - 126.1
     - 340.1
   * - east streams out
     - 61.4
     - 217.9
   * - AHB-Lite out
     - 34.4
     - 235.1

The models give one value a pin for setup and hold, with no dependence on the
input slew, and their output tables follow the load. They are not a
sign-off: on run eco1, sign-off read an output setup miss of 13.2 ps at
``ahb_hrdata`` where that run's model showed 0.4 ps of slack, since its budget
counts from a register near the mean with the driver in place. Flat timing of the SoC with ``dogpf.v`` and
``dogpf.spef`` is the check that holds.

Constraints
===========

The view SDCs in ``build/views/constraints`` hold the constraints that
sign-off reads, one file for each mode (``func``, ``shift``, ``capture``,
``mbist``, ``tap``), and they stand alone. Each mode file sources only
``dogpf_clocks.sdc`` and ``dogpf_ports.sdc`` from the same folder, and no file
names the sign-off installation. The flow's own SDC is not part of the
hand-off.

Every port budget counts from the clock pin of the register nearest the mean
clock arrival. In the project's own constraints a helper of the sign-off
installation picks that register while the SDC is read. In the view SDCs the
register is already resolved, on the database of run r13 with its
SPEF, in a session for each mode and corner that is opened as sign-off opens
its timing sessions. Sign-off times each corner in a session of its own and
picks the register at that corner alone, so the register changes with the
corner. Each mode file therefore holds a table of the pins by corner, and
``dogpf_corner`` must be set to ``SS``, ``TT`` or ``FF`` before the file is
sourced (for example ``set dogpf_corner SS``). Without it the file stops with
an error.

.. list-table:: Reference pins on run r13
   :header-rows: 1

   * - corner
     - modes
     - ``clk``
     - ``tap_tck``
   * - SS
     - all five
     - ``u_back.g_bank[0].u_write.bank_wdata[55]$_DFF_P_/CLK``
     - ``u_tap.u_done_sync.stage1$_DFF_PN0_/CLK``
   * - TT
     - all five
     - ``u_ram_a2.rdata[74]$_DFFE_PP_/CLK``
     - ``u_tap.fail_held[9]$_DFFE_PN0P_/CLK``
   * - FF
     - all five
     - ``u_front.u_cell_table.acc_low[356]$_SDFF_PP0_/CLK``
     - ``u_tap.u_busy_sync.q$_DFF_PN0_/CLK``

On eco10 the same procedure chose the registers that sign-off run so10 took,
in every mode at each corner. On r13 the registers above are the ones that
sign-off's timing run chose in all 15 mode and corner sessions (on r11 they
were compared in func at every corner and in shift at SS and TT). Each lies within hundredths of a picosecond of its
corner's mean, and other registers lie about as near, so a change of the
database, its parasitics, the libraries or the clock driver can move the
choice, and ``make views`` resolves the table again on each new database. A
pin of one corner is not the nearest at another (on eco10, at SS the ``clk``
pins of TT and FF stood 3.5 ps and 6.1 ps from the mean). Each corner should
therefore be timed in a session of its own, as sign-off does, rather than
with one SDC for several corners loaded together.

``make views-check-sdc`` reads every mode file at every corner in OpenSTA on
``dogpf.v``, in a session that has no sign-off helper and that refuses to
source any file outside the folder. It fails if a line sources or names a
file elsewhere, if a pin of the table is not a register clock pin of
``dogpf.v``, or if a port delay other than that of ``rst_n`` counts from no
such pin. The timing models do not depend on the table, since their
read-back counts the budgets from virtual clocks at the mean arrival.

Resets
======

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - minimum length
   * - ``rst_n``, active low
     - the ``clk`` domain: datapath, registers and a running BIST
     - 3 ``clk`` cycles with ``clk`` running
   * - ``tap_trst_n``, active low
     - the TAP, its instruction and test mode
     - 1 ``tap_tck`` period, released with ``tap_tms`` high or ``tap_tck``
       stopped

At power-up the SoC holds both resets low for at least their minimum length,
with ``clk`` running, and releases them in either order. After power-up the
``clk``-domain outputs are not defined until the internal reset first asserts,
and ``ahb_hreadyout`` and ``ahb_hresp`` until the cycle after, so the
neighbours must not transfer with the block before then. ``rst_n`` passes a
two-stage synchronizer: the internal reset asserts two ``clk`` edges after
``rst_n`` is first sampled low and ends two edges after it rises. While it is
asserted, ``in_ready``, ``rs_valid`` and ``oc_valid`` are low. An AHB-Lite
NONSEQ or SEQ data phase in the internal reset gets one wait state and then
the two-cycle ERROR response, and does nothing; the one that starts in the
last cycle of the reset, whose address phase is in the first cycle after
``rst_n`` rises, completes with OKAY after the wait state instead (design
review DR19, DR49). A master that sees ERROR from the block repeats the
transfer once ``rst_n`` has risen. A TAP BIST request that the ``clk`` side has
not taken when the reset asserts is kept and started or refused after it; one
that it has taken is not run again, even where TCK is stopped before the TAP
sees the acknowledge, and a run that the reset stops reads 0 in MBIST_STATUS
after it (DR49, DR50). Either reset may be applied alone at any time, and
leaves the other domain running.

Scan test
=========

Every ``clk`` register is a scan flop on one of 16 chains, except the stages of
the synchronizers, the TAP registers and the spare flops. The chains hold 1,866 or 1,867 flops
each, with 1,973 lockup latches where a chain crosses clock-gate groups.

1. Reset the TAP and load SCAN_MODE (instruction 0x4). Test mode turns on at
   Update-IR and stays on while that instruction is current. In test mode the
   internal reset follows ``rst_n`` directly.
2. Shift with ``scan_en`` high and ``clk`` at up to 100 MHz. ``scan_en`` is
   also the test enable of every clock gate, so every flop is clocked. Chain
   ``k`` runs from ``scan_in[k]`` to ``scan_out[k]``, and the tester has 40%
   of the ``clk`` period on each side of the scan pins.
3. Capture with ``scan_en`` low and ``clk`` pulses at 938 ps. The tester holds
   ``rst_n`` steady around every capture pulse.

The scan flops capture on the rising edge of ``clk`` and the lockup latches
are transparent while ``clk`` is low. ASAP7's scan flop has only an inverted
output, so a chain inverts at every flop. The four chains of 1,867 flops (3, 7,
11 and 15) invert from ``scan_in`` to ``scan_out``, and the others do not. ``dogpf.chains`` lists for each
chain its pins, length and overall inversion, then every element in shift
order: flop, lockup latch or buffer, its cell, clock group (the clock gate or
port that clocks it), its own inversion and the inversion from ``scan_in`` to
its output. The chain check traces the chains from the final database, and
the shift simulation through all 16 chains passes on the routed netlist of
run eco3.

Memory BIST
===========

The BIST runs March C- over all 12 RAMs in parallel at ``clk`` speed and gives
one fail bit a macro. It is refused while a tile is in flight, and
``in_ready`` is low while it runs.

- Through the TAP: the sequence is given step by step in the TAP instruction
  set. On the routed netlist of run eco3, the first status poll that saw done
  came 2,857 ``clk`` cycles after the request, with all 12 macros passing.
- Through AHB-Lite: write 1 to MBIST_CTRL (0x00C) while STATUS[0] is 0, then
  poll MBIST_STATUS (0x010) until bit 17 (done) is 1. Bits 11:0 are the fail
  bits, bit 16 busy and bit 18 refused. A run takes under 3,000 ``clk``
  cycles from the write.

Spare cells
===========

The block carries 40 groups of spare cells for a later metal-only ECO, one
at the centre of each tile of an 8 x 5 grid over the core. The pitch is the
core's width and height divided by 8 and 5, 41.2 um west to east and 40.9 um
south to north. A grid point on a RAM, or within 2 um of one, moves to the
nearest free point outside. On the fixed outline every grid point falls
between the RAMs or above them, so none moves. The groups are added by the
detailed-placement hook after the scan stitch and legalized with the lockup
latches, so global placement is left as it is and no spare flop is on a
chain.

A group contains the cells below, all RVT. Every input is tied low by the
group's own tie cell, whose net is ``spare_<row>_<column>_low``, and every
output is open. The kit has no 2:1 multiplexer, so AO22x1 stands in for one.

.. list-table::
   :header-rows: 1

   * - instance
     - cell
     - area (um2)
   * - ``spare_<row>_<column>_nand``
     - NAND2x1_ASAP7_75t_R
     - 0.087
   * - ``spare_<row>_<column>_nor``
     - NOR2x1_ASAP7_75t_R
     - 0.087
   * - ``spare_<row>_<column>_inv``
     - INVx1_ASAP7_75t_R
     - 0.044
   * - ``spare_<row>_<column>_buf``
     - BUFx2_ASAP7_75t_R
     - 0.073
   * - ``spare_<row>_<column>_mux``
     - AO22x1_ASAP7_75t_R
     - 0.131
   * - ``spare_<row>_<column>_flop``
     - SDFHx1_ASAP7_75t_R
     - 0.365
   * - ``spare_<row>_<column>_tie``
     - TIELOx1_ASAP7_75t_R
     - 0.044
   * - group
     - 7 cells
     - 0.831

Row 0 is the southern row and column 0 the western column. The 40 groups
hold 280 cells and 33.2 um2, and add 0.05 points of utilization. Every spare
instance and tie net is dont-touch in the database, so repair, resizing and
the ECO's swaps leave them alone.

Pitch
-----

An ECO wire runs from the nearest group to the logic that it changes. On the
test placement below, every point of the core outside the RAMs lies within
40.7 um of a group, measured along x and y, which is half a pitch each way.
We timed a spare driving an AO22x1 input at SS (0.63 V, 100 C) with placement
parasitics, beside it, one pitch away (41 um, 7.1 fF of wire) and two pitches
away (82 um, 14.2 fF). Rise and fall are given as rise/fall.

.. list-table::
   :header-rows: 1

   * - driver
     - wire
     - cell delay (ps)
     - wire delay (ps)
     - slew at the load (ps)
   * - BUFx2
     - beside
     - 24.5/26.8
     - 0.0
     - 10/10
   * - BUFx2
     - 41 um
     - 48.2/46.2
     - 5.5
     - 64/50
   * - BUFx2
     - 82 um
     - 67.5/59.7
     - 19.9
     - 129/102
   * - NOR2x1
     - 41 um
     - 70.9/68.9
     - 5.9
     - 123/96
   * - NOR2x1
     - 82 um
     - 112.3/99.1
     - 20.8
     - 234/180
   * - SDFHx1 (QN)
     - 41 um
     - not measured
     - 5.2
     - 123/102
   * - SDFHx1 (QN)
     - 82 um
     - not measured
     - 19.9
     - 235/183

At half a pitch each way the weakest spares reach under 40% of the 320 ps
slew limit, and the NOR2x1 takes about 50 ps more than beside its load (5%
of the 938 ps period). At twice that length the slew reaches 235 ps before the
ECO's own loads are added. We chose the pitch so that every spare serves its
whole tile with a plain wire, and the buffer of the next group can carry a
longer one.

Places
------

The places below are those of run r13, from ``dogpf.spares`` of its
views (the centre of each group's cells, in um from the south-west corner).

=========  ======  ======  =========  ======  ======
group      x       y       group      x       y
=========  ======  ======  =========  ======  ======
spare_0_0    22.8    22.4  spare_0_4   187.7    22.5
spare_0_1    64.0    22.4  spare_0_5   228.8    22.3
spare_0_2   105.1    22.1  spare_0_6   270.1    22.7
spare_0_3   146.3    22.8  spare_0_7   311.2    22.3
spare_1_0    22.6    63.5  spare_1_4   187.6    63.5
spare_1_1    63.9    63.2  spare_1_5   228.8    63.5
spare_1_2   105.3    63.5  spare_1_6   270.0    63.6
spare_1_3   146.2    64.0  spare_1_7   311.0    63.5
spare_2_0    22.8   104.2  spare_2_4   187.6   104.0
spare_2_1    63.8   104.0  spare_2_5   228.9   104.4
spare_2_2   105.2   104.4  spare_2_6   270.0   104.4
spare_2_3   146.2   104.8  spare_2_7   311.4   104.4
spare_3_0    22.8   145.1  spare_3_4   187.7   145.1
spare_3_1    64.0   145.3  spare_3_5   228.8   145.0
spare_3_2   105.2   145.1  spare_3_6   269.8   144.9
spare_3_3   146.4   145.3  spare_3_7   311.2   145.0
spare_4_0    22.4   186.0  spare_4_4   187.6   186.2
spare_4_1    63.9   186.2  spare_4_5   228.8   186.2
spare_4_2   105.1   186.0  spare_4_6   270.0   186.2
spare_4_3   146.2   186.3  spare_4_7   311.2   186.2
=========  ======  ======  =========  ======  ======

``make views`` writes ``dogpf.spares`` from the final database, one line a
group: the group, x and y of the centre of its cells in um, and its seven
instances.

Using a spare
-------------

1. Take the nearest group from ``dogpf.spares``.
2. Clear the dont-touch flag of each cell taken and of the group's tie net
   (``setDoNotTouch 0`` on the dbInst and the dbNet). The database refuses
   to rewire them while it is set.
3. Move the inputs that the change needs from the tie net to their new nets,
   and connect the output. Inputs left over stay on the tie net.
4. For a multiplexer, drive A1 and A2 with the first data input and the
   inverted select, and B1 and B2 with the second data input and the select.
   The group's INVx1 can give the inverted select.
5. For a flop, connect CLK to a clock net of the right clock group near the
   group. SDFHx1 has only the inverted output QN. SE and SI stay tied low,
   because the flop is on no chain, and it is therefore not scan-tested.
6. Route the change on the metal and via layers only, and sign off with the
   ECO's configuration keeping ``base_layers`` frozen.

A spare flop keeps its name when it is used. No spare flop is on a chain, so
the chain check must leave out ``spare_*`` instances. CI's endpoint check, the floorplan check's scan-enable
rule and the clock tree check leave out a spare flop only while its CLK or SE
is on its own tie net, so a used flop is timed and counted like any other.

SRAM models
===========

The 12 macros are the platform's ``fakeram_256x128`` and ``fakeram_256x64``.
Their LEF is an abstract, their Liberty has a typical view only (sign-off
derates it by 10% each way at every corner), and they have no layout: they
are empty cells in ``dogpf.gds``. Every figure that rests on them is
therefore an estimate: RAM timing paths, the RAM power (4 mW and 2.5 mW a
macro, added by hand), the drop, and the area. Real memories must replace them
before tape-out, with a new layout of the block.

Known limitations
=================

- Sign-off run so4 on run eco3 (release 1.0) did not sign the block off;
  sign-off runs so10 on eco10, r11 (release 1.1) and r13 (the RTL of
  aa05283, whose views ``make views`` writes at this commit) did. The
  figures of these notes that name eco3 or eco10 were not measured again on
  r13.
- The clock skew inside the block reads 65.4 ps at SS and 65.6 ps at FF on
  r13 against the specification's own target of 75 ps, and the models'
  setup and hold are scalar, so flat timing of the SoC should use
  ``dogpf.v`` with ``dogpf.spef`` rather than the models' arcs.
- The block's setup and hold margins at sign-off are thin: +6.0 ps of setup
  at SS and +5.5 ps of hold at FF (r13).
- The TAP is a block TAP: it has no boundary-scan register and no EXTEST or
  SAMPLE/PRELOAD, its TDO is driven low outside the shift states instead of
  being released, and the IDCODE manufacturer field is a placeholder that the
  SoC must set.
- The timing models are scalar in their setup and hold, and their clock
  insertion does not follow the slew at the ``clk`` pin.
- The SRAM models are abstract and typical-only, so every RAM figure is an
  estimate.
