# Belluno-DOG particle filter (`dogpf`)

`dogpf` is the particle filter of the dynamic occupancy grid in a stereo-camera
ADAS ECU. It takes one tile of the grid at a time from the memory fabric,
predicts every particle with motion and noise, weights it by the likelihood of
its cell, sorts the tile by cell and resamples it with an exact systematic comb.
It streams the resampled particles and the occupancy of every cell east. The
block runs at 1.066 GHz in ASAP7 with 12 SRAM macros, full scan, March C-
memory BIST, an IEEE 1149.1 TAP and AHB-Lite control.

![Routed layout](runs/layout-route.png)

The picture is the routed database of run route3 (RTL f7b9c74, flow
786d731, `scripts/layout_picture.py`), whose cells and wires the ECO of run
eco1 leaves in place; `runs/layout-place.png` is the placed
database of commit 980b13d. Macros are dark grey along
the south edge, with the arrival buffers west and the sorted banks east,
mirrored pairs standing back to back. Red is the cell table, orange the scatter
and dividers, purple and pink the router and resampler. Most cells lose their
unit's name in flat synthesis and are drawn olive.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| sustained rate | 256 + CELLS/16 cycles a tile (258 at 32 cells) | 258, and 258 on sorted back-heavy tiles | bench `test=workload`, `test=sorted`, commit 980b13d |
| latency, last input beat to first resampled beat | at most 320 cycles, equal for every conflict-free tile | 297, spread 0 | bench `test=latency`, commit 980b13d |
| memory BIST through the TAP, RTL | under 20,000 clk cycles | 2,590 | bench `test=mbist_tap`, commit 980b13d |
| memory BIST through the TAP, netlist | all 12 macros pass, under 20,000 clk cycles | 2,857 cycles, all 12 pass on the routed netlist; a planted fault fails u_ram_s0_0 alone | runs route3 and eco1 |
| mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | sign-off mutants, commit 93d7bc9 |
| coverage | 90% of lines and branches | 99.3% of lines, 98.3% of branches | sign-off coverage, commit 93d7bc9 |
| size | about 50,000 instances (estimate); sign-off allows 150,000 | 162,295 synthesized at 32 cells with clock gating, 148,130 at sign-off's count without buffers and ties | run integ3 |
| utilization, aspect | 53%, 1.6:1 | 53.7% placed, 55.7% after the clock tree; 341.7 x 213.6 um, 1.600:1 | runs scan2, cts3 |
| placed WNS at SS (flow constraints) | no worse than -47 ps | -42.5 ps, TNS -1.0 ns, 70 endpoints (met) | run integ3, clock gating and the RTL timing fixes together |
| chain balance, hop length | 2%, 25 um | 1,862 to 1,863 flops, worst hop 20.3 um, 1,978 lockup latches (routed) | runs route3 and eco1 |
| scan shift simulation | all 16 chains | passes on the routed netlist; the chain file one flop too long fails | runs route3 and eco1 |
| SLVT share | at most 25% of instances | 7.7% (14,348 of 185,568) | run eco1, routed |
| hold buffers | at most 8% of cell area | 4.14% (15,539 buffers, 1,133 of 27,370 um2) | runs route3 and eco1, routed |
| setup after global route, flow constraints | met | -94.9 ps, TNS -44.2 ns over 2,566 endpoints, hold +10 ps at the margin | run route3, runs/route-third-pass.rst |
| detailed routing | no violation | 0 after 6 iterations, 1,144,691 um of wire, 1,994,460 vias | run route3 |
| clock skew (own target) | at most 75 ps | 269.2 ps slow, 166.2 ps fast (missed); insertion 817.5 ps slow | run eco1, extracted |
| RAM clock lead (own target) | 20 to 80 ps ahead of the driving flops | 10 of 12 outside (-94.4 to +17.6 ps) | run eco1, extracted |
| setup and hold, all modes and corners (sign-off) | met | setup -34.7 ps at SS (72 endpoints, TNS -0.64 ns), output setup -13.2 ps at `ahb_hrdata` (3 outputs), hold -3.9 ps at FF (15 endpoints) (missed); route3 before the ECO read -67.9 ps, -78.9 ps and -9.9 ps | run eco1, runs/eco-first-pass.rst |
| static IR drop | 2.4% of the supply at full-rate power | 1.08% VDD, 0.91% VSS at 159.8 mW (route3) and 160.0 mW (eco1), fed at the 112 VDD and 96 VSS bump points (met) | sign-off, runs route3 and eco1 |
| port-register clock skew (sign-off) | at most 46.9 ps | 160.0 ps at SS, 435 of 1,615 port registers over (missed); one lockup latch's clock slew 61.0 ps at TT against 60 ps | sign-off, runs route3 and eco1 |
| constraints in every mode | `signoff run --early` passes | SIGNOFF PARTIAL, sdc, constrained, exceptions and taps pass | placed database of the stitch on the legal placement (run scan2) |

