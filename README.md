# Belluno-DOG particle filter (`dogpf`), release 1.0

`dogpf` is the particle filter of the dynamic occupancy grid in a stereo-camera
ADAS ECU. It takes one tile of the grid at a time from the memory fabric,
predicts every particle with motion and noise, weights it by the likelihood of
its cell, sorts the tile by cell and resamples it with an exact systematic comb.
It streams the resampled particles and the occupancy of every cell east. The
block runs at 1.066 GHz in ASAP7 with 12 SRAM macros, full scan, March C-
memory BIST, an IEEE 1149.1 TAP and AHB-Lite control.

![Routed layout of run eco6](runs/layout-route.png)

The picture is the signed-off database: run eco6, the threshold-voltage ECO
of the detailed route route5 (flow of commit 2aaaf64, `scripts/layout_picture.py`
on its `6_final.def`). Macros are dark grey along the south edge, with the arrival
buffers west and the sorted banks east, mirrored pairs standing back to back.
Red is the cell table, orange the scatter and dividers, purple and pink the
router and resampler. Most cells lose their unit's name in flat synthesis and
are drawn olive. `runs/layout-place.png` is the placed database of commit
980b13d.

## Targets and results

Sign-off run so7 is `make -k -j2 signoff` from a clean clone of commit
378def1 whose build folder links to the cache that held rebuild rb4, route5
and eco6, built the same day from an empty folder by `make route` and
`make gds` of that flow, so that no layout stage was built again
(runs/rebuild-grt-pre.rst). Every figure below marked so7 comes from that run
on the eco6 database. Release 1.0 (eco3, sign-off run so4) is recorded in
runs/route-fourth-pass.rst.

| target | specification | measured | run, commit |
|---|---|---|---|
| sustained rate | 256 + CELLS/16 cycles a tile (258 at 32 cells) | 258 | sign-off bench, so7, 378def1 |
| latency, last input beat to first resampled beat | at most 320 cycles, equal for every conflict-free tile | 297, spread 0 | sign-off bench, so7, 378def1 |
| memory BIST through the TAP, RTL | under 20,000 clk cycles | 2,580 | sign-off bench, so7, 378def1 |
| memory BIST through the TAP, routed netlist | all 12 macros pass, under 20,000 clk cycles | 2,857 cycles, all 12 pass; a planted fault fails u_ram_s0_0 alone | so7 (`make mbist-tap-fault`), 378def1 |
| mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | sign-off mutants, so7, 378def1 |
| coverage | 90% of lines and branches | 99.72% of lines, 98.72% of branches | sign-off coverage, so7, 378def1 |
| size | 150,000 cells, sign-off allows 1.5 times | 161,605 at sign-off's count | so7, 378def1 |
| die area | at most 69,700 um2, outline 333.94 x 208.71 um fixed at RTL freeze | 69,516 um2, 333.50 x 208.44 um solved from the netlist (met; outline not taken as fixed) | rb4, so7 |
| utilization, aspect | 53%, 1.6:1 | 56.4% of the core after routing (cells 26,683 um2, RAMs 11,236 um2), 1.600:1 | so7 (`make layout-figures`) |
| chain balance, hop length | 2%, 25 um | 1,866 to 1,867 flops, worst hop 20.2 um, 1,973 lockup latches | so7 (`make scan-chains` on the routed database) |
| scan shift simulation | all 16 chains | passes on the routed netlist; the chain file one flop too long fails | so7 (`make scan-shift-fault`) |
| four-state reset simulation | no unknown control output after reset | passes; a copy with one reset removed fails | so7 (`make xcheck`) |
| SLVT share | at most 25% of instances | 7.3% (12,886 of 176,918) | so7 |
| hold buffers | at most 8% of cell area | 2.35% (8,610 buffers, 628 of 26,683 um2) | so7 |
| setup after global route, flow constraints | timing nearly met before detailed routing | -23.1 ps, 200 endpoints, 0 overflow | rb4 |
| detailed routing | no violation, within the 48 GB machine with no swap | 0 violations after 8 iterations; peak 37.0 GB (process 37.9 GB), 1 h 45 min at 12 threads | route5 |
| clock skew (own target, specification section Clock distribution) | at most 75 ps at SS and FF | 73.0 ps at SS (met), 92.7 ps at FF (missed); 80.0 and 52.7 ps at global route | so7 (`make clock-tree`), extracted |
| clock insertion (own target) | mean at most 520 ps at SS | 434.6 ps mean, 475.9 ps latest (met) | so7, extracted |
| RAM clock lead (own target) | 20 to 80 ps ahead of the driving flops | 11 of 12, 31.9 to 76.8 ps; u_ram_s2_1 12.7 ps (missed) | so7, extracted |
| port-register clock skew (sign-off) | at most 46.9 ps | 29.2 ps worst in func, capture, mbist and tap (met) | so7 |
| clock slew (sign-off) | at most 60 ps at TT | 37.3 ps, 0 of 31,917 clock pins over (met) | so7 |
| setup and hold, all modes and corners (sign-off) | met | setup +3.0 ps (capture and tap at SS), hold +3.3 ps (FF) (met) | so7 |
| slew and load (sign-off electrical) | within the kit's limits | worst slew 291.4 ps at SS against 320 ps, 0 pins over (met) | so7 |
| static IR drop | 2.4% of the supply at full-rate power | 1.07% VDD (6.75 mV) at 156.0 mW, fed at the 112 VDD and 96 VSS bump points (met) | so7 |
| hand-off views | every view read back | all read-backs pass; every read-back fails on its spoilt copy; not yet written from eco6 | `make views`, `make views-fault` on eco3, e558573 (runs/views-eco3.rst) |
| constraints in every mode | `signoff run --early` passes | passes in CI on the legalized global placement | `make ci` |
| CI time | about 20 minutes | 1,765 s (29 minutes) for commit 523fc5e, `.ci/run` from a clean clone with an empty HOME on the build machine (1,808 s for 9bd1a2b on the CI machine) | local run |

