# Belluno-DOG particle filter (`dogpf`)

`dogpf` is the particle filter of the dynamic occupancy grid in a stereo-camera
ADAS ECU. It takes one tile of the grid at a time from the memory fabric,
predicts every particle with motion and noise, weights it by the likelihood of
its cell, sorts the tile by cell and resamples it with an exact systematic comb.
It streams the resampled particles and the occupancy of every cell east. The
block runs at 1.066 GHz in ASAP7 with 12 SRAM macros, full scan, March C-
memory BIST, an IEEE 1149.1 TAP and AHB-Lite control.

## State of this commit

The RTL is that of commit 8b1b8c3 (design review DR50): the `clk`-domain
reset keeps the `clk` side's record of the TAP BIST request handshake, so a
request that the `clk` side has taken before the reset is not run again, even
with TCK stopped before the TAP saw the acknowledge, and one that it has not
taken is started or refused after the reset. DR49's AHB-Lite behaviour in the
reset is unchanged. Its layout is run r14, the functional ECO DR50 on the
global route of run r13 (`make -k -j2 signoff ECO_DR50=1`, section
"Functional ECO DR50"), which built the detailed route (0 violations after 9
passes, 4 h 8 min at 12 threads), the routed ECO (998 cells changed flavour,
no cell moved), the GDS, sign-off and every own check again.

**Sign-off run r14 ends SIGNOFF PASS**, and every own check passes on its
database (section "Targets and results"). The function figures are f14's, of
this RTL. The RTL is not a release: release 1.1 is commit 055fb57 with the
RTL of 5372191 (doc/release-notes.rst). The run records are
runs/tap-request-reset-r14.rst (this RTL) and runs/reset-transfers-r13.rst
(the RTL of aa05283, whose stages r14 keeps up to the global route).

![Routed layout of run r14](runs/layout-route.png)

The picture is the final database of run r14 (`scripts/layout_picture.py` on
its `6_final.def`); its placement is r13's but for one cell. Macros are dark grey along the south edge, with the
arrival buffers west and the sorted banks east, mirrored pairs standing back
to back. Red is the cell table, orange the scatter and dividers, purple and
pink the router and resampler. Most cells lose their unit's name in flat
synthesis and are drawn olive. `runs/layout-route-eco10.png` is eco10, signed
off by so10, and `runs/layout-place.png` the placed database of commit
980b13d.

## Targets and results

Rows marked f14 are `make function` at commit 3edab4d, sign-off's function
checks of this RTL, and rows marked r14 are sign-off and the own checks of
run r14, its layout (runs/tap-request-reset-r14.rst). Run r14 is
`make -k -j2 signoff ECO_DR50=1` in a clone of commit f13d72b whose build
folder held r13's stages up to the global route: synthesis of this RTL
(variant dr50), the ECO on r13's global route, the detailed route, the routed
ECO and the GDS, 5 h 18 min. The make was stopped after the GDS, when a
working session ended, and started again in the same folder from a new clone
of commit 7460543 (documents only after 3edab4d), where every content stamp
matched; sign-off then took 3 h 13 min and the own checks ran beside it.
Rows marked r13 are of run r13, `make -k -j2 signoff` from an empty folder
at commit aa05283 (runs/reset-transfers-r13.rst), whose netlist, floorplan,
placement, clock tree and global route r14 keeps; r13 took 6 h 59 min to
its GDS and 10 h 36 min to its verdict. Release run r11 (RTL 5372191) is recorded in
runs/release-1.1.rst, release 1.0 (eco3, sign-off run so4) in
runs/route-fourth-pass.rst, and so10 on eco10 in runs/eco-route-rb5.rst.

