========================
CI time (runs ci0 to ci4)
========================

The last CI run of the old ``make ci`` took 2,641 s against an aim of 20
minutes. It ran the function checks, the reset simulation, the whole placement
stage, the three flow checks and the early run one after another. Every time
below was taken on the project's build machine (15 cores, 48 GB) while other
layout runs used most of it, and with at most 6 of our own threads.

Where the time went (run ci0)
-----------------------------

We ran each part of the old ``make ci`` once on a clean worktree, with
``NUM_CORES=6`` for the flow and ``-j 6`` for sign-off. The flow was commit
a67f76f and the function checks commit 41cf12b. Step times are the ORFS
logs' elapsed times and sign-off's own lines.

.. list-table::
   :header-rows: 1

   * - part
     - step
     - time (s)
     - CPU use
   * - function checks
     - bench 60, coverage 65, mutants 423, side by side
     - 425
     - 6 cores
   * - reset simulation
     - check and negative
     - 9
     - 1 core
   * - synthesis
     - 1_2_yosys 284, of which ABC 176
     - 311
     - 107%
   * - floorplan
     - 2_1 155, 2_2 13, 2_3 14, 2_4 36
     - 235
     - 99 to 110%
   * - placement
     - 3_1 12, 3_2 13, 3_3 911 (``global_placement`` 716), 3_4 319
       (``repair_design`` 56), 3_5 319 (the stitch hook 8)
     - 1,594
     - 3_3 189%, others 99 to 136%
   * - flow checks
     - check_flow 198, check_floorplan 17, scan_chains 10
     - 225
     - 1 core
   * - early run
     - 15 timing sessions, then 5 audits two at a time
     - 461
     - 6 cores
   * - whole, one at a time
     -
     - 3,260
     -

Three things stood out:

- Placement repair and detailed placement took 638 s, and most of that was
  the metrics reports, not the steps. After global placement
  ``report_metrics`` alone took 187 s (timed in its own session on the CI
  placement), and repair itself 56 s.
- Every flow step keeps one or two threads busy. Global placement used 189%
  of a CPU with 6 threads, and an earlier placement of the block used 227%
  with 8, so more threads hardly help it.
- ``check_power_grid`` is 178 s of check_flow's 198 s (VDD and VSS, timed in a
  copy of the script with time stamps).

Change
------

CI now builds the flow up to ``3_3_place_gp`` only. ``scripts/ci_stitch.tcl``
then legalizes that placement and sources the flow's own detailed-placement
hook, so the clock-gate regions, the stitch, the second legalization and the
supply connection are those of ``make place``. Check_flow, check_floorplan,
the chain check and ``signoff run --early`` read the result. The database
lacks placement repair and the wirelength passes of detailed placement. Of
these, only the repair buffers show in the checks.

``make ci`` runs in two steps. The function checks (a third of ``CI_CORES``),
the reset simulation and the flow (the rest) run side by side, the flow in a
serial make because ORFS starts its steps as goals of one make. The four
checks of the placed database then run side by side, the three scripts on one
thread each and the early run on the rest. The flow steps of CI skip the
metrics reports (``SKIP_REPORT_METRICS=1``), which only report. ``make place``
and the later stages are unchanged.

Clean-clone runs (ci1, ci2)
---------------------------

Both ran ``.ci/run`` in a fresh clone of branch ``ci``, with an empty build
folder, an empty ``HOME`` and ``CI_CORES=6``, so the function checks had 2
cores, the flow 3 and the early run 3.

Run ci1 (commit e1429a0 on main 41cf12b, reports still on) ended in 2,405 s
with a failure of the chain check::

    FAIL  hops: worst 32.2 um, 4 over 25 um {chain 15 at scan_lockup_15_5 31.2 um} ...
    SCAN CHAIN CHECK FAILED: 1 checks

