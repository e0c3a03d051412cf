===========================================================
RTL fixes for placed setup (timing2-place1, timing2-place2)
===========================================================

The placed merged RTL (commit bf42965, placement parasitics, slow corner)
missed the -47 ps target with -73.5 ps. Its failing endpoints fell into a few
groups, and we changed the RTL for each without changing the cycle behaviour
at the ports:

- ``advance`` of the scatter control enables about 7,000 registers and was
  formed from ``wait_set``, ``set_free`` and ``sc_hold`` through 190 ps of
  logic ahead of its buffer tree (-73.5 ps at ``base_weight``). It is now a
  register loaded from the next values of those flags, and so is
  ``weight_load``.
- Each restoring division step subtracted and then sent the borrow to 26
  remainder selects (-69.6 ps, 939 endpoints). The steps are now
  non-restoring, so a step is one add whose operand sign comes from the step
  before.
- The numerators were three-input sums from the offset register, which drives
  eight of them (-59.6 ps). The offset is taken a stage earlier and added to
  the sums below and through each lane first.
- AHB-Lite read data ran from ``phase_addr`` through the decode and the
  register mux (-72.9 ps against the 410 ps left by the output budget). A
  one-hot read select is registered in the address phase.
- A BIST start from ``ahb_hwdata`` reset the whole March state (-57.4 ps). The
  last element now returns the state to its start and the result clears the
  run's fail bits, so a start sets only running, busy, done and refused.
- Smaller groups: the tile total is kept as two sums of lane pairs
  (-31.1 ps), the upper mass halves add five bits and increment the rest
  (-46.4 ps), the running weight is read through a registered one-hot select
  (-27.2 ps) and the resampler's next-row select is a register (-31.7 ps).

Every change passed the testbench, and assertions in the RTL check that each
registered form equals the signal it replaces.

Synthesis
=========

The first synthesis of these changes (commit 4dc522a, 185,334 cells) showed
with ideal wires that the non-restoring step still ended 3 ps from the clock,
as a chain of about one gate a bit. The flow's ABC script has no delay
target, so ABC maps the deepest cone as fast as it can and recovers area on
every other cone up to that delay. The divider was that cone, and the
weight update, comb offset and predict products ended within 30 ps of the
clock as well. The divider and numerator adds are therefore built from
seven-bit carry-select blocks (``dogpf_carry_select``), which the mapping
keeps apart. With them (commit f77ae85) the worst register path with ideal
wires rose to +126.8 ps in the divider and +141.9 ps in the weight update.

The mapping moves with small changes elsewhere. A second, inverted copy of
the divider's sign register, meant to split its load, gave +35.0 ps (commit
5fde626) and -21.1 ps (commit 980afa5) and was reverted. The per-lane copies
of ``advance`` below left the divider at +33.2 ps with the same divider RTL
(commit f7b9c74). These figures are path reports of the flow's synthesized
database of each commit, with ideal wires.

Placement
=========

Both runs are ``make place NUM_CORES=4`` in this branch's build folder, read
with the stock placement path script (``estimate_parasitics -placement``).

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - WNS (ps)
     - TNS (ns)
     - failing endpoints
     - below -47 ps
     - synthesized cells
   * - placement of the merged RTL
     - bf42965
     - -73.5
     - -32.1
     - 1,571
     - 107
     - 181,404
   * - timing2-place1
     - f77ae85
     - -80.5
     - -8.0
     - 315
     - 75
     - 187,428
   * - timing2-place2
     - f7b9c74
     - -109.6
     - -14.7
     - 538
     - 88
     - 187,202

Run timing2-place1 cleared the AHB-Lite, BIST, numerator and cell-table
groups and all but one instance of the dividers. Its worst groups were::

    -80.5    3  u_start.g_step[2].digits_in -> u_start.g_step[3].digits_in (lane 3)
    -77.5   15  u_start.g_step[2].digits_in -> u_start.g_step[3].remainder_in (lane 3)
    -60.9   23  u_scatter_control.advance -> g_lane[3].u_scatter.particle1
    -60.3   85  u_scatter_control.advance -> g_lane[*].u_scatter.delay
    -35.6   85  u_scatter_control.advance -> u_cell_table.masked

