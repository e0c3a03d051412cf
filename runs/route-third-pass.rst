=====================================================
Layout of the frozen RTL on the fixed floorplan (route3)
=====================================================

Run route3 takes the frozen RTL (commit f7b9c74) from synthesis to GDS on the
floorplan of runs/floorplan-fixes.rst: the stacked sorted banks 0.096 um
apart, M5 straps every 2.7 um, M7 every 5.4 um and the M8-M9 mesh at a
50/9 um pitch, fed at every bump. The flow is that of commit 786d731, at 8
threads up to global routing and 12 in detailed routing. Timing is at the slow
corner against the flow constraints unless a line says otherwise.

Detailed routing of run route2 (runs/route-second-pass.rst) was cut off in its
third iteration when the machine stopped, and its databases were lost with the
machine. Run route3 starts again from an empty build folder.

Stage times
===========

.. list-table::
   :header-rows: 1

   * - stage
     - elapsed
   * - synthesis
     - 5 min 45 s
   * - floorplan, macros, taps, grid
     - 4 min
   * - global placement, repair, detailed placement
     - 26 min 30 s
   * - clock tree and its repair
     - 17 min 47 s
   * - global route and repair
     - 66 min 31 s (repair 3,077 s)

Clock tree
==========

After the tree and its repair the flow read setup -93.3 ps (TNS -172.2 ns),
against -95.3 ps and -55.9 ns in run route2 with the same settings on the
placement of run integ3. Hold repair stopped with RSZ-0064 at -160.8 ps, with
its worst endpoints at the SI pins and D pins next to the scan-in and AHB-Lite
input ports.

Register clock arrivals, slow corner, estimated from the placement (4_cts.odb,
our analysis script, not sign-off):

- The 55 gates of synthesis give groups whose own spread is 2 to 94 ps, with
  arrivals between 675 and 827 ps.
- The four lane gates and the core gate each drive about 2,700 flops of their
  own and the synthesis gates below them. Their flops arrive from about 500 to
  840 ps: most leaves of the lane 2 tree lie between 683 and 725 ps, and the
  early leaves are those next to the nested gates.
- The ungated register tree sits behind a chain of 15 delay buffers that
  latency balancing put at its root (357 ps in the run without wire
  parasitics below).

In a timing run on the same database without wire parasitics, the input
ports' budgets counted from a register of a lane tree at 282 ps, while the
ungated flops next to the scan-in and AHB-Lite ports captured at 536 ps,
which is where the worst hold lay.

Global route
============

No overflow (M2 40.4%, M3 35.5%, M4 22.7%, M5 11.8%, M6 13.1%, M7 1.0%),
1,445,577 um of wire. The denser M5 and M7 straps left M5 at 11.8% against
10.2% in run route2. After repair, setup read -94.9 ps over 2,566 endpoints
(TNS -44.2 ns), headed by the enable of lane gate 0, and hold met the 10 ps
margin with 1,159 more buffers.
