===============================================
Hold margin from the clock tree to the route
===============================================

After the route, hold can be mended only by slowing cells, because a hold
buffer needs a new detailed route of the whole block. Run eco1 kept -3.9 ps of
hold at FF on the router pick flags and on the address inputs of ``u_ram_a2``.
The margin that the clock-tree stage repairs to must therefore cover what each
class of endpoint loses between that stage and the extracted route.

Measurement
===========

``scripts/hold_loss.tcl`` lists the FF hold slack of every endpoint under 40 ps
in func mode (``constraints/dogpf_func.sdc``), once on run route3's
``4_cts.odb`` with placement estimates (clock wires on M5, as the stage uses
them) and once on route3's ``6_final.odb`` with sign-off's extracted FF SPEF of
run eco1, whose wires are route3's. ``scripts/hold_classes.py`` joins the two
lists and groups the endpoints whose routed slack is under 15 ps by class. A
loss is the clock-tree slack less the routed slack.

::

   endpoints under 40 ps: clock-tree stage 43931 , routed 42969
   class (routed slack < 15 ps)  count   worst ps loss p50      p90      max
   scan inputs (SI)               3842        3.3      0.3      1.6     12.6
   RAM inputs                      638       -9.9      9.5     16.0     25.6
   u_front.g_lane[1]               251        3.2      2.3      6.9     10.9
   u_front.g_lane[2]               251        8.1      0.1      3.5      6.6
   u_front                         216       -3.9      0.5     13.5     21.0
   u_front.g_lane[0]               152        3.4      1.4      5.3     11.1
   lockup latches                  106        8.7      0.4      1.9      8.0
   u_back                           99       -5.4    -38.7      4.7     12.2
   u_front.g_lane[3]                94       10.2      1.8      3.2      4.5
   router pick flags                55       -2.5    -13.1      8.8     16.6
   u_ahb_regs                        4       12.5     13.5     14.0     23.4

The RAM inputs lose most, 9.5 ps at the median and up to 25.6 ps. Their clock
pins hang on buffers of their own whose lead was set from placement estimates,
and the routed clock moved those leads (the own clock-tree check read leads of
-94.4 to +17.6 ps on run eco1). The cell table (``u_front``) loses up to 21 ps
and the router and its pick flags up to 16.6 ps. The flow's margin was 10 ps.

Fix
===

- ``HOLD_SLACK_MARGIN`` is 20 ps (``flow/layout.mk``), which covers the 90th
  percentile of every class and the whole loss of every class but the RAM
  inputs and one cell-table endpoint.
- Before the hold repair of the clock-tree stage, ``flow/cts_post.tcl`` sets a
  hold uncertainty of 18 ps on the RAM clock pins, 10 ps above the clock's
  8 ps, so that the RAM inputs are repaired to 30 ps.

The hold-buffer area was 4.14% of the cell area on run eco1 against the limit
of 8%. The new clock distribution (runs/clock-regions.rst) changes both the
skew that hold repair covers and the lead of the RAMs, so the area that the
new margins cost is read on the rebuilt block, not estimated here.

Not measured
============

The loss was read in func mode only, which holds most of the endpoints. The
figures come from route3's tree, which the new clock distribution replaces, so
they are the best estimate available, not a measurement of the new tree.