Sign-off run so7 ends **SIGNOFF PASS**: 28 checks pass (lock, design, bench,
coverage, mutants, gatesim, equivalence, size, RTL, structure, crossings,
placement, macros, grid, routing, power, IR, DRC, LVS, corners, parasitics,
slack, clocks, electrical, sdc, constrained, exceptions, goals), and frozen,
antenna (the kit has no antenna rules), rebuilt, levels, faults and record
(figures written with `--record`) have nothing to judge. Of the own checks,
chains, shift simulation, BIST through the TAP, layout figures and the
four-state check pass; the clock-tree check fails on skew at FF (92.7 ps
against 75) and on one RAM clock lead (u_ram_s2_1, 12.7 ps against at least
20), both listed in `signoff/pending`.

What closed since release 1.0: setup (-6.8 ps in func and -18.9 ps in capture
on so4, +3.0 ps now), clock slew at TT (76.2 ps, now 37.3 ps), and the one
net's slew at FF (322.2 ps, now 291.4 ps worst at SS, none over). What opened:
skew at FF and u_ram_s2_1's lead, after the leaf moves of `flow/grt_pre.tcl`
and route5's wires (runs/rebuild-grt-pre.rst).

### After release 1.0

The head of the repository is rebuild rb4 (runs/rebuild-grt-pre.rst): the
same RTL from synthesis on, with a step ahead of the global route
(`flow/grt_pre.tcl`) that moves clock leaf buffers to their registers, cuts
the widest leaves in two and splits data nets of more than 64 loads. Its
detailed route is route5, and eco6 is the ECO of `flow/eco.tcl` with
finishing and GDS. The hand-off views of `make views` were not written again
from eco6; the committed record of them is of eco3.

## RTL freeze

The RTL is frozen at commit 5372191, the last change under `rtl/` (the
specification, section "RTL freeze"). It is the one change after the first
freeze at f7b9c74, made for the routed design of runs route3 and eco1: the
AHB-Lite outcome at reset, the registered BIST status for output setup at
`ahb_hrdata`, per-lane copies of the merge flags for setup into `mass6`, and
the reset and Update-DR timing of the TAP's BIST request (design review, rows
DR19 to DR23). Runs route3 and eco1 were of f7b9c74. Rebuild rb3, route4, eco3 and every
figure above are of 5372191. Layout, constraints and
testbench can still change. A later RTL change names the sign-off report,
design-review finding or failing test that needs it.

