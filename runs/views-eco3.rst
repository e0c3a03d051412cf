===============================
Hand-off views of run eco3
===============================

``make views VIEWS_CORES=2`` wrote the hand-off views from the database of
run eco3 (the threshold-voltage ECO of route4, runs/route-fourth-pass.rst),
the one that sign-off run so4 read, and read each one back. It ran from an
empty ``build/views`` at commit e558573 beside sign-off and took about
18 minutes. ``make views-fault`` ran afterwards on the same views. The scripts
are those of runs/views-eco1.rst, unchanged.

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
       the abstract, 46 layers drawn, 266 cells, 2,553,281 instances; the two
       RAM cells are empty
   * - ``dogpf.lef``
     - OpenROAD
     - class BLOCK, 333.504 x 208.440 um, 708 signal pins against 708 netlist
       ports, all on the die edge (M4 291, M5 91, M6 291, M7 35); VDD with 37
       shapes on M8 and 172 on M9, VSS with 36 and 155; M1 to M9 covered by
       obstructions and supply pins
   * - ``dogpf_physical.v``
     - OpenROAD with the kit's LEF
     - 412,133 instances, 176,642 with signal pins and 235,491 taps, fill and
       decap, every one of the 824,266 supply pins on VDD or VSS
   * - ``dogpf.v`` and the five mode SDCs
     - OpenSTA, one session a mode
     - 176,642 instances and 708 ports; each mode read with no warning, clocks
       ``clk`` (938 ps, 10 ns in shift) and ``tck`` (20 ns); none of the 3
       commands of the flow SDC in any file
   * - ``dogpf.spef``
     - OpenSTA, in each model's session
     - every loaded net annotated; 3,537 drivers have no load
   * - five Liberty models
     - OpenSTA, the block as a black box
     - 708 pins; 326 setup, 323 hold and 367 clock-to-output arcs in func
       (327, 324 and 367 in shift, with 4 combinational arcs); clock tree
       paths on ``clk``
   * - ``dogpf.chains``
     - the chain check on ``6_final.odb``
     - 16 chains of 1,866 to 1,867 flops, 1,973 lockup latches, worst hop
       20.2 um

The insertion delay of ``clk`` in functional mode, from the pin with an ideal
edge, against run eco1's tree:

.. list-table::
   :header-rows: 1

   * - corner
     - earliest (ps)
     - latest (ps)
     - mean (ps)
     - mean on eco1 (ps)
   * - SS
     - 317.6
     - 434.1
     - 382.8
     - 520.2
   * - TT
     - 237.0
     - 335.5
     - 287.0
     - 388.3
   * - FF
     - 190.9
     - 279.0
     - 232.2
     - 314.4

Worst slack of each port group at its budget, functional model at SS, with
the SoC registers clocked at the mean arrival (``readback.txt``):

.. list-table::
   :header-rows: 1

   * - ports
     - setup (ps)
     - hold (ps)
   * - west stream in
     - 129.0
     - 105.3
   * - east readies in
     - 81.7
     - 83.5
   * - AHB-Lite in
     - 81.9
     - 110.8
   * - ``in_ready`` out
     - 65.7
     - 395.6
   * - east streams out
     - 62.3
     - 224.7
   * - AHB-Lite out
     - 43.3
     - 298.8

The worst hold slack over the three functional models was 21.8 ps at
``tap_tms`` at FF. The sample arcs of the functional model at SS: setup
192.1 ps and hold 192.6 ps at ``in_data[5]``, setup 180.8 ps and hold
300.2 ps at ``rs_data[0]``, setup 75.9 ps at ``ahb_hrdata[16]`` (0.4 ps on
eco1's model, before the registered BIST status of design review DR20).

``make views-fault`` first passed its outline fault unplanted: its ``sed``
widened the abstract only if it read 333.936 um, eco1's width, so the GDS
check passed on the spoilt copy and the target failed. The target now adds
1 um to whatever width the abstract gives and checks that the copy differs.
Run again, every read-back fails as it must::

    FAIL  obstructions: layers M1 M2 M4 M5 M6 M7 M8 M9; outline left open on M3
    FAIL  outline: bounding box (0,0;333.504,208.44) against the abstract's 334.504 x 208.440 um
    FAIL  insertion: no clock tree paths or mean arrival for clk
    FAIL  flow-only: 3 commands of the flow SDC, 1 in the hand-off files {dogpf_func.sdc: set_multicycle_path -setup 10 -from [get_ports scan_en]}
    FAIL  read: dogpf_func.sdc sourced with no error and 1 warnings

What was not checked
====================

The list of runs/views-eco1.rst holds unchanged: the SDC read-back keeps the
clocks ideal, the SPEF is the flow's extraction (not compared with sign-off's
on this run), no LVS ran on ``dogpf_physical.v``, the RAMs are empty in the
GDS and typical-only in the models, and the models have scalar setup and hold.