| target | specification | measured | run, commit |
|---|---|---|---|
| sustained rate | 256 + CELLS/16 cycles a tile (258 at 32 cells) | 258 | sign-off bench, f14 (f13 and r13 the same) |
| latency, last input beat to first resampled beat | at most 320 cycles, equal for every tile of a stream with no conflict since the block was last idle | 298 cycles from the clk edge that takes the last input beat to the edge that takes the first resampled beat, spread 0 (the bench's figure `latency_cycles` reads 297, since it notes the input beat after its edge and the output beat before its own) | sign-off bench, f14 (f13 and r13 the same) |
| memory BIST through the TAP, RTL | under 20,000 clk cycles | 2,580 clk cycles from the TAP's Update-DR to the first AHB-Lite read of MBIST_STATUS, made every cycle, that shows done (the TAP's own poll ends later, after done has crossed the tck synchronizers) | sign-off bench, f14 (f13 and r13 the same) |
| memory BIST through the TAP, routed netlist | all 12 macros pass, under 20,000 clk cycles | 2,857 cycles, all 12 pass; a planted fault fails u_ram_s0_0 alone | r14 (`make final-mbist`; r13 the same) |
| mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | sign-off mutants, f14 (f13 and r13 the same) |
| coverage | 90% of lines and branches | 99.72% of lines, 98.89% of branches | sign-off coverage, f14 (f13 and r13 the same) |
| size | 150,000 cells, sign-off allows 1.5 times | 147,125 cells, buffers and ties aside, in the synthesis of this RTL (162,009 with them); the layout keeps r13's netlist (146,964 and 161,791) but for three cells | r14 |
| die area | at most 69,700 um2, outline 333.94 x 208.71 um fixed at RTL freeze | 69,695.8 um2, 333.936 x 208.710 um (met) | r14 (sign-off goals and `make layout-figures`) |
| utilization, aspect | 53%, 1.6:1 | 56.5% of the core after routing (cells 26,802 um2 with 33.2 um2 of spare cells, RAMs 11,236 um2; sign-off reads 56.8%), 1.600:1; the outline was fixed for 53% of the frozen RTL | r14 (`make layout-figures`) |
| chain balance, hop length, lockup latches | 2%, 25 um, a latch at every change of clock gate or branch | 1,863 to 1,864 flops, worst hop 20.4 um, 1,960 lockup latches, every hop judged against the built tree | r14 (`make final-chains`) |
| scan shift simulation | all 16 chains | passes on the routed netlist; the chain file one flop too long fails | r14 (`make final-shift`) |
| four-state reset simulation | no unknown control output after reset | passes; a copy with one reset removed fails | r14 (`make xcheck`) |
| SLVT share | at most 25% of instances | 7.9% (14,021 of 178,267) | r14 (`make layout-figures`) |
| hold buffers | at most 8% of cell area | 2.42% (8,880 buffers, 647 of 26,802 um2) | r14 (`make layout-figures`) |
| setup after global route, flow constraints | timing nearly met before detailed routing | -39.2 ps, 415 endpoints, 0 overflow (r11: -21.6 ps on 229) | r13, whose global route r14 keeps with eight nets routed again |
| detailed routing | no violation, within the 48 GB machine with no swap | 0 violations after 9 passes, peak 36.9 GB, 4 h 8 min at 12 threads; the routed ECO's guard split nothing, so the block was routed once | r14 (r13: 8 passes, 35.7 GB) |
| clock skew (own target, specification section Clock distribution) | at most 75 ps at SS and FF | 67.2 ps at SS, 67.8 ps at FF (met) | r14 (`make clock-tree`), extracted |
| clock insertion (own target) | mean at most 520 ps at SS | 451.7 ps mean, 486.3 ps latest (met) | r14, extracted |
| RAM clock lead (own target) | 20 to 80 ps ahead of the driving flops | all 12, 31.7 to 75.7 ps (met) | r14, extracted |
| port-register clock skew (sign-off) | at most 46.9 ps | 26.8 ps worst in func, capture, mbist and tap (met; 36.9 ps in shift against 500 ps) | r14 |
| clock slew (sign-off) | at most 60 ps at TT | 42.1 ps, 0 of 31,863 clock pins over (met) | r14 |
| setup and hold, all modes and corners (sign-off) | met | setup +5.0 ps at SS (lane 0's scatter end step, `g_step[7].digits_in[0]` to `g_step[8].digits_in[0]`, in func, capture, mbist and tap); hold +4.4 ps at FF in every mode (a scan hop of the cell table, `prefix_mass[611]` to `prefix_mass[559]`) (met) | r14 |
| slew and load (sign-off electrical) | within the kit's limits | worst slew 284.7 ps at SS against 320 ps, 0 pins over; worst load 16.3 fF against 23.0 fF (met) | r14 |
| static IR drop | 2.4% of the supply at full-rate power | 1.06% VDD (6.67 mV) and 0.89% VSS at 155.8 mW (met) | r14 |
| hand-off views | every view read back, constraints that stand alone | all read-backs pass, each mode's constraints read at every corner with no sign-off file; every read-back fails on its spoilt copy; the reference registers are those that sign-off chose in all 15 mode and corner sessions | `make views ECO_DR50=1`, `make views-fault ECO_DR50=1` on a copy of r14's build folder |
| constraints in every mode | `signoff run --early` passes | passes in CI on the legalized global placement | `make ci` |
| CI time | about 20 minutes | 3,224 s for commit 12458ac on the CI machine; 3,593 s locally for b73f547, `.ci/run` from a clean clone with an empty HOME on this machine's 15 cores with nothing else running (passed) | CI, local run ci14 |

Sign-off run r14 ends **SIGNOFF PASS** (as r13 did on the RTL of aa05283): 28 checks pass (lock, design,
bench, coverage, mutants, gatesim, equivalence, size, RTL, structure,
crossings, placement, macros, grid, routing, power, IR, DRC, LVS, corners,
parasitics, slack, clocks, electrical, sdc, constrained, exceptions, goals),
and frozen, antenna (the kit has no antenna rules), rebuilt, levels, faults
and record (figures written with `--record` to `runs/signoff.csv`) have
nothing to judge. Its equivalence compares the final netlist with the
synthesis of this RTL (variant dr50, `-D synth=dr50`). Every own check
passes on r14's database: chains, shift simulation, BIST through the TAP, the
four-state check, the clock tree and the layout figures, and every one of
their `-fault` targets fails on its spoilt copy.

### Release 1.1

Release 1.1 is commit 055fb57, with the RTL of commit 5372191. Its release
run r11 was `make -k -j2 signoff` from a clean clone of commit 10df1eb with
the ECO fix of d111969, from an empty folder, 5 h 6 min from the start to the
verdict on a faster machine, and ended SIGNOFF PASS with setup +5.3 ps at
SS, hold +5.5 ps at FF, 1,845 lockup latches and own skew 64.9 ps at SS
(runs/release-1.1.rst). A second rebuild, r12, came out byte-identical to r11
from the floorplan through the clock tree, with the same global-route
guides.

Release 1.1 changes the flow so that one `make` builds the signed-off block
from an empty folder (runs/release-1.1.rst, design review DR40 to DR48):

- every ORFS make runs serially under any `-j`, since a parallel sub-make had
  started the synthesis database before Yosys wrote its netlist;
- the clock-tree stage orders its padding buffers by name, so two rebuilds
  make byte-identical clock trees and the same global-route guides (r11 and
  r12);
- data nets of 32 loads or more spread over 55 um are split before the
  global route, so the routed ECO's split found nothing on r11 and the block
  was routed once;
- an ungated flop's scan clock group is its region tap, so every hop between
  regions has a lockup latch, and the chain check judges every hop against
  the built tree (DR28 closed);
- 40 groups of spare cells on a 41 x 41 um grid (integration notes);
- the view constraints stand alone, with the reference registers resolved.

Release 1.0 is commit 59a64dc (eco3, SIGNOFF FAIL in so4). Rebuild rb4 added
the step ahead of the global route (runs/rebuild-grt-pre.rst), rebuild rb5
took the fixed outline (runs/rebuild-fixed-outline.rst), and eco10 on rb5's
route was signed off by so10 (runs/eco-route-rb5.rst, runs/views-eco10.rst).

## RTL freeze

The RTL is frozen at commit 8b1b8c3, the last change under `rtl/` (the
specification, section "RTL freeze"). The first freeze was at f7b9c74. The
change at 5372191 was made for the routed design of runs route3 and eco1: the
AHB-Lite outcome at reset, the registered BIST status for output setup at
`ahb_hrdata`, per-lane copies of the merge flags for setup into `mass6`, and
the reset and Update-DR timing of the TAP's BIST request (design review, rows
DR19 to DR23). Runs route3 and eco1 were of f7b9c74; rebuild rb3, route4,
eco3, eco10 and release run r11 are of 5372191. The change at aa05283 answers
the report on transfers that meet the `clk`-domain reset (DR49); run r13 is
of it. The change at 8b1b8c3 answers the report that a reset of the `clk`
domain made the block take a TAP BIST request again that it had already run
(DR50); run r14 lays it out by ECO. Layout, constraints and testbench can
still change. A later RTL change names the sign-off report, design-review
finding or failing test that needs it.

