===============================
Hand-off views of run eco9
===============================

``make views`` wrote the hand-off views from the database of run eco9 (the
threshold-voltage ECO of route5 by ``flow/eco.tcl`` of commit 65d0c43, built
by sign-off run so8), and read each one back; ``make views-fault`` ran
afterwards on the same views. Both ran at commit 1343f6a in a clone whose
build folder was a copy of so8's, taken once so8 had written the GDS, beside
sign-off, and took 18 min 9 s and 1 min 25 s. The scripts are those of
runs/views-eco3.rst, unchanged.

Read-back
=========

.. list-table::
   :header-rows: 1

   * - view
     - read by
     - result
   * - ``dogpf.gds``
     - KLayout
     - top cell ``dogpf`` alone, bounding box (0,0;333.504,208.44) equal to
       the abstract, 46 layers drawn, 267 cells, 2,558,624 instances; the two
       RAM cells are empty
   * - ``dogpf.lef``
     - OpenROAD
     - class BLOCK, 333.504 x 208.440 um, 708 signal pins against 708 netlist
       ports, all on the die edge (M4 291, M5 91, M6 291, M7 35); VDD with 37
       shapes on M8 and 172 on M9, VSS with 36 and 155; M1 to M9 covered by
       obstructions and supply pins
   * - ``dogpf_physical.v``
     - OpenROAD with the kit's LEF
     - 412,456 instances, 176,930 with signal pins and 235,526 taps, fill and
       decap, every one of the 824,912 supply pins on VDD or VSS
   * - ``dogpf.v`` and the five mode SDCs
     - OpenSTA, one session a mode
     - 176,930 instances and 708 ports; each mode read with no warning, clocks
       ``clk`` (938 ps, 10 ns in shift) and ``tck`` (20 ns)
   * - ``dogpf.spef``
     - OpenSTA, in each model's session
     - every loaded net annotated; 3,537 drivers have no load
   * - five Liberty models
     - OpenSTA, the block as a black box, one session a corner
     - 708 pins; 326 setup, 323 hold and 367 clock-to-output arcs in func
   * - ``dogpf.chains``
     - the chain check on ``6_final.odb``
     - 16 chains of 1,866 to 1,867 flops, 1,973 lockup latches, worst hop
       20.2 um

Insertion delay of ``clk`` in functional mode, from the pin with an ideal
edge:

.. list-table::
   :header-rows: 1

   * - corner
     - earliest (ps)
     - latest (ps)
     - mean (ps)
     - mean on eco3 (ps)
   * - SS
     - 326.5
     - 440.1
     - 400.0
     - 382.8
   * - TT
     - 242.1
     - 348.6
     - 298.0
     - 287.0
   * - FF
     - 193.8
     - 304.7
     - 239.8
     - 232.2

Worst slack of each port group at its budget, functional model at SS, with
the SoC registers clocked at the mean arrival (``readback.txt``):

.. list-table::
   :header-rows: 1

   * - ports
     - setup (ps)
     - hold (ps)
   * - west stream in
     - 109.9
     - 109.9
   * - east readies in
     - 110.8
     - 100.1
   * - AHB-Lite in
     - 109.3
     - 120.8
   * - ``in_ready`` out
     - 66.8
     - 395.8
   * - east streams out
     - 33.5
     - 213.8
   * - AHB-Lite out
     - 36.8
     - 305.9

The worst hold slack over the three functional models was 21.9 ps at
``tap_tms`` at FF. ``make views-fault`` failed every read-back on its spoilt
copy, as it must::

    FAIL  obstructions: layers M1 M2 M4 M5 M6 M7 M8 M9; outline left open on M3
    FAIL  outline: bounding box (0,0;333.504,208.44) against the abstract's 334.504 x 208.440 um
    FAIL  insertion: no clock tree paths or mean arrival for clk
    FAIL  flow-only: 3 commands of the flow SDC, 1 in the hand-off files {dogpf_func.sdc: set_multicycle_path -setup 10 -from [get_ports scan_en]}
    FAIL  read: dogpf_func.sdc sourced with no error and 1 warnings

What was not checked
====================

As for eco3: the SDC read-back keeps the clocks ideal, the SPEF is the flow's
extraction (not compared with sign-off's), no LVS ran on
``dogpf_physical.v``, the RAMs are empty in the GDS and typical-only in the
models, and the models have scalar setup and hold. The views were written
from the database of so8's build; whether sign-off passes on it is so8's
record (runs/runs.rst).