We ran placement repair and detailed placement of ``make place`` on the same
global placement to see whether the short placement was at fault. The full
placement failed in the same four places (worst 32.0 um), so the CI placement
judged the stitch as the full one does. Main's later stitch change (gap
bridges, 551948e) mends it: on ci1's global placement the chain check then
passed at a worst hop of 20.3 um.

Run ci2 (commit a6d17c7, on main a23bf4c) passed in 2,226 s.

.. list-table::
   :header-rows: 1

   * - part
     - before, ci0 (s)
     - after, ci2 (s)
   * - function checks
     - 425 (6 cores)
     - 886 (2 cores, beside the flow)
   * - reset simulation
     - 9
     - 10 (beside the flow)
   * - synthesis
     - 311
     - 389 (ABC 210)
   * - floorplan
     - 235
     - 106 (2_1 44 without reports)
   * - placement
     - 1,594
     - 745 to global placement (``global_placement`` 680), 112 to
       legalize and stitch (``repair_design`` of the clock-gate hook 61)
   * - flow checks
     - 225, one after another
     - 243, side by side (check_flow 243, check_floorplan 21, chains 14)
   * - early run
     - 461 (6 cores)
     - 821 (3 cores, beside the checks)
   * - whole
     - 3,260 one at a time, 2,641 for the last CI run
     - 2,226

The placed database was ready 1,400 s after the start, and the early run
took the rest. Its closing lines in ci2::

    PASS  exceptions   3 of 3 items passed, 819 s
    PASS  constrained  40 of 40 items passed, 820 s
    PASS  sdc          48 of 48 items passed, 821 s
    SIGNOFF PARTIAL dogpf (not signed off): 5 passed; ...

On ci2's database, alone and with ``-j 6``, the early run took 494 s. Its
timing sessions ran two modes at a time at ``-j 3`` and ``-j 6`` alike (the
session logs' times), so we expect about 8 minutes with the 12 cores that CI
gives it. With the flow at 1,100 to 1,400 s (runs ci3 and ci2), a CI machine
of 15 cores should take 1,600 to 1,900 s, or 27 to 32 minutes. We have not run
it with 15 cores.

Planted fault (ci3)
-------------------

A scratch clone of a6d17c7, not committed, had ``scan_en`` misspelt in the
flow constraints::

    set_multicycle_path -setup 10 -from [get_ports scan_enable]

Synthesis, floorplan and placement only warn about it. ``.ci/run`` exited 2
after 1,881 s, with the function, chain, floorplan and early checks passing::

    [WARNING STA-0366] port 'scan_enable' not found.
    FAIL  names: 1 names in dogpf_flow.sdc match nothing
    CI FLOW CHECK FAILED: 1 checks
    make[1]: *** [Makefile:135: check-flow] Error 2

The machine was quieter during ci3, and its placed database was ready after
1,098 s against 1,400 s in ci2 (global placement 574 s against 714 s).

Head of the branch (ci4)
------------------------

After main's scan-enable tree on the global placement (POST_GLOBAL_PLACE_TCL)
and sized scan flops, a clean clone of 66f37b3 on main 594c035 passed
``.ci/run`` in 2,224 s with ``CI_CORES=6``. The placed database was ready after
1,495 s (global placement 809 s, ``global_placement`` 769 s), and the early
run took 726 s on 3 cores. The chain check read a worst hop of 20.2 um.

What is left
------------

- The 20-minute aim is not met. Synthesis (ABC alone 3 to 4 minutes),
  floorplan and global placement run one after another on one or two busy
  threads for 18 to 23 minutes before any placed check can start. Going
  further needs a cheaper global placement, which CI can only take from the
  flow's own settings.
- The early run's two-mode sessions are sign-off's own behaviour, and we did
  not find a setting for them.
- CI's placement has no placement repair, so the floorplan, supply and chain
  checks see no repair buffers. ``make place`` has them, and its database was
  checked only for the chains here (run ci1).
- No time was taken on an idle machine.