## Functional ECO DR50

`flow/eco_dr50.tcl` is the one ECO script that stands outside the build: a
plain `make` never runs it. It runs on the global route of commit 0be660e
(RTL aa05283, the flow of run r13) and changes three cells of the request
handshake to the RTL of 8b1b8c3: the AND2 and NOR2 of the two synchronizer
stages take their data net on both inputs, so they pass it without the reset,
and the seen flag's AND2 gives way to an OA21x2 of (seen | ~rst) & sync at its
place. The three registers take the names of this RTL's synthesis, which the
make runs in flow variant dr50. Every connection is checked before it
changes, so the script stops on any other database. To build run r14's
layout:

1. build commit 0be660e through `make grt` (or take r13's build folder), and
   save `build/flow/results/asap7/dogpf/base/5_1_grt.odb` and `5_1_grt.sdc`
   as `5_1_grt_aa05283.odb` and `5_1_grt_aa05283.sdc` (or name them with
   `DR50_BASE` and `DR50_SDC`);
2. at this commit, in the same build folder, run
   `make -k -j2 signoff ECO_DR50=1`. The stages up to the global route are
   taken as they stand; the ECO writes the global route, and the detailed
   route, routed ECO, GDS, sign-off (against the dr50 synthesis, `-D
   synth=dr50`) and every own check follow as in any build.

A plain `make -k -j2 signoff` at this commit from an empty folder builds a
new layout of this RTL from synthesis on, with no ECO; it has not been run.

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
| `make cts`, `make grt`, `make route`, `make final`, `make gds` | layout stages after placement (settings in `flow/layout.mk`); ahead of the global route, `flow/grt_pre.tcl` moves leaf clock buffers to their registers, cuts leaves whose registers spread wide, and splits data nets of more than 64 loads or of 32 loads spread over 55 um; `flow/spare_cells.tcl` places 40 spare-cell groups at detailed placement |
| `make eco` | `flow/eco_route.tcl`, a guard: data nets whose routed wire still fails the slew limit at TT are split, and the block is routed again from its guides (none on r11 or r13); then threshold-voltage swaps on the extracted routed block for clock skew (keeping every RAM's clock lead in its window), setup, hold and slew, and clock swaps for setup paths that are all SLVT (`flow/eco.tcl`), applied without moving a cell or a wire (`flow/eco_apply.tcl`); `make final` and `make gds` then finish this variant, which sign-off and the own checks read |
| `make mbist-tap`, `make mbist-tap-fault` | memory BIST through the TAP on a netlist, and the same run rejecting a planted RAM fault |
| `make scan-chains`, `make scan-shift` | chain definition and check, and shift simulation through all 16 chains; the `-fault` targets show each failing on a bad input |
| `make ir-estimate`, `make ir-grid` | static drop estimate of the placed database at sign-off's feed points, and of `IR_ODB` with its grid rebuilt from `flow/pdn.tcl` |
| `make layout-figures`, `make clock-tree` | SLVT share, hold-buffer area and outline; skew, insertion delay and RAM clocks; the `-fault` targets show each failing on a spoilt copy |
| `make -k -j2 signoff ECO_DR50=1` | run r14's layout: the functional ECO DR50 on the saved global route of commit 0be660e, then everything after it as `make -k signoff` does (section "Functional ECO DR50") |
| `make -k signoff` | everything to GDS, then `signoff run --record` (which writes `runs/signoff.csv`) and every own check; `-j2` runs the own checks beside sign-off |
| `make views` | hand-off views of the ECO database in `build/views` (GDS, LEF, netlists, SPEF, Liberty at SS, TT and FF, stand-alone mode SDCs, chain definition, spare-cell list), each read back by the tool that uses it; `make views-fault` shows every read-back failing on a spoilt copy |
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

`signoff/pending` is empty. Sign-off and every own check pass on r14, the
layout of this RTL.

- r14's layout is an ECO of r13's global route. A rebuild of this RTL from an
  empty folder (`make -k -j2 signoff` with no ECO) has not been run; on this
  machine it takes about 10 h 36 min of running (r13).
- Run r14 was stopped once, after its GDS, when a working session ended, and
  started again in the same folder from a new clone; its sign-off and own
  checks ran in the second make, and no stage was built again.

- Run r13 was one make from an empty folder, but it was stopped after the
  detailed route, when the working session ended, and started again in the
  same folder; its sign-off waited for the own checks to free a job. A
  single uninterrupted run of this commit has not been made, nor of the
  release commit (r11 was restarted twice).
- On this machine a rebuild from an empty folder with sign-off took 10 h 36
  min of running (r13; the detailed route alone 4 h 18 min at 12 threads),
  more than one working session, against 5 h 6 min for r11 on a faster
  machine.
- Two rebuilds (r11 and r12) are byte-identical from the floorplan through
  the clock tree and give the same global-route guides, but their databases
  differ in the access-point lists of pin access, and r12's detailed route
  was not run, since two detailed routes do not fit in memory side by side.
  r13's stages were not repeated.
- The ECO's summary after its hold swaps reads about -1,400 ps of setup that
  no path has (design review DR47; -1,384.6 ps on r13); why OpenSTA keeps
  the stale figure was not traced.
- The clock hooks name some nets after their driving instance; the ECO stage
  renames them (536 before the routed ECO on r13). The hooks themselves are
  not changed.
- The RTLs of aa05283 and 8b1b8c3 are not released: release 1.1 keeps the
  RTL of 5372191, and release 1.2 is deferred.

## Known weaknesses

- Sign-off's setup margin is +5.0 ps (r14, lane 0's scatter end step at SS)
  and its hold margin +4.4 ps at FF (a scan hop): thin margins, held by
  threshold and clock swaps on the routed block. On r14 the routed block
  started 65 ps short of setup in the ECO's view (r13: 83 ps; -39.2 ps at
  r13's global route), and 998 cells changed flavour to close it.
- Utilization after routing is 56.5% of the core (r14) against the 53% at
  which the outline was fixed (clock tree, hold and repair buffers added
  after synthesis).
- CI is over the 20-minute aim: the CI machine took 3,224 s for 12458ac
  (1,676 s for 055fb57), and a local run 3,593 s for b73f547 on 15 cores
  (ci14).
- The four-state reset check elaborates the RTL with Yosys first, because
  Icarus Verilog does not read the RTL's packed-array parameters and
  concurrent assertions.
- The scan-enable tree is built on the global placement, but its buffers are
  not counted when the die is sized.
- Several strips have no flop within 25 um of their scan pins, so the stitch
  draws up to three end flops of such a chain towards its pins, which costs
  some of them slack.
- 1,960 lockup latches on r14 and r13 (6.6% of the 29,819 scan flops; 1,845 on
  r11, 1,837 on eco10, 1,973 on eco9), because chains cross region borders
  as well as clock groups.
- Synthesis merges identical registers unless they carry a keep attribute,
  as the per-lane merge-flag copies do. The scatter stall and the divisors
  still drive every lane from one register each.
- A four-state simulation cannot show the `clk`-side request synchronizer
  known after `rst_n` alone (DR22): it has no reset of its own (DR50) and is
  known once the TAP's request is, and without `tap_trst_n` the TAP's test
  mode, and with it the `clk` domain's reset, is unknown too.
- The kit's fast-corner SIMPLE RVT Liberty is a 2025 characterization,
  named `asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407` inside, linked under the 2020
  file name that the other corners keep. It has the same cells, pins and
  conditional arcs as SS and TT, but seven RVT cells (HAxp5, XNOR2xp5,
  XNOR2x1, XNOR2x2, XOR2xp5, XOR2x1 and XOR2x2) carry one more unconditional
  arc per input. The flow times both corners in one session and drops these
  arcs with warning STA-1111. Sign-off times FF on its own and keeps them, so
  it can read up to about 6 ps less hold through an RVT XNOR2x2 than the ECO
  does (20.4 ps against 15.5 ps for one arc in a two-cell test). The eco10
  netlist holds 11,000 RVT XNOR2x2 and 4,533 RVT XOR2x2 and none of the other
  five. On so10 the worst FF hold path through one of them is
  `product_low[8]` at +15.6 ps, and the worst hold path overall (+5.3 ps) is a
  scan hop with no logic.
- Two mutants survive, and no test written from the specification can catch
  them (runs/mutant-survivors.rst).
- Synthesis, floorplan and global placement follow one another in CI
  (runs/ci-time.rst).
- The two SRAM wrappers repeat each other apart from their width.
- The net renaming stands in all three ECO scripts (`flow/eco_route.tcl`,
  `flow/eco.tcl`, `flow/eco_apply.tcl`) and the extraction procedure in the
  first two, and `flow/eco_dr50.tcl` repeats the first one's library
  preamble; moving them into one file changes the stamp of the routed ECO
  and reruns it.
- The ECO mends hold and setup by threshold and clock swaps only. Should its
  guard still find a net to split for slew, it routes the whole block again
  (1 h 47 min at 12 threads on eco10), since routing only the changed nets
  over the kept wires did not converge (runs/eco-route-rb5.rst).
- From one clock-tree database the global route repeats its guides and its
  netlist at 8 threads, but the access-point lists that pin access writes
  into the database differ from run to run (runs/release-1.1.rst). Whether
  the detailed route repeats from two such databases was not run.
- The ECO's summary after its hold swaps reads about -1,400 ps of setup on
  every run since eco3 (-1,431.6 ps on r11, -1,384.6 ps on r13), while the path report of the
  same moment finds every group's worst path met. The summary is stale after
  swaps made in the database itself (design review DR47); why OpenSTA keeps
  it was not traced.
- The SRAM models are abstract and typical-only, so every RAM figure (timing,
  power, drop, area) is an estimate.
- In the `clk`-domain reset `ahb_hreadyout` can be low, for one wait state
  and the first ERROR cycle, where a NONSEQ or SEQ data phase is in progress
  (DR49). AHB-Lite asks HREADYOUT to be high while the bus itself is in
  reset; where the bus shares `rst_n` this happens only for a transfer held
  in the address register when the reset asserted.
- In r14's layout the AND2 of the first request-synchronizer stage and the
  NOR2 of the second take one net on both inputs, so they serve as a buffer
  and an inverter where a new synthesis of this RTL has none
  (`flow/eco_dr50.tcl`). Their delay stays in the crossing and in the
  synchronizer's stage-to-stage path, which sign-off times.
- The `clk` side keeps a TAP request that it has taken acknowledged through
  the `clk`-domain reset (DR50). A TAP that has lost its own state in that
  time, or a request that the TAP lowered and raised again inside the reset,
  is handled by the four-phase handshake as the interface specification
  says; a run that the reset stops is not run again, and MBIST_STATUS reads 0
  after it, so a boot controller must request the BIST again after such a
  reset if it needs the result.
- The bench's power-up gives `tap_trst_n` a falling edge 10 ps in, since a
  simulator applies the TAP's asynchronous reset only on an edge; from a
  random start at 0 a random TAP request otherwise started a run after the
  `clk` reset (seed 12), which in silicon the low level prevents.