The block is not signed off. Run route3 (runs/route-third-pass.rst) took the
frozen RTL to GDS on the fixed floorplan, and run eco1 (runs/eco-first-pass.rst)
mended its timing by threshold-voltage swaps that move no cell and no wire. One
complete `make -k signoff` from a clean checkout ran on each: commit db3b78d
for route3 and commit 39ed619 for eco1. On eco1, 26 checks pass (routing, DRC,
LVS, equivalence, RTL, structure, gate-level simulation, crossings, parasitics,
corners, power, IR drop at 1.08%, grid, placement, size, electrical, macros,
sdc, constrained, exceptions, goals and the function checks), and slack,
clocks and record are open. Setup misses by 34.7 ps on 72 endpoints, output
setup by 13.2 ps, hold by 3.9 ps at FF on 15 endpoints, and port-register skew
reads 160.0 ps against 46.9 ps. Every open item stands in `signoff/pending`
with its figure.

The figures above are those of run eco1. The head of the repository has not
yet been routed. It carries the RTL change after freeze (design review DR19 to
DR23), clock gates by region with taps for the ungated registers
(runs/clock-regions.rst), the hold margins of runs/hold-margin.rst, sized scan
flops and a scan-enable tree by placement (runs/scan-resize.rst), gap bridges
in the stitch, and the detailed route on larger router tiles
(runs/route-memory.rst). At the clock-tree stage on trial rg4 every own clock
target is met (skew 70.8 ps at SS and 53.7 ps at FF, insertion 452 ps, port
registers 18.5 ps by the project's own estimate, 12 of 12 RAM leads), and
setup reads -19.2 ps. The rebuild rb3 passed the placement checks (chains,
floorplan, flow) and its clock-tree stage read -38.2 ps of setup. Its global
route and the detailed route were not run in this state, so no sign-off
figure of the head exists yet.

## RTL freeze

The RTL is frozen at commit 5372191, the last change under `rtl/` (the
specification, section "RTL freeze"). It is the one change after the first
freeze at f7b9c74, made for the routed design of runs route3 and eco1: the
AHB-Lite outcome at reset, the registered BIST status for output setup at
`ahb_hrdata`, per-lane copies of the merge flags for setup into `mass6`, and
the reset and Update-DR timing of the TAP's BIST request (design review, rows
DR19 to DR23). Runs route3 and eco1 and every layout figure above are of
f7b9c74, and no layout of 5372191 has been built yet. Layout, constraints and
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
| `make cts`, `make grt`, `make route`, `make final`, `make gds` | layout stages after placement (settings in `flow/layout.mk`) |
| `make eco` | threshold-voltage swaps for setup and hold on the extracted routed block (`flow/eco.tcl`), applied without moving a cell or a wire (`flow/eco_apply.tcl`); `make final` and `make gds` then finish this variant, which sign-off and the own checks read |
| `make mbist-tap`, `make mbist-tap-fault` | memory BIST through the TAP on a netlist, and the same run rejecting a planted RAM fault |
| `make scan-chains`, `make scan-shift` | chain definition and check, and shift simulation through all 16 chains; the `-fault` targets show each failing on a bad input |
| `make ir-estimate`, `make ir-grid` | static drop estimate of the placed database at sign-off's feed points, and of `IR_ODB` with its grid rebuilt from `flow/pdn.tcl` |
| `make layout-figures`, `make clock-tree` | SLVT share, hold-buffer area and outline; skew, insertion delay and RAM clocks; the `-fault` targets show each failing on a spoilt copy |
| `make -k signoff` | everything to GDS, then `signoff run` and every own check |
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

