===============================
Hand-off views of run eco1
===============================

We wrote the hand-off views from the database of run eco1 (commit 39ed619,
the threshold-voltage ECO of run route3), the one that its complete sign-off
read, and read each one back. The stage files of that run were taken as they
are (``make views -o`` on ``6_final.odb`` and ``6_final.gds`` of the ECO
variant), so nothing was rebuilt. Every session ran at 4 threads. From an
empty ``build/views`` the whole target took 15 min 32 s, and its largest
session (a timing model at SS) held 3.0 GB.

Read-back
=========

.. list-table::
   :header-rows: 1

   * - view
     - read by
     - result
   * - ``dogpf.gds``
     - KLayout
     - top cell ``dogpf`` alone, bounding box (0,0;333.936,208.71) equal to
       the abstract, 46 layers drawn, 254 cells; the two RAM cells are empty
   * - ``dogpf.lef``
     - OpenROAD
     - class BLOCK, 333.936 x 208.710 um, 708 signal pins against 708 netlist
       ports, all on the die edge (M4 291, M5 91, M6 291, M7 35); VDD with 37
       shapes on M8 and 172 on M9, VSS with 36 and 155; M1 to M9 covered by
       obstructions and supply pins
   * - ``dogpf_physical.v``
     - OpenROAD with the kit's LEF
     - 419,165 instances, 185,580 with signal pins and 233,585 taps, fill and
       decap, every one of the 838,330 supply pins on VDD or VSS
   * - ``dogpf.v`` and the five mode SDCs
     - OpenSTA, one session a mode
     - 185,580 instances and 708 ports; each mode read with no warning, clocks
       ``clk`` (938 ps, 10 ns in shift) and ``tck`` (20 ns); none of the 3
       commands of the flow SDC in any file
   * - ``dogpf.spef``
     - OpenSTA, in each model's session
     - every loaded net annotated; the 3,703 unannotated drivers have no load
       (3,694 clock-tree dummy loads, the 6 unread AHB-Lite inputs and 3
       dangling repair buffers)
   * - five Liberty models
     - OpenSTA, the block as a black box
     - 708 pins; 326 setup, 323 hold and 367 clock-to-output arcs in func
       (327, 324 and 367 in shift, with 4 combinational arcs); clock tree paths
       on ``clk``
   * - ``dogpf.chains``
     - the chain check on ``6_final.odb``
     - 16 chains of 1,862 to 1,863 flops, 1,978 lockup latches, worst hop
       20.3 um

The insertion delay of ``clk`` in functional mode, from the pin with an ideal
edge:

.. list-table::
   :header-rows: 1

   * - corner
     - earliest (ps)
     - latest (ps)
     - mean (ps)
   * - SS
     - 444.9
     - 704.9
     - 520.2
   * - TT
     - 330.0
     - 528.8
     - 388.3
   * - FF
     - 266.0
     - 429.4
     - 314.4

Sample arcs of ``dogpf_func_SS.lib``, timed in the black-box wrapper with the
SoC registers clocked at the mean arrival::

    in_data[5]      library setup time  268.8  (fall)   slack 188.6 ps
    in_data[5]      library hold time   335.4  (rise)   slack 176.8 ps
    rs_data[0]      clk to output       977.5  (rise)   setup slack 32.7 ps
    rs_data[0]      clk to output       962.4  (fall)   hold slack 434.2 ps
    ahb_hrdata[16]  clk to output       929.8  (rise)   setup slack 0.4 ps

The worst setup slack at the budgets was 0.4 ps at ``ahb_hrdata[16]`` at SS,
and the worst hold slack 18.4 ps at ``tap_tms`` at FF. Sign-off read an output
setup miss of 13.2 ps at ``ahb_hrdata`` on the same database, with its
reference register near the mean and a BUFx2 on ``clk``. The model is not a
substitute for flat timing.

``make views-fault`` spoils one copy for each read-back, and each fails as it
must::

    FAIL  obstructions: layers M1 M2 M4 M5 M6 M7 M8 M9; outline left open on M3
    FAIL  outline: bounding box (0,0;333.936,208.71) against the abstract's 334.936 x 208.710 um
    FAIL  insertion: no clock tree paths or mean arrival for clk
    FAIL  flow-only: 3 commands of the flow SDC, 1 in the hand-off files {dogpf_func.sdc: set_multicycle_path -setup 10 -from [get_ports scan_en]}
    FAIL  read: dogpf_func.sdc sourced with no error and 1 warnings

Cause and fix
=============

The stock abstract (``write_abstract_lef -bloat_occupied_layers``) started
every obstruction at the lowest shape, 1.066 um above the south edge, which
left a strip of M1 to M7 open to the SoC router along the RAM row. It also
obstructed M8 and M9 whole, and offered the supplies only where a bump pad
covers an M9 strap. The script now writes the obstructions of M1 to M7 over
the whole outline, makes every M8 and M9 strap a supply pin and obstructs M8
and M9 only between the straps.

``write_timing_model`` gave VDD and VSS as plain input pins and the logic's
cell area (38,424.8 um2). The models now have supply pins with a voltage map
and the area of the outline (69,695.8 um2).

With an ideal clock at the wrapper, OpenSTA subtracted the model's clock tree
path from every check (setup slack -256.2 ps at ``in_data[5]`` against
+188.6 ps with the clock propagated), so the read-back propagates the clocks,
as the SoC will.

The first ``make views`` stopped at the SDC read-back, because OpenROAD reads
Verilog only after a technology LEF. The read-back now reads the kit's LEF
first.

.. list-table::
   :header-rows: 1

   * - figure
     - stock
     - hand-off
   * - M1 to M7 obstruction, lower edge
     - 1.066 um
     - 0 um
   * - supply pin shapes, VDD and VSS
     - 112 and 96 on M9
     - 209 and 191 on M8 and M9
   * - model supplies
     - input pins
     - pg_pin with voltage_map
   * - model area
     - 38,424.8 um2
     - 69,695.8 um2

What was not checked
====================

- The SDC read-back keeps the clocks ideal, so ``at_mean_arrival`` gives no
  reference pin there. The reference pins are those of each model's session
  and of sign-off.
- The SPEF view is the flow's extraction of the final database. That it equals
  sign-off's extraction apart from the date line was compared once by hand on
  run eco1, not by ``make views``.
- No LVS was run on ``dogpf_physical.v``. Sign-off's LVS compared the GDS with
  the database that the netlist is written from.
- The RAMs are empty in the GDS and typical-only in the models, so every RAM
  figure is an estimate.
- The models have scalar setup and hold, and clock insertion that does not
  follow the slew at the ``clk`` pin.
