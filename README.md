# Belluno-DOG particle filter (`dogpf`)

`dogpf` is the particle filter of the dynamic occupancy grid in a stereo-camera
ADAS ECU. It takes one tile of the grid at a time from the memory fabric,
predicts every particle with motion and noise, weights it by the likelihood of
its cell, sorts the tile by cell and resamples it with an exact systematic comb.
It streams the resampled particles and the occupancy of every cell east. The
block runs at 1.066 GHz in ASAP7 with 12 SRAM macros, full scan, March C-
memory BIST, an IEEE 1149.1 TAP and AHB-Lite control.

![Placed layout](runs/layout-place.png)

The picture is the placed database of the flow at commit 980b13d, with the
scan chains stitched (`scripts/layout_picture.py`). Macros are dark grey along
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
| memory BIST through the TAP, netlist | all 12 macros pass, under 20,000 clk cycles | failed on the clock-tree netlist of run fullpass1 (RAM clocks below the lane gates; the hook is fixed); 2,857 cycles with all macros passing on a copy with the RAM clocks on `clk` | runs/mbist-tap-cts.rst |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | sign-off mutants, commit 980b13d |
| coverage | 90% of lines and branches | 99.3% of lines, 98.3% of branches | sign-off coverage, commit 980b13d |
| size | about 50,000 instances (estimate); sign-off allows 150,000 | 162,295 synthesized at 32 cells with clock gating, 148,130 at sign-off's count without buffers and ties | run integ3 |
| utilization, aspect | 53%, 1.6:1 | 53.7% placed, 55.7% after the clock tree; 341.7 x 213.6 um, 1.600:1 | runs scan2, cts3 |
| placed WNS at SS (flow constraints) | no worse than -47 ps | -109.6 ps, TNS -14.7 ns (missed); -80.5 ps, TNS -8.0 ns in run timing2-place1 | run timing2-place2, commit f7b9c74, runs/timing-placed.rst |
| chain balance, hop length | 2%, 25 um | 1,848 to 1,849 flops, worst hop 20.3 um, 1,338 lockup latches (placed) | run scan2, runs/scan-stitch.rst |
| scan shift simulation | all 16 chains | passes on the placed netlist; not run on a routed one | run scan2 |
| SLVT share | at most 25% of instances | 6.8% | run cts3, after the clock tree |
| hold buffers | at most 8% of cell area | 1.45% (5,603 buffers) | run cts3, after the clock tree |
| setup after the clock tree, flow constraints | met | -74.4 ps, TNS -106.6 ns, hold +10 ps at the margin | run cts3 |
| clock skew (own target) | at most 75 ps | 154 ps slow, 109 ps fast (missed); insertion 600 ps slow | run cts3, after the clock tree |
| RAM clock lead (own target) | 20 to 80 ps ahead of the driving flops | 16.5 to 110.6 ps, 5 of 12 outside; every RAM on the ungated tree | run cts3 |
| setup and hold, all modes and corners | met | not run (no routed database) | |
| static IR drop | 2.4% of the supply at full-rate power | 1.33% VDD, 1.83% VSS (placed estimate) | `scripts/ir_estimate.tcl`, commit d671e40 |
| constraints in every mode | `signoff run --early` passes | SIGNOFF PARTIAL, sdc, constrained, exceptions and taps pass | placed database of the stitch on the legal placement (run scan2) |

The block is not signed off, and no complete sign-off run has been made:
detailed routing of the flat block did not finish on this machine (see
below). Every open item stands in `signoff/pending` with its figure or reason.

## Using the repository