- The size is about 3.6 times the estimate. The cell table and the dividers
  dominate (runs/trial-synthesis.rst).
- Setup: after the ECO, 72 endpoints miss by up to 34.7 ps at SS, headed by
  `merge_same` to `mass6` in the cell table, whose cells are SLVT already
  (runs/eco-first-pass.rst). The RTL of commit 5372191 gives each lane its
  own copy of the merge flags and registers the BIST status before
  `ahb_hrdata`, which only a layout from synthesis can measure.
- Clock skew is 269 ps at SS against the own target of 75 ps on the routed
  database. The tree builder padded every branch towards the nested gates with
  its own delay model, which left the ungated registers, and the 433 port
  registers among them, 134 ps after the mean. Timed group balancing
  (`flow/cts_post.tcl`) halves the spread at the clock-tree stage; what remains
  is spread inside each lane, core and ungated tree, each of which spans the
  whole die (runs/cts-skew-trials.rst).
- Ten of twelve RAM clock pins miss their lead of 20 to 80 ps ahead of their
  driving flops on the routed database, most of them late, because the branch
  choice was made before repair and routing moved the flops' clocks. The
  hooks now set the leads again after the second balancing round (11 of 12
  within the lead at the clock-tree stage).
- Detailed routing of the flat block peaks at 48.9 GB: run route3 used about
  21 GB of a 40 GB swap file at 12 threads and took 2 hours 16 minutes. The
  swap file was added to the machine by hand and is not part of the project.
- Port-register skew (sign-off's clocks check) is 160.0 ps at SS against
  46.9 ps on run eco1, set by the same padding of the ungated tree. Timed group
  balancing reads 43.9 ps at the clock-tree stage by the project's own estimate
  over 1,593 port registers, which sign-off has not yet read.

## Known weaknesses

- The four-state reset check elaborates the RTL with Yosys first, because
  Icarus Verilog does not read the RTL's packed-array parameters and
  concurrent assertions.
- The scan-enable tree is built on the global placement (963 BUFx4, two
  levels of fanout 32), but its buffers are not counted when the die is sized.
  Counting them would make the die one row taller.
- Scan flops are sized in placement (636 of 29,796 in run scan3) and after the
  tree. The clock-tree stage on that placement left one clock-gate group
  unbalanced and was stopped in hold repair, so no routed database has sized
  flops yet (runs/scan-resize.rst).
- Several strips have no flop within 25 um of their scan pins, so the stitch
  draws up to three end flops of such a chain towards its pins (25 flops, up
  to about 34 um), which costs some of them up to 59 ps of slack.
- 1,274 lockup latches (4.7% of the scan flops), because the lane, core and
  root clock groups are mixed in every strip.
- Synthesis merges identical registers unless they carry a keep attribute,
  as the per-lane merge-flag copies do. The scatter stall and the divisors
  still drive every lane from one register each.
- A four-state simulation cannot show the `clk`-side request synchronizer
  known after `rst_n` alone (DR22), because without `tap_trst_n` the TAP's
  test mode, and with it the `clk` domain's reset, is unknown too.
- The kit's fast-corner SIMPLE RVT library names itself with another date
  (STA-1111), so a few fast-corner arcs do not match the slow-corner cells.
- Two mutants survive, and no test written from the specification can catch
  them. Bit 3 of the lowest nibble product of a weight update never reaches
  `w'`. A lost reset of the occupancy stream's `ready` flag clears itself in
  the second cycle of any reset of the specified length and changes only
  `oc_data` while `oc_valid` is low. The run record on the mutant survivors
  gives the reasoning and the simulations.
- `make ci` took 2,226 s and 2,224 s (37 minutes) from a clean clone with 6
  of the machine's 15 cores (runs ci2 and ci4, runs/ci-time.rst), and we
  expect 27 to 32 minutes with all 15, over the 20-minute aim. Synthesis,
  floorplan and global placement follow one another on one or two busy
  threads (18 to 23 minutes), and the early run's timing sessions take
  another 8.
- The two SRAM wrappers repeat each other apart from their width.
- The ECO mends hold only by slowing cells, so paths whose cells are all RVT
  already (the RAM address and write-data inputs of `u_ram_a2`) keep their
  hold miss. Hold buffers would need a new detailed route, which in this
  OpenROAD routes the whole block again.