## Using the repository

The project needs these installed tools: the `signoff` command (the project's
sign-off; only SIGNOFF PASS is signed off), OpenROAD and OpenROAD-flow-scripts
with the asap7 platform in `$FLOW_HOME`, Yosys with `read_slang`, Verilator,
Icarus Verilog and Python 3.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, mutants and coverage through `signoff`, the four-state reset simulation, the flow through global placement with its checks, and `signoff run --early` on that placement; the function checks run beside the flow (`CI_CORES` sets the cores shared out) |
| `make function` | `signoff run signoff/dogpf.toml --only lock,design,bench,mutants,coverage` |
| `make xcheck` | four-state Icarus simulation of the RTL: no control output unknown after reset, and the same check failing on a copy with one reset removed |
| `make synth`, `make floorplan`, `make place` | flow stages; each reruns when its inputs' content changes |
| `make ci-flow` | CI's placement (global placement, then `scripts/ci_stitch.tcl`, which legalizes it and runs the detailed-placement hook with the stitch) plus `scripts/check_flow.tcl`, `scripts/check_floorplan.tcl` and the chain check |
| `make early` | `signoff run --early` on CI's placement, all five modes (`EARLY_ODB` names another database) |
| `make cts`, `make grt`, `make route`, `make final`, `make gds` | layout stages after placement (settings in `flow/layout.mk`); ahead of the global route, `flow/grt_pre.tcl` moves leaf clock buffers to their registers, cuts leaves whose registers spread wide, and splits data nets of more than 48 loads |
| `make eco` | threshold-voltage swaps on the extracted routed block for clock skew, setup, hold and slew (`flow/eco.tcl`), applied without moving a cell or a wire (`flow/eco_apply.tcl`); `make final` and `make gds` then finish this variant, which sign-off and the own checks read |
| `make mbist-tap`, `make mbist-tap-fault` | memory BIST through the TAP on a netlist, and the same run rejecting a planted RAM fault |
| `make scan-chains`, `make scan-shift` | chain definition and check, and shift simulation through all 16 chains; the `-fault` targets show each failing on a bad input |
| `make ir-estimate`, `make ir-grid` | static drop estimate of the placed database at sign-off's feed points, and of `IR_ODB` with its grid rebuilt from `flow/pdn.tcl` |
| `make layout-figures`, `make clock-tree` | SLVT share, hold-buffer area and outline; skew, insertion delay and RAM clocks; the `-fault` targets show each failing on a spoilt copy |
| `make -k signoff` | everything to GDS, then `signoff run --record` (which writes `runs/signoff.csv`) and every own check; `-j2` runs the own checks beside sign-off |
| `make views` | hand-off views of the ECO database in `build/views` (GDS, LEF, netlists, SPEF, Liberty at SS, TT and FF, mode SDCs, chain definition), each read back by the tool that uses it; `make views-fault` shows every read-back failing on a spoilt copy |
| `make ir-map` | the drop map of the IR report, from sign-off's drop analysis |
| `make cases` | regenerates `tests/cases` from the reference model |

CI runs `make ci` in two steps. The function checks, the four-state reset
simulation and the flow up to global placement run side by side. The placement
is legalized and stitched, and then the flow check, the floorplan check, the
chain check and `signoff run --early` read it together. `make place` and the
later stages are unchanged. Times in seconds, on a machine shared with other
layout runs (runs/ci-time.rst):

| part | before, one at a time, 6 threads (run ci0) | after, `make ci` with `CI_CORES=6` (run ci2) |
|---|---|---|
| function checks | 425 | 886 on 2 cores, beside the flow |
| reset simulation | 9 | 10, beside the flow |
| synthesis | 311 | 389 |
| floorplan | 235 | 106 |
| placement | 1,594 to detailed placement | 745 to global placement, 112 to legalize and stitch |
| flow, floorplan and chain checks | 225 | 243, side by side |
| early run | 461 | 821 on 3 cores, beside the checks |
| whole | 3,260 (the last CI run of the old `make ci`: 2,641) | 2,226 |