The project needs these installed tools: the `signoff` command (the project's
sign-off; only SIGNOFF PASS is signed off), OpenROAD and OpenROAD-flow-scripts
with the asap7 platform in `$FLOW_HOME`, Yosys with `read_slang`, Verilator,
Icarus Verilog and Python 3.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, mutants and coverage through `signoff`, the four-state reset simulation, the flow through placement with its checks, and `signoff run --early` on the placed database |
| `make function` | `signoff run signoff/dogpf.toml --only lock,design,bench,mutants,coverage` |
| `make xcheck` | four-state Icarus simulation of the RTL: no control output unknown after reset, and the same check failing on a copy with one reset removed |
| `make synth`, `make floorplan`, `make place` | flow stages; each reruns when its inputs' content changes |
| `make ci-flow` | placement plus `scripts/check_flow.tcl`, `scripts/check_floorplan.tcl` and the chain check |
| `make early` | `signoff run --early` on the placed database, all five modes |
| `make cts`, `make grt`, `make route`, `make final`, `make gds` | layout stages after placement (settings in `flow/layout.mk`) |
| `make mbist-tap`, `make mbist-tap-fault` | memory BIST through the TAP on a netlist, and the same run rejecting a planted RAM fault |
| `make scan-chains`, `make scan-shift` | chain definition and check, and shift simulation through all 16 chains; the `-fault` targets show each failing on a bad input |
| `make layout-figures`, `make clock-tree` | SLVT share, hold-buffer area and outline; skew, insertion delay and RAM clocks |
| `make -k signoff` | everything to GDS, then `signoff run` and every own check |
| `make views` | hand-off GDS, netlist, SPEF, LEF, Liberty per corner, SDCs and chain definition |
| `make cases` | regenerates `tests/cases` from the reference model |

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
| `doc/` | specification, interface and design review |
| `runs/` | run table and run records |

## Open work

- The size is about 3.6 times the estimate. The cell table and the dividers
  dominate (runs/trial-synthesis.rst).
- Placed timing misses the clock by about 75 ps, in the shared divisor
  registers of the dividers, AHB-Lite read data and the scatter stall.
- Detailed routing of the flat block needs more than the 48 GB of this
  machine: 46.7 GB at 60% of the first iteration, when the kernel ended it
  (runs/first-full-pass.rst). The routed database, GDS, the complete sign-off
  run, the routed shift and BIST simulations and the hand-off views therefore
  do not exist yet. `make signoff` and `make views` are written but have not
  run to the end.
- Clock skew is about twice the project's own target of 75 ps (154 ps at SS).
- The RAM clock pins miss their lead of 50 ps ahead of their driving flops:
  after the clock tree five of twelve lie outside 20 to 80 ps. On the merged RTL, hold repair at the arrival
  buffers' inputs once added 12,968 buffers and legalization failed after the
  clock tree; with the RAMs moved up their branches it took 5,603 (runs
  cts2 and cts3, runs/merged-rtl-layout.rst). The RAMs need a clock buffer of
  their own.
- RTL freeze is not declared, because placed timing and size still call for RTL changes.

## Known weaknesses

- The AHB-Lite address-phase register has no reset, as the specification
  requires. A random power-up transfer with `ahb_hready` looped from
  `ahb_hreadyout` would complete after reset.
- The clk-side synchronizer of the TAP's BIST request has no reset, so a
  four-state simulation that never pulses `tap_trst_n` sees it unknown.
- The TAP's BIST request rises at the rising tck edge that leaves Update-DR,
  not in Update-DR itself.
- The four-state reset check elaborates the RTL with Yosys first, because
  Icarus Verilog does not read the RTL's packed-array parameters and
  concurrent assertions.
- The scan-enable tree is built at the scan swap in name order, not by
  placement, and its buffers are not counted when the die is sized.
- Scan flops are kept out of resizing, because resizing them stalled placement.
- Several strips have no flop within 25 um of their scan pins, so the stitch
  draws up to three end flops of such a chain towards its pins (25 flops, up
  to about 34 um), which costs some of them up to 59 ps of slack.
- 1,274 lockup latches (4.7% of the scan flops), because the lane, core and
  root clock groups are mixed in every strip.
- Synthesis merges identical registers, so per-lane copies of the scatter
  stall and the divisors cannot be written in flat RTL.
- The kit's fast-corner SIMPLE RVT library names itself with another date
  (STA-1111), so a few fast-corner arcs do not match the slow-corner cells.
- Mutant survivors: the core and lane-2 clock-gate enables held open (power
  only), a weight product bit and an early running-weight load, and a lost
  reset of the occupancy output register.
- `make ci` takes about 45 minutes at this size, over the 20-minute aim.
- The two SRAM wrappers repeat each other apart from their width.