The divider's worst path starts at one sign register, an x1 scan flop that
drove 20 fF of wire and took 159 ps from clock to output::

     5   20.32  260.51  158.52  158.52 ^ u_front.g_lane[3].u_scatter.u_start.g_step[2].digits_in[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
    11   15.36   45.72   80.75  239.27 ^ place27670/Y (BUFx6f_ASAP7_75t_L)

The ``advance`` register reached lane 3's particle delay line through seven
buffers of 55 to 75 loads each, 761 ps of tree::

     6    9.42  124.45  107.11  107.11 ^ u_front.u_scatter_control.advance$_SDFF_PP1_/QN (SDFHx1_ASAP7_75t_L)
    57   41.47  174.99  132.81  868.41 ^ place29032/Y (BUFx3_ASAP7_75t_L)
                                -60.91   slack (VIOLATED)

The fix for run timing2-place2 gives every lane and the cell table its own
copy of ``advance`` on its own gated clock, so that each copy drives about
1,500 enables near it and no two copies are merged. A copy holds over a
closed gate. That is exact because ``advance`` is 1 whenever the gates are
closed, which an assertion checks in every cycle of every bench run.

Run timing2-place2 has no ``advance`` path left among its failing endpoints,
but the rest of the design was mapped slower, as the synthesis above
foretold, and its WNS is the worst of the three runs::

    -109.6  100  u_cell_table.mass6 -> u_cell_table.acc_high
     -91.4   48  u_start.g_step[*].digits_in -> u_start.g_step[*].remainder_in
     -71.1   54  u_end.g_step[*].digits_in -> u_end.g_step[*].remainder_in
     -61.2   32  g_lane[*].u_weight.partial -> g_lane[*].u_weight.particle
     -59.0    4  u_cell_table.total_low -> u_cell_table.total_weight
     -47.6   13  u_comb_offset.state -> u_comb_offset.partial

The worst path is the five-bit add of an upper mass half, mapped as a chain
of RVT majority gates and the increment as a chain of ORs, 930 ps from the
``mass6`` register (-9.5 ps in run timing2-place1 with the same RTL)::

     2    3.65   34.97  120.76  468.90 v _251886_/Y (MAJx2_ASAP7_75t_R)
     2    3.81   33.25   61.38  530.28 v _251887_/Y (MAJx2_ASAP7_75t_R)
     4    3.80   51.57   68.91  896.76 v _251893_/Y (OR3x1_ASAP7_75t_R)
                               -109.59   slack (VIOLATED)

Neither run meets the -47 ps target. The RTL changes removed the groups they
were aimed at, and TNS fell from -32.1 ns to -8.0 and -14.7 ns, but the
placed WNS now follows the delay to which ABC maps the deepest cone, and that
moved by about 100 ps between RTL versions that differ only in unrelated
registers. We see two ways on:

- give ABC a delay target, so that cones below it are not mapped slower.
  That is a change of the flow's synthesis settings, which this work left
  alone
- build the remaining cones (mass accumulate, weight sum, comb-offset
  products, tile total) from the same carry-select blocks, so that no plain
  wide sum is left for the mapping to turn into a chain

Checks and what was not run
===========================

On commit f7b9c74 ``make function`` passes: every bench run (tile 258
cycles, latency 297, spread 0, BIST 2,590 cycles), 29 of 30 mutants and 19 of
20 in control caught, 99.3% of lines and 98.3% of branches covered. ``make
xcheck`` passes as well.

Not run: timing repair after placement, the clock tree and routing of these
commits, the scan stitch check and shift simulation on them, and
``signoff run --early``. The synthesized cell count grew by 5,798 cells
(3.2%) over 181,404, which widens the open size item.
