# Belluno-DOG particle filter (`dogpf`), release 1.0

`dogpf` is the particle filter of the dynamic occupancy grid in a stereo-camera
ADAS ECU. It takes one tile of the grid at a time from the memory fabric,
predicts every particle with motion and noise, weights it by the likelihood of
its cell, sorts the tile by cell and resamples it with an exact systematic comb.
It streams the resampled particles and the occupancy of every cell east. The
block runs at 1.066 GHz in ASAP7 with 12 SRAM macros, full scan, March C-
memory BIST, an IEEE 1149.1 TAP and AHB-Lite control.

![Routed layout of run eco3](runs/layout-route.png)

The picture is the released database: run eco3, the threshold-voltage ECO of
the detailed route route4 (commit e558573, `scripts/layout_picture.py` on its
`6_final.odb`). Macros are dark grey along the south edge, with the arrival
buffers west and the sorted banks east, mirrored pairs standing back to back.
Red is the cell table, orange the scatter and dividers, purple and pink the
router and resampler. Most cells lose their unit's name in flat synthesis and
are drawn olive. `runs/layout-place.png` is the placed database of commit
980b13d.

## Targets and results

Sign-off run so4 is `make -k -j2 signoff` from a clean clone of commit
e558573 whose build folder links to the cache that held rebuild rb3, route4
and eco3, so that no layout stage was built again (runs/route-fourth-pass.rst).
Every figure below marked so4 comes from that run on the eco3 database.

| target | specification | measured | run, commit |
|---|---|---|---|
| sustained rate | 256 + CELLS/16 cycles a tile (258 at 32 cells) | 258 | sign-off bench, so4, e558573 |
| latency, last input beat to first resampled beat | at most 320 cycles, equal for every conflict-free tile | 297, spread 0 | sign-off bench, so4, e558573 |
| memory BIST through the TAP, RTL | under 20,000 clk cycles | 2,580 | sign-off bench, so4, e558573 |
| memory BIST through the TAP, routed netlist | all 12 macros pass, under 20,000 clk cycles | 2,857 cycles, all 12 pass; a planted fault fails u_ram_s0_0 alone | so4 (`make mbist-tap-fault`), e558573 |
| mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | sign-off mutants, so4, e558573 |
| coverage | 90% of lines and branches | 99.72% of lines, 98.72% of branches | sign-off coverage, so4, e558573 |
| size | 150,000 cells, sign-off allows 1.5 times | 161,600 at sign-off's count | so4, e558573 |
| die area | at most 69,700 um2, outline 333.94 x 208.71 um fixed at RTL freeze | 69,516 um2, 333.50 x 208.44 um solved from the netlist (met; outline not taken as fixed) | rb3, so4 |
| utilization, aspect | 53%, 1.6:1 | 56.4% of the core after routing (cells 26,659 um2, RAMs 11,236 um2), 1.600:1 | so4 (`make layout-figures`) |
| chain balance, hop length | 2%, 25 um | 1,866 to 1,867 flops, worst hop 20.2 um, 1,973 lockup latches | so4 (`make scan-chains` on the routed database) |
| scan shift simulation | all 16 chains | passes on the routed netlist; the chain file one flop too long fails | so4 (`make scan-shift-fault`) |
| four-state reset simulation | no unknown control output after reset | passes; a copy with one reset removed fails | so4 (`make xcheck`) |
| SLVT share | at most 25% of instances | 7.0% (12,360 of 176,630) | so4 |
| hold buffers | at most 8% of cell area | 2.30% (8,403 buffers, 613 of 26,659 um2) | so4 |
| setup after global route, flow constraints | timing nearly met before detailed routing | -16.0 ps, 111 endpoints, 0 overflow | rb3 |
| detailed routing | no violation, within the 48 GB machine with no swap | 0 violations after 7 iterations; peak 37.1 GB (process 38.0 GB), 2 h 6 min at 12 threads | route4 |
| clock skew (own target, specification section Clock distribution) | at most 75 ps at SS and FF | 100.1 ps at SS, 77.8 ps at FF (missed); 67.4 and 52.7 ps at global route | so4 (`make clock-tree`), extracted |
| clock insertion (own target) | mean at most 520 ps at SS | 426.8 ps mean, 473.7 ps latest (met) | so4, extracted |
| RAM clock lead (own target) | 20 to 80 ps ahead of the driving flops | 12 of 12, 23.6 to 70.8 ps (met) | so4, extracted |
| port-register clock skew (sign-off) | at most 46.9 ps | met in every mode and corner | so4 |
| clock slew (sign-off) | at most 60 ps at TT | 76.2 ps at `u_ram_s2_1.read_pending`, 16 of 31,917 clock pins over (missed) | so4 |
| setup and hold, all modes and corners (sign-off) | met | setup -6.8 ps at SS in func (10 endpoints) and -18.9 ps in capture and tap (29 endpoints) (missed); hold +4.9 ps (met) | so4 |
| slew and load (sign-off electrical) | within the kit's limits | 322.2 ps at FF against 320 ps on 6 loads of one net (missed) | so4 |
| static IR drop | 2.4% of the supply at full-rate power | 1.07% VDD (6.75 mV at u_ram_s1_0), 0.89% VSS at 155.8 mW, fed at the 112 VDD and 96 VSS bump points (met) | so4 |
| hand-off views | every view read back | all read-backs pass; every read-back fails on its spoilt copy | `make views`, `make views-fault` on eco3, e558573 (runs/views-eco3.rst) |
| constraints in every mode | `signoff run --early` passes | passes in CI on the legalized global placement | `make ci` |
| CI time | about 20 minutes | 1,808 s (30 minutes) for commit 9bd1a2b on the CI machine | CI |

