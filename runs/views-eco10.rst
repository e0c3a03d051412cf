================================
Hand-off views of run eco10
================================

``make views`` wrote the hand-off views from the database of run eco10 (rebuild
rb5's detailed route on the fixed outline, with the routed ECO of
``flow/eco_route.tcl`` and the swaps of ``flow/eco.tcl``, flow of commit
f300ee9), and read each one back; ``make views-fault`` ran afterwards on the
same views. Both ran at commit 2074d67 in a clone whose build folder was a copy
of the cache that holds eco10, beside the whole sign-off run of the same
database, and took 16 min 47 s and 1 min 5 s. The scripts are those of
runs/views-eco3.rst, unchanged; each timing model is written in an OpenROAD
session of its own, with one corner loaded.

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
       the abstract, 46 layers drawn, 259 cells, 2,546,403 instances; the two
       RAM cells are empty
   * - ``dogpf.lef``
     - OpenROAD
     - class BLOCK, 333.936 x 208.710 um (the fixed outline), 708 signal pins
       against 708 netlist ports, all on the die edge (M4 291, M5 91, M6 291,
       M7 35); VDD with 37 shapes on M8 and 172 on M9, VSS with 36 and 155; M1
       to M9 covered by obstructions and supply pins
   * - ``dogpf_physical.v``
     - OpenROAD with the kit's LEF
     - 413,162 instances, 176,507 with signal pins and 236,655 taps, fill and
       decap, every one of the 826,324 supply pins on VDD or VSS
   * - ``dogpf.v`` and the five mode SDCs
     - OpenSTA, one session a mode
     - 176,507 instances and 708 ports; each mode read with no warning, clocks
       ``clk`` (938 ps, 10 ns in shift) and ``tck`` (20 ns)
   * - ``dogpf.spef``
     - OpenSTA, in each model's session
     - every loaded net annotated; 3,500 drivers have no load
   * - five Liberty models
     - OpenSTA, the block as a black box, one session a corner
     - 708 pins; 326 setup, 323 hold and 367 clock-to-output arcs in func
       (327, 324 and 367 with 4 combinational arcs in shift)
   * - ``dogpf.chains``
     - the chain check on ``6_final.odb``
     - 16 chains of 1,866 to 1,867 flops, 1,837 lockup latches, worst hop
       20.1 um

Insertion delay of ``clk`` in functional mode, from the pin with an ideal
edge:

.. list-table::
   :header-rows: 1

   * - corner
     - earliest (ps)
     - latest (ps)
     - mean (ps)
     - mean on eco9 (ps)
   * - SS
     - 311.5
     - 426.8
     - 387.8
     - 400.0
   * - TT
     - 233.7
     - 326.9
     - 291.9
     - 298.0
   * - FF
     - 188.9
     - 269.5
     - 236.9
     - 239.8

Worst slack of each port group at its budget, functional model at SS, with
the SoC registers clocked at the mean arrival (``readback.txt``):

.. list-table::
   :header-rows: 1

   * - ports
     - setup (ps)
     - hold (ps)
   * - west stream in
     - 104.0
     - 100.4
   * - east readies in
     - 141.5
     - 53.0
   * - AHB-Lite in
     - 91.9
     - 124.2
   * - ``in_ready`` out
     - 124.4
     - 355.8
   * - east streams out
     - 59.5
     - 217.6
   * - AHB-Lite out
     - 57.3
     - 290.3

The worst hold slack over the three functional models was 10.6 ps at
``tap_tms`` at FF (eco9: 21.9 ps). ``make views-fault`` failed every
read-back on its spoilt copy, as it must::

    FAIL  outline: bounding box (0,0;333.936,208.71) against the abstract's 334.936 x 208.710 um
    FAIL  obstructions: layers M1 M2 M4 M5 M6 M7 M8 M9; outline left open on M3
    FAIL  insertion: no clock tree paths or mean arrival for clk
    FAIL  flow-only: 3 commands of the flow SDC, 1 in the hand-off files {dogpf_func.sdc: set_multicycle_path -setup 10 -from [get_ports scan_en]}
    FAIL  read: dogpf_func.sdc sourced with no error and 1 warnings

What was not checked
====================

As for eco9: the SDC read-back keeps the clocks ideal, the SPEF is the flow's
extraction (not compared with sign-off's), no LVS ran on
``dogpf_physical.v``, the RAMs are empty in the GDS and typical-only in the
models, and the models have scalar setup and hold. The views were written
from a copy of the build that sign-off run so10 reads; whether sign-off passes
on it is so10's record (runs/runs.rst).