`build/` is the output folder and is not committed.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, top `dogpf`, one module per file |
| `model/` | bit-exact Python reference model and the case generator |
| `tb/` | top-level testbench, macro models and the four-state reset check |
| `tests/cases/` | generated stimulus and expected beats |
| `constraints/` | one SDC per mode (func, shift, capture, mbist, tap) and the flow SDC |
| `flow/` | OpenROAD-flow-scripts configuration and hooks |
| `scripts/` | flow checks, IR estimate, layout picture |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, design review, integration notes, TAP instruction set and release notes |
| `runs/` | run table and run records |

## Open work

Each open item stands in `signoff/pending` with its figure. Sign-off itself
passes (run so7); what is open are own targets.

- Skew at FF is 92.7 ps against the own target of 75 ps on the extracted
  routed database (73.0 ps at SS, met). The 924 registers of
  `clock_gate_lane2_r3` spread from 269.9 to 330.3 ps at FF; that group moved
  none of its leaves before the global route, so the spread comes from route5's
  wires. The ECO's skew swaps took the spread from 150.8 and 117.3 ps to 73.0
  and 87.6 ps in its view and stopped with no cell left that could move alone.
  Smaller clusters for the large groups, and balancing the moved leaves at the
  global-route stage, are the next steps.
- u_ram_s2_1's clock leads its driving flops by 12.7 ps against at least 20 ps
  (the other 11 RAMs lead by 31.9 to 76.8 ps).
- The outline is solved from the netlist (333.50 x 208.44 um, within the
  69,700 um2 goal) instead of being taken as the fixed 333.94 x 208.71 um.
- Scan chain hops between ungated registers of different regions have no
  lockup latch (design review DR28); hold in shift mode is met at sign-off.
- The clock hooks name some nets after their driving instance; the ECO stage
  renames the 519 such nets (`flow/eco_apply.tcl`). The hooks themselves are
  not changed.
- The hand-off views have not been written from eco6.

## Known weaknesses

- The four-state reset check elaborates the RTL with Yosys first, because
  Icarus Verilog does not read the RTL's packed-array parameters and
  concurrent assertions.
- The scan-enable tree is built on the global placement, but its buffers are
  not counted when the die is sized.
- Several strips have no flop within 25 um of their scan pins, so the stitch
  draws up to three end flops of such a chain towards its pins, which costs
  some of them slack.
- 1,973 lockup latches (6.6% of the 29,860 scan flops; 1,274 on route3),
  because chains cross region borders as well as clock groups.
- Synthesis merges identical registers unless they carry a keep attribute,
  as the per-lane merge-flag copies do. The scatter stall and the divisors
  still drive every lane from one register each.
- A four-state simulation cannot show the `clk`-side request synchronizer
  known after `rst_n` alone (DR22), because without `tap_trst_n` the TAP's
  test mode, and with it the `clk` domain's reset, is unknown too.
- The kit's fast-corner SIMPLE RVT library names itself with another date
  (STA-1111), so a few fast-corner arcs do not match the slow-corner cells.
- Two mutants survive, and no test written from the specification can catch
  them (runs/mutant-survivors.rst).
- CI took 1,808 s for commit 9bd1a2b, over the 20-minute aim. Synthesis,
  floorplan and global placement follow one another (runs/ci-time.rst).
- The two SRAM wrappers repeat each other apart from their width.
- The ECO mends hold and setup only by threshold swaps. Buffers would need a
  new detailed route, which in this OpenROAD routes the whole block again
  (1 h 45 min at 12 threads on route5); moves and splits for slew are
  therefore made ahead of the global route (`flow/grt_pre.tcl`).
- The ECO's report between its hold swaps and its second setup pass read
  -1,355.6 ps of setup on run eco3, which the next timing update did not
  confirm; the cause was not found.
- The SRAM models are abstract and typical-only, so every RAM figure (timing,
  power, drop, area) is an estimate.