Sign-off run so4 ends SIGNOFF FAIL: 25 checks pass (lock, design, bench,
coverage, mutants, gatesim, equivalence, size, RTL, structure, crossings,
placement, macros, grid, routing, power, IR, DRC, LVS, corners, parasitics,
sdc, constrained, exceptions, goals). Slack and clocks are open and listed.
Electrical failed on one net's slew at FF, 2.2 ps over the limit, and record
failed because the pending list still held a row for it; both rows are now
mended in `signoff/pending`. **The block is not signed off.**

What is closed since run eco1: the setup miss fell from -34.7 to -6.8 ps in
func, output setup at `ahb_hrdata` and hold at FF are met, port-register skew
is met (160.0 ps before), every RAM clock lead is met (10 of 12 missed
before), insertion fell from 817.5 to 426.8 ps, and the detailed route fits
the machine without swap. What is open is listed in `signoff/pending` with its
figure: setup in func and in capture and tap, clock slew at TT at the RAM-side
flops, one net's slew at FF, and the own skew target.

### After release 1.0

The head of the repository carries a new ECO (`flow/eco.tcl`: setup swaps aimed
at 20 ps, and a slew step). Its run eco4, on route4's database, was read by
sign-off run so5 as far as the corners check: setup and hold are met in every
mode and corner (worst setup +11.2 ps at SS, hold +4.9 ps at FF), and one
pin's slew at FF reads 320.009 ps against 320 ps. The rest of that run, the
own checks and the views were not run on eco4 (runs/route-fourth-pass.rst).
`signoff/pending` is that of the head: it lists electrical from so5, and
clocks and skew from so4.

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

Each open item stands in `signoff/pending` with its figure.

- Release 1.0 (eco3) misses setup by 6.8 ps in func and by 18.9 ps in capture
  and tap. The head's ECO (eco4) meets setup in sign-off run so5, which has not
  yet run to its end.
- Clock slew at TT is 76.2 ps against 60 ps at the RAM-side flops
  (`u_ram_*.read_pending`) and lockup latches beside them. They sit on leaf
  nets of the region-tap trees whose few sinks lie at several RAMs (one BUFx8
  with 7 sinks at three RAMs for `u_ram_s2_1`). Mending it needs a new
  clock-tree stage and route.
- One net's slew at FF is 322.2 ps against 320 ps on eco3 (6 of 89 loads of
  `net20112`) and 320.009 ps on eco4, after its driver went to SLVT. A
  threshold swap cannot take more; a stronger driver or a split net needs a
  routed ECO.
- Skew reads 100.1 ps at SS and 77.8 ps at FF against the own target of 75 ps
  on the extracted routed database, against 67.4 and 52.7 ps at global route.
  The spread grew inside the largest regional groups (up to 1,363 registers
  under `clock_gate_lane3_r7`, 378 to 426 ps at SS), whose leaf nets the
  router lengthened. Three attempts stand behind it: timed group balancing on
  route3's tree (bal4), clock gates by region (rg1 to rg4), and the region taps
  with the root buffer (rb3). Smaller clusters for the large groups are the
  next step.
- The outline is solved from the netlist (333.50 x 208.44 um, within the
  69,700 um2 goal) instead of being taken as the fixed 333.94 x 208.71 um.
- Scan chain hops between ungated registers of different regions have no
  lockup latch (design review DR28); hold in shift mode is met at sign-off.
- The clock hooks name some nets after their driving instance; the ECO stage
  renames the 519 such nets (`flow/eco_apply.tcl`). The hooks themselves are
  not changed, since that would rebuild the layout from placement.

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
  (about 2 hours at 12 threads).
- The ECO's report between its hold swaps and its second setup pass read
  -1,355.6 ps of setup on run eco3, which the next timing update did not
  confirm; the cause was not found.
- The SRAM models are abstract and typical-only, so every RAM figure (timing,
  power, drop, area) is an estimate.
