# FLOW
FLOW_HOME ?= /opt/orfs/flow
WORK_HOME ?= $(CURDIR)/build/flow
NUM_CORES ?= 8
RESULTS   := $(WORK_HOME)/results/asap7/dogpf/base
# The ECO on the routed block writes a flow variant of its own, which the finishing steps and every
# check after routing read.
ECO       := $(WORK_HOME)/results/asap7/dogpf/eco
LOGS      := $(WORK_HOME)/logs/asap7/dogpf/base
STAMPS    := $(WORK_HOME)/stamps

# The platform overwrites DONT_USE_CELLS, so it is given here. DFFHQx4 has no scan twin. The scan
# flops are free for sizing. No mapper takes an SDF cell for a plain flop, and the resizer swaps an
# SDFH only for another SDFH.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

# Each stage hands several ORFS goals to one make, which must run them in order. Under `make -j2` a
# sub-make joins the caller's job server and started do-1_synth beside a Yosys run that had not yet
# written its netlist, so the ORFS make is always serial.
ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK_HOME) \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)" $(FLOW_ARGS)

# Stages from the clock tree on read flow/layout.mk, which includes the placement settings, so that
# a change there leaves synthesis and placement alone.
LAYOUT_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/layout.mk WORK_HOME=$(WORK_HOME) \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)" $(FLOW_ARGS)

# ROUTE_CORES pins the router's thread count, so that a route repeats exactly. Memory does not
# follow the thread count but the router's batch of workers, which flow/route_pre.tcl shrinks by
# doubling the router's tiles: 32.9 GB against 47.7 GB in the first iteration on route3's block
# (runs/route-memory.rst).
ROUTE_CORES ?= 12
ROUTE_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/layout.mk WORK_HOME=$(WORK_HOME) \
	NUM_CORES=$(ROUTE_CORES) DONT_USE_CELLS="$(DONT_USE)" $(FLOW_ARGS)

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILES := $(wildcard constraints/*.sdc)

# design.json gives synthesis only its file list, whose files are digested themselves, so a change
# of the testbench's entries there leaves synthesis alone.
SYNTH_INPUTS     := $(RTL_FILES) $(SDC_FILES) flow/config.mk flow/synth_gating.tcl
FLOORPLAN_INPUTS := flow/floorplan.tcl flow/scan_swap.tcl flow/pins.tcl flow/macros.tcl flow/pdn.tcl flow/bumps.tcl
PLACE_INPUTS     := flow/config.mk flow/connect_supplies.tcl flow/scan_enable.tcl flow/scan_stitch.tcl flow/detail_place_post.tcl \
                    flow/clock_regions.tcl flow/clock_grid.tcl flow/spare_cells.tcl
CTS_INPUTS       := flow/layout.mk flow/cts_pre.tcl flow/cts_post.tcl flow/clock_grid.tcl
FINISH_INPUTS    := flow/layout.mk flow/final_pre.tcl
ECO_INPUTS       := flow/layout.mk flow/eco.tcl flow/eco_apply.tcl flow/eco_pins.tcl
ECO_ROUTE_INPUTS := flow/layout.mk flow/eco_route.tcl flow/route_pre.tcl
GRT_INPUTS       := flow/grt_pre.tcl
ROUTE_INPUTS     := flow/route_pre.tcl

.PHONY: synth floorplan place cts grt route eco final gds power-sources signoff signoff-run final-chains final-shift layout-figures layout-figures-fault \
	clock-tree clock-tree-fault views ci-flow ci-place ci-chains check-flow check-floorplan early ir-estimate ir-grid \
	scan-chains scan-chains-fault scan-shift scan-shift-fault final-mbist mbist-tap mbist-tap-fault \
	function xcheck cases ci picture FORCE

synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb
cts: $(RESULTS)/4_cts.odb
grt: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_route.odb
eco: $(ECO)/5_route.odb
final: $(ECO)/6_final.odb
gds: $(ECO)/6_final.gds

# CONTENT STAMPS
# A stamp is rewritten only when the digest of its inputs changes, so a stage
# reruns on a change of content and never on a touched date alone. Each make
# writes its digest to a file of its own: the own checks of `make -j2 signoff`
# run sub-makes side by side, and with one shared temporary file one of them
# once moved an unchanged digest over its stamp and rebuilt synthesis.
$(STAMPS)/%.sha: FORCE
	@mkdir -p $(STAMPS)
	@tmp=$@.$$$$.new; cat $(STAMP_INPUTS) | sha1sum > $$tmp; \
		if cmp -s $$tmp $@; then rm -f $$tmp; else mv -f $$tmp $@; fi

$(STAMPS)/synth.sha: STAMP_INPUTS = $(SYNTH_INPUTS)
$(STAMPS)/floorplan.sha: STAMP_INPUTS = $(FLOORPLAN_INPUTS)
$(STAMPS)/place.sha: STAMP_INPUTS = $(PLACE_INPUTS)
$(STAMPS)/cts.sha: STAMP_INPUTS = $(CTS_INPUTS)
$(STAMPS)/finish.sha: STAMP_INPUTS = $(FINISH_INPUTS)
$(STAMPS)/eco.sha: STAMP_INPUTS = $(ECO_INPUTS)
$(STAMPS)/eco_route.sha: STAMP_INPUTS = $(ECO_ROUTE_INPUTS)
$(STAMPS)/grt.sha: STAMP_INPUTS = $(GRT_INPUTS)
$(STAMPS)/route.sha: STAMP_INPUTS = $(ROUTE_INPUTS)

# STAGES
$(RESULTS)/1_synth.odb: $(STAMPS)/synth.sha
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(STAMPS)/floorplan.sha
	$(ORFS) do-floorplan

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb $(STAMPS)/place.sha
	$(ORFS) do-place

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(STAMPS)/cts.sha
	$(LAYOUT_ORFS) do-cts

# FUNCTIONAL ECO DR50 (ECO_DR50=1, outside the build and CI)
# A build folder that holds the flow of commit 0be660e (RTL aa05283, run r13) through the global
# route, with that global route and its constraints saved as DR50_BASE and DR50_SDC, takes the TAP
# request handshake of DR50 by a netlist change of three cells on the global route
# (flow/eco_dr50.tcl), which reads the register names of this RTL's synthesis (variant dr50).
# Every later stage is the build's own: detailed route, routed ECO, GDS, sign-off against the dr50
# synthesis and every own check:
#   make -k -j2 signoff ECO_DR50=1
# The stages up to the global route are then taken as they stand and not rebuilt.
DR50_BASE  ?= $(RESULTS)/5_1_grt_aa05283.odb
DR50_SDC   ?= $(RESULTS)/5_1_grt_aa05283.sdc
DR50_SYNTH := $(WORK_HOME)/results/asap7/dogpf/dr50/1_2_yosys.v
$(STAMPS)/eco_dr50.sha: STAMP_INPUTS = flow/eco_dr50.tcl

$(DR50_SYNTH): $(STAMPS)/synth.sha
	$(ORFS) FLOW_VARIANT=dr50 do-yosys-canonicalize do-yosys

ifeq ($(ECO_DR50),1)
$(RESULTS)/5_1_grt.odb: $(DR50_BASE) $(DR50_SDC) $(DR50_SYNTH) $(STAMPS)/eco_dr50.sha
	$(LAYOUT_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_dr50.tcl ECO_INPUT_ODB=$(DR50_BASE) \
		ECO_INPUT_SDC=$(DR50_SDC) ECO_SYNTH_NETLIST=$(DR50_SYNTH) ECO_OUTPUT_ODB=$@.new \
		ECO_OUTPUT_SDC=$(RESULTS)/5_1_grt.sdc RUN_LOG_NAME_STEM=5_1_eco_dr50
	grep -q "ECO DR50: applied" $(LOGS)/5_1_eco_dr50.log
	mv $@.new $@
else
$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(STAMPS)/grt.sha
	$(LAYOUT_ORFS) do-5_1_grt
endif

$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb $(STAMPS)/route.sha
	$(ROUTE_ORFS) PRE_DETAIL_ROUTE_TCL=$(CURDIR)/flow/route_pre.tcl do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# ECO, in two steps on the routed block:
# 1. flow/eco_route.tcl splits data nets whose routed wire fails the slew limit ("select" extracts
#    and plans) and routes the block again from its guides ("apply", at ROUTE_CORES threads as the
#    route stage, so that it repeats); with no net to split it takes the routed database as it is.
# 2. threshold-voltage swaps on the extracted block, for clock skew, setup, hold and slew, with no
#    cell moved and no wire changed (flow/eco.tcl, which holds the margins), applied by
#    flow/eco_apply.tcl.
$(ECO)/5_3_eco_route.odb: $(RESULTS)/5_route.odb $(STAMPS)/eco_route.sha
	mkdir -p $(ECO)
	cp $(RESULTS)/5_route.sdc $(ECO)/5_route.sdc
	$(ROUTE_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl ECO_ROUTE_STEP=select ECO_INPUT_ODB=$< \
		ECO_INPUT_SDC=$(RESULTS)/5_route.sdc ECO_OUTPUT_ODB=$@ ECO_ROUTE_PLAN=$(ECO)/eco_route_plan.txt \
		RUN_LOG_NAME_STEM=5_3_eco_route_select
	$(ROUTE_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl ECO_ROUTE_STEP=apply ECO_INPUT_ODB=$< \
		ECO_INPUT_SDC=$(RESULTS)/5_route.sdc ECO_OUTPUT_ODB=$@.new ECO_ROUTE_PLAN=$(ECO)/eco_route_plan.txt \
		RUN_LOG_NAME_STEM=5_3_eco_route_apply
	mv $@.new $@

$(ECO)/5_route.odb: $(ECO)/5_3_eco_route.odb $(STAMPS)/eco.sha
	$(LAYOUT_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl ECO_INPUT_ODB=$< \
		ECO_INPUT_SDC=$(RESULTS)/5_route.sdc ECO_SWAP_LIST=$(ECO)/eco_swaps.txt RUN_LOG_NAME_STEM=5_4_eco
	$(LAYOUT_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/eco_apply.tcl ECO_INPUT_ODB=$< \
		ECO_SWAP_LIST=$(ECO)/eco_swaps.txt ECO_OUTPUT_ODB=$(ECO)/5_route.odb.new RUN_LOG_NAME_STEM=5_5_eco_apply
	mv $(ECO)/5_route.odb.new $@

$(ECO)/6_final.odb: $(ECO)/5_route.odb $(STAMPS)/finish.sha
	$(LAYOUT_ORFS) FLOW_VARIANT=eco do-finish

$(ECO)/6_final.gds: $(ECO)/6_final.odb
	$(LAYOUT_ORFS) FLOW_VARIANT=eco do-gds

# FLOW CHECKS
# CI places only as far as global placement. scripts/ci_stitch.tcl legalizes that placement and runs
# the flow's detailed-placement hook on it (clock-gate regions, chains, supplies), so the checks
# below judge the stitch without placement repair. make place and the later stages are unaffected.
CI_GP_ODB := $(RESULTS)/3_3_place_gp.odb
CI_ODB    := $(CURDIR)/build/ci/placed.odb

$(CI_GP_ODB): $(RESULTS)/2_floorplan.odb $(STAMPS)/place.sha
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(CI_ODB): $(CI_GP_ODB) scripts/ci_stitch.tcl
	@mkdir -p $(dir $@)
	rm -f $@
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/ci_stitch.tcl CI_ODB=$@ RUN_LOG_NAME_STEM=ci_stitch
	grep -q "^CI PLACEMENT WRITTEN" $(LOGS)/ci_stitch.log
	test -s $@

# check_flow fails on a constraint that matches nothing, an unconstrained
# endpoint, an illegal macro or an unconnected supply; check_floorplan holds the
# placed design to the floorplan and scan targets.
check-flow: $(CI_ODB)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_flow.tcl CHECK_ODB=$< RUN_LOG_NAME_STEM=check_flow
	grep -q "^CI FLOW CHECK PASSED" $(LOGS)/check_flow.log

check-floorplan: $(CI_ODB)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl CHECK_ODB=$< RUN_LOG_NAME_STEM=check_floorplan
	grep -q "^FLOORPLAN CHECK PASSED" $(LOGS)/check_floorplan.log

ci-chains: $(CI_ODB)
	$(MAKE) scan-chains CHAIN_ODB=$< CHAIN_FILE=$(CURDIR)/build/ci/dogpf.chains

ci-flow: check-flow check-floorplan ci-chains

# SCAN CHAINS
# scan-chains traces every chain of CHAIN_ODB and writes the chain definition. scan-chains-fault
# runs the same check on a copy with one stitching fault (CHAIN_FAULT is swap, lockup or branch),
# and passes only if the check rejects it with the line that the fault script expects. The branch
# fault takes out a lockup latch between two clock groups of the built tree.
CHAIN_ODB   ?= $(RESULTS)/3_place.odb
CHAIN_FILE  ?= $(CURDIR)/build/scan/dogpf.chains
CHAIN_FAULT ?= swap
FAULT_STEM   = $(CURDIR)/build/scan/fault_$(CHAIN_FAULT)

scan-chains: $(CHAIN_ODB)
	@mkdir -p $(dir $(CHAIN_FILE))
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/scan_chains.tcl CHAIN_ODB=$(abspath $<) CHAIN_FILE=$(CHAIN_FILE) RUN_LOG_NAME_STEM=scan_chains
	grep -q "^SCAN CHAIN CHECK PASSED" $(LOGS)/scan_chains.log

scan-chains-fault: $(CHAIN_ODB)
	@mkdir -p build/scan
	rm -f $(FAULT_STEM).expect
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/scan_fault.tcl CHAIN_ODB=$(abspath $<) CHAIN_FAULT=$(CHAIN_FAULT) \
		FAULT_ODB=$(FAULT_STEM).odb FAULT_EXPECT=$(FAULT_STEM).expect RUN_LOG_NAME_STEM=scan_fault_$(CHAIN_FAULT)
	! $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/scan_chains.tcl CHAIN_ODB=$(FAULT_STEM).odb \
		CHAIN_FILE=$(FAULT_STEM).chains RUN_LOG_NAME_STEM=scan_chains_fault_$(CHAIN_FAULT)
	grep -q "^SCAN CHAIN CHECK FAILED" $(LOGS)/scan_chains_fault_$(CHAIN_FAULT).log
	grep -qF -f $(FAULT_STEM).expect $(LOGS)/scan_chains_fault_$(CHAIN_FAULT).log

# LAYOUT FIGURES
# Checks of the final database that sign-off does not make: SLVT share, hold-buffer area and
# outline, then skew, insertion delay and the RAM clock lead on the extracted parasitics.
layout-figures: $(ECO)/6_final.odb
	$(LAYOUT_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/layout_figures.tcl CHECK_ODB=$< RUN_LOG_NAME_STEM=layout_figures
	grep -q "^LAYOUT FIGURES PASSED" $(LOGS)/layout_figures.log

clock-tree: $(ECO)/6_final.odb
	$(LAYOUT_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clock_tree.tcl CHECK_ODB=$< CHECK_SPEF=$(ECO)/6_final.spef \
		RUN_LOG_NAME_STEM=clock_tree
	grep -q "^CLOCK TREE CHECK PASSED" $(LOGS)/clock_tree.log

# The -fault targets run each check again on a copy spoilt in memory (the scripts' BAD INPUT
# sections), and pass only if the check then fails.
layout-figures-fault: $(ECO)/6_final.odb
	! FIGURES_NEGATIVE=1 $(LAYOUT_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/layout_figures.tcl CHECK_ODB=$< \
		RUN_LOG_NAME_STEM=layout_figures_fault
	grep -q "^LAYOUT FIGURES FAILED: 4 checks" $(LOGS)/layout_figures_fault.log

clock-tree-fault: $(ECO)/6_final.odb
	! CLOCK_NEGATIVE=1 $(LAYOUT_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clock_tree.tcl CHECK_ODB=$< \
		CHECK_SPEF=$(ECO)/6_final.spef RUN_LOG_NAME_STEM=clock_tree_fault
	grep -q "^CLOCK TREE CHECK FAILED" $(LOGS)/clock_tree_fault.log

# POWER SOURCES
# Sign-off feeds the drop analysis at the bump pins of the floorplan. The generated file is committed,
# and this target writes it again from the floorplan's database.
power-sources: $(RESULTS)/2_floorplan.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/power_sources.tcl CHECK_ODB=$< SOURCES_FILE=$(CURDIR)/signoff/dogpf.power.toml \
		RUN_LOG_NAME_STEM=power_sources

# SIGN-OFF
# Rebuilds the layout as far as needed, then runs sign-off and every own check. Run it with -k, so
# that one failing check leaves the others to run.
signoff: signoff-run final-chains final-shift final-mbist layout-figures layout-figures-fault clock-tree \
	clock-tree-fault xcheck

# --record writes this run's main figures to runs/signoff.csv, which the record check of later runs
# compares against; the file is committed from the run that made it.
signoff-run: $(ECO)/6_final.gds
	signoff run signoff/dogpf.toml --record --out build/signoff $(if $(filter 1,$(ECO_DR50)),-D synth=dr50)

# The final checks run each own check on the routed database and then on its spoilt copy.
final-chains: $(ECO)/6_final.odb
	$(MAKE) scan-chains scan-chains-fault CHAIN_ODB=$< CHAIN_FILE=$(CURDIR)/build/scan/dogpf.chains
	$(MAKE) scan-chains-fault CHAIN_ODB=$< CHAIN_FAULT=branch

final-shift: $(ECO)/6_final.odb
	$(MAKE) scan-shift-fault CHAIN_ODB=$< CHAIN_FILE=$(CURDIR)/build/scan/dogpf.chains

final-mbist: $(ECO)/6_final.odb
	$(MAKE) mbist-tap-fault MBIST_ODB=$<

# SHIFT SIMULATION
# scan-shift writes the netlist of CHAIN_ODB with cell models from the Liberty and shifts a stream
# through every chain of the chain definition. scan-shift-fault runs it again with chain 0 one
# flop longer than traced, and passes only if the simulation rejects it.
SHIFT_DIR := $(CURDIR)/build/scan/shift
SHIFT_TB  := tb/scan/scan_shift_tb.sv tb/scan/scan_cells.sv

scan-shift: scan-chains
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/scan_netlist.tcl CHAIN_ODB=$(abspath $(CHAIN_ODB)) SHIFT_DIR=$(SHIFT_DIR) RUN_LOG_NAME_STEM=scan_netlist
	verilator --binary --timing -j $(NUM_CORES) -CFLAGS -O1 -Wno-fatal -Wno-lint -Wno-style --top-module scan_shift_tb \
		-Mdir $(SHIFT_DIR)/obj $(SHIFT_TB) $(SHIFT_DIR)/cells.v $(SHIFT_DIR)/dogpf.v > $(SHIFT_DIR)/verilator.log
	$(SHIFT_DIR)/obj/Vscan_shift_tb +chains=$(CHAIN_FILE) | tee $(SHIFT_DIR)/shift.log
	grep -q "^SCAN SHIFT PASSED" $(SHIFT_DIR)/shift.log

scan-shift-fault: scan-shift
	awk '$$1 == "chain" && $$2 == 0 { $$8 = $$8 + 1 } { print }' $(CHAIN_FILE) > $(SHIFT_DIR)/fault.chains
	! $(SHIFT_DIR)/obj/Vscan_shift_tb +chains=$(SHIFT_DIR)/fault.chains > $(SHIFT_DIR)/shift_fault.log
	cat $(SHIFT_DIR)/shift_fault.log
	grep -q "^SCAN SHIFT FAILED" $(SHIFT_DIR)/shift_fault.log

# MEMORY BIST SIMULATION
# mbist-tap writes the netlist of MBIST_ODB with the behavioural RAM models, starts March C- with
# an Update-DR of MBIST_CTRL and polls MBIST_STATUS through the TAP until done. mbist-tap-fault
# runs it again with a stuck-at bit planted in MBIST_FAULT, and passes only if that macro alone fails.
MBIST_ODB   ?= $(ECO)/6_final.odb
MBIST_DIR   ?= $(CURDIR)/build/mbist
MBIST_FAULT ?= u_ram_s0_0
MBIST_TB    := tb/dogpf_tb_pkg.sv tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv \
	tb/mbist/mbist_cells.sv tb/mbist/mbist_tap_tb.sv

# The simulation starts from random flop and latch contents, so that only the two resets bring the
# block to a known state.
mbist-tap: $(MBIST_ODB)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/scan_netlist.tcl CHAIN_ODB=$(abspath $<) SHIFT_DIR=$(MBIST_DIR) RUN_LOG_NAME_STEM=mbist_netlist
	verilator --binary --timing --timescale 1ns/1ps -j $(NUM_CORES) -CFLAGS -O1 -Wno-fatal -Wno-lint -Wno-style \
		--top-module mbist_tap_tb -Mdir $(MBIST_DIR)/obj $(MBIST_TB) $(MBIST_DIR)/cells.v $(MBIST_DIR)/dogpf.v \
		> $(MBIST_DIR)/verilator.log
	$(MBIST_DIR)/obj/Vmbist_tap_tb +verilator+rand+reset+2 | tee $(MBIST_DIR)/mbist.log
	grep -q "^MBIST TAP PASSED" $(MBIST_DIR)/mbist.log

mbist-tap-fault: mbist-tap
	! $(MBIST_DIR)/obj/Vmbist_tap_tb +verilator+rand+reset+2 +fault=$(MBIST_FAULT) > $(MBIST_DIR)/mbist_fault.log
	cat $(MBIST_DIR)/mbist_fault.log
	grep -q "^MBIST TAP FAILED" $(MBIST_DIR)/mbist_fault.log
	test "$$(grep -c '^FAIL' $(MBIST_DIR)/mbist_fault.log)" = 1
	grep -q "^FAIL macro $(MBIST_FAULT) " $(MBIST_DIR)/mbist_fault.log

# HAND-OFF VIEWS
# Every view comes from the database that sign-off reads, the ECO variant, and is read back by the
# tool that will use it. Each timing model is written in a session of its own, because with both
# corners loaded the fast model takes the slow corner's clock-to-output and hides hold misses at
# the next level. Sign-off extracts once and times SS, TT and FF on that one SPEF.
VIEWS         := $(CURDIR)/build/views
VIEWS_CORES   ?= 4
VIEWS_MODELS  := func_SS func_TT func_FF shift_SS shift_FF
VIEWS_MODES   := func shift capture mbist tap
VIEWS_CORNERS := SS TT FF
VIEWS_SDC     := $(addprefix $(VIEWS)/constraints/,$(notdir $(filter-out %_flow.sdc,$(SDC_FILES))))
VIEWS_REFERENCES := $(foreach mode,$(VIEWS_MODES),$(VIEWS_CORNERS:%=$(VIEWS)/scratch/dogpf_$(mode)_%.references))
VIEWS_FILES   := $(VIEWS)/dogpf.gds $(VIEWS)/dogpf.lef $(VIEWS)/dogpf.v $(VIEWS)/dogpf_physical.v \
	$(VIEWS)/dogpf.spef $(VIEWS_MODELS:%=$(VIEWS)/dogpf_%.lib) $(VIEWS_SDC) $(VIEWS)/dogpf.chains $(VIEWS)/dogpf.spares
VIEWS_LOGS    := $(addprefix $(LOGS)/views_,chains.log spares.log check_layout.log check_gds.log \
	$(VIEWS_MODELS:%=check_%.log) $(foreach mode,$(VIEWS_MODES),$(VIEWS_CORNERS:%=check_sdc_$(mode)_%.log)))
VIEWS_RUN      = $(LAYOUT_ORFS) NUM_CORES=$(VIEWS_CORES) run VIEWS_DIR=$(VIEWS)

.PHONY: views-check-layout views-check-gds views-check-liberty views-check-sdc views-fault

views: $(VIEWS_FILES) views-check-layout views-check-gds views-check-liberty views-check-sdc
	grep -h -E "^(PASS|FAIL|NOTE|BUDGET|VIEWS|SCAN) " $(VIEWS_LOGS) > $(VIEWS)/readback.txt
	cat $(VIEWS)/readback.txt

$(VIEWS)/dogpf.gds: $(ECO)/6_final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

# do-finish extracts the final database into 6_final.spef beside it.
$(VIEWS)/dogpf.spef: $(ECO)/6_final.odb
	@mkdir -p $(VIEWS)
	cp $(ECO)/6_final.spef $@

$(VIEWS)/dogpf.lef $(VIEWS)/dogpf.v $(VIEWS)/dogpf_physical.v &: $(ECO)/6_final.odb scripts/views_layout.tcl
	$(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/scripts/views_layout.tcl VIEWS_ODB=$< RUN_LOG_NAME_STEM=views_layout

$(VIEWS)/dogpf_%.lib: $(ECO)/6_final.odb $(VIEWS)/dogpf.spef scripts/views_timing.tcl $(SDC_FILES)
	$(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/scripts/views_timing.tcl VIEWS_ODB=$< VIEWS_SPEF=$(VIEWS)/dogpf.spef \
		VIEWS_MODE=$(word 1,$(subst _, ,$*)) VIEWS_CORNER=$(word 2,$(subst _, ,$*)) RUN_LOG_NAME_STEM=views_$*

# The view SDCs stand alone: the port budgets name, for each corner, the register that sign-off's
# helper picks on this database, so they are read without the sign-off installation. Each mode and
# corner is resolved in a session of its own, as sign-off times them.
$(VIEWS)/scratch/dogpf_%.references: $(ECO)/6_final.odb $(VIEWS)/dogpf.spef scripts/views_reference.tcl $(SDC_FILES)
	@mkdir -p $(dir $@)
	$(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/scripts/views_reference.tcl VIEWS_ODB=$< VIEWS_SPEF=$(VIEWS)/dogpf.spef \
		VIEWS_MODE=$(word 1,$(subst _, ,$*)) VIEWS_CORNER=$(word 2,$(subst _, ,$*)) VIEWS_REFERENCES=$@ \
		RUN_LOG_NAME_STEM=views_reference_$*

$(VIEWS_SDC) &: $(VIEWS_REFERENCES) scripts/views_sdc.tcl $(SDC_FILES)
	$(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/scripts/views_sdc.tcl VIEWS_ODB=$(ECO)/6_final.odb VIEWS_MODES="$(VIEWS_MODES)" \
		VIEWS_CORNERS="$(VIEWS_CORNERS)" RUN_LOG_NAME_STEM=views_sdc

$(VIEWS)/dogpf.chains: $(ECO)/6_final.odb scripts/scan_chains.tcl
	@mkdir -p $(VIEWS)
	$(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/scripts/scan_chains.tcl CHAIN_ODB=$< CHAIN_FILE=$@ RUN_LOG_NAME_STEM=views_chains
	grep -q "^SCAN CHAIN CHECK PASSED" $(LOGS)/views_chains.log

$(VIEWS)/dogpf.spares: $(ECO)/6_final.odb scripts/views_spares.tcl
	@mkdir -p $(VIEWS)
	$(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/scripts/views_spares.tcl VIEWS_ODB=$< RUN_LOG_NAME_STEM=views_spares
	grep -q "^VIEWS SPARES WRITTEN" $(LOGS)/views_spares.log

# READ-BACK
views-check-layout: $(VIEWS)/dogpf.lef $(VIEWS)/dogpf.v $(VIEWS)/dogpf_physical.v
	$(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/scripts/views_check_layout.tcl RUN_LOG_NAME_STEM=views_check_layout
	grep -q "^VIEWS LAYOUT PASSED" $(LOGS)/views_check_layout.log

views-check-gds: $(VIEWS)/dogpf.gds $(VIEWS)/dogpf.lef
	@mkdir -p $(LOGS)
	$${PYTHON_EXE:-python3} scripts/views_check_gds.py $(VIEWS)/dogpf.gds $(VIEWS)/dogpf.lef > $(LOGS)/views_check_gds.log; \
		status=$$?; cat $(LOGS)/views_check_gds.log; exit $$status

views-check-liberty: $(VIEWS_MODELS:%=$(VIEWS)/dogpf_%.lib) $(VIEWS)/dogpf.v $(VIEWS_SDC)
	for model in $(VIEWS_MODELS); do \
		$(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/scripts/views_check_liberty.tcl VIEWS_LIBERTY=$(VIEWS)/dogpf_$$model.lib \
			VIEWS_MODE=$${model%_*} VIEWS_NETLIST=$(VIEWS)/dogpf.v VIEWS_CONSTRAINTS=$(VIEWS)/constraints \
			VIEWS_SCRATCH=$(VIEWS)/scratch/$$model RUN_LOG_NAME_STEM=views_check_$$model || exit 1; \
		grep -q "^VIEWS LIBERTY PASSED" $(LOGS)/views_check_$$model.log || exit 1; \
	done

views-check-sdc: $(VIEWS)/dogpf.v $(VIEWS_SDC)
	for mode in $(VIEWS_MODES); do for corner in $(VIEWS_CORNERS); do \
		$(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/scripts/views_check_sdc.tcl VIEWS_MODE=$$mode VIEWS_CORNER=$$corner \
			VIEWS_NETLIST=$(VIEWS)/dogpf.v VIEWS_CONSTRAINTS=$(VIEWS)/constraints VIEWS_SCRATCH=$(VIEWS)/scratch/sdc \
			VIEWS_FLOW_SDC=$(CURDIR)/constraints/dogpf_flow.sdc RUN_LOG_NAME_STEM=views_check_sdc_$${mode}_$$corner || exit 1; \
		grep -q "^VIEWS SDC PASSED" $(LOGS)/views_check_sdc_$${mode}_$$corner.log || exit 1; \
	done; done

# views-fault spoils a copy of one view for each read-back and passes only if every read-back then
# fails: the M3 obstruction left out, the outline one micron wider, the model's mean clock arrival
# left out, the func constraints with a misspelt pin and a flow-only exception, and the project's
# own port file, which sources the sign-off helper, in place of the stand-alone one.
VIEWS_FAULT := $(VIEWS)/fault

views-fault: $(VIEWS_FILES)
	rm -rf $(VIEWS_FAULT) && mkdir -p $(VIEWS_FAULT)/constraints
	ln -s $(VIEWS)/dogpf.v $(VIEWS)/dogpf_physical.v $(VIEWS_FAULT)/
	awk '/^    LAYER M3 ;/ { skip = 1; next } skip { skip = 0; next } { print }' $(VIEWS)/dogpf.lef > $(VIEWS_FAULT)/dogpf.lef
	! $(VIEWS_RUN) VIEWS_DIR=$(VIEWS_FAULT) RUN_SCRIPT=$(CURDIR)/scripts/views_check_layout.tcl RUN_LOG_NAME_STEM=views_fault_layout
	grep -q "^FAIL  obstructions" $(LOGS)/views_fault_layout.log
	awk '/^ *SIZE / && !done { $$2 = sprintf("%.3f", $$2 + 1); done = 1 } { print }' $(VIEWS)/dogpf.lef > $(VIEWS_FAULT)/wider.lef
	! cmp -s $(VIEWS)/dogpf.lef $(VIEWS_FAULT)/wider.lef
	! $${PYTHON_EXE:-python3} scripts/views_check_gds.py $(VIEWS)/dogpf.gds $(VIEWS_FAULT)/wider.lef > $(LOGS)/views_fault_gds.log
	grep -q "^FAIL  outline" $(LOGS)/views_fault_gds.log
	sed 's/ Mean register clock arrival[^"]*//' $(VIEWS)/dogpf_func_SS.lib > $(VIEWS_FAULT)/dogpf_func_SS.lib
	! $(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/scripts/views_check_liberty.tcl VIEWS_LIBERTY=$(VIEWS_FAULT)/dogpf_func_SS.lib \
		VIEWS_MODE=func VIEWS_NETLIST=$(VIEWS)/dogpf.v VIEWS_CONSTRAINTS=$(VIEWS)/constraints \
		VIEWS_SCRATCH=$(VIEWS_FAULT)/scratch RUN_LOG_NAME_STEM=views_fault_liberty
	grep -q "^FAIL  insertion" $(LOGS)/views_fault_liberty.log
	cp $(VIEWS_SDC) $(VIEWS_FAULT)/constraints/
	sed -i 's/u_test_mode\.u_cell/u_test_mode.u_cel/; $$a set_multicycle_path -setup 10 -from [get_ports scan_en]' \
		$(VIEWS_FAULT)/constraints/dogpf_func.sdc
	! $(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/scripts/views_check_sdc.tcl VIEWS_MODE=func VIEWS_CORNER=SS \
		VIEWS_NETLIST=$(VIEWS)/dogpf.v VIEWS_CONSTRAINTS=$(VIEWS_FAULT)/constraints VIEWS_SCRATCH=$(VIEWS_FAULT)/scratch \
		VIEWS_FLOW_SDC=$(CURDIR)/constraints/dogpf_flow.sdc RUN_LOG_NAME_STEM=views_fault_sdc
	grep -q "^FAIL  flow-only" $(LOGS)/views_fault_sdc.log
	grep -q "^FAIL  read" $(LOGS)/views_fault_sdc.log
	mkdir -p $(VIEWS_FAULT)/helper/constraints
	cp $(VIEWS_SDC) $(VIEWS_FAULT)/helper/constraints/
	cp constraints/dogpf_ports.sdc $(VIEWS_FAULT)/helper/constraints/
	! $(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/scripts/views_check_sdc.tcl VIEWS_MODE=func VIEWS_CORNER=SS \
		VIEWS_NETLIST=$(VIEWS)/dogpf.v VIEWS_CONSTRAINTS=$(VIEWS_FAULT)/helper/constraints \
		VIEWS_SCRATCH=$(VIEWS_FAULT)/helper/scratch VIEWS_FLOW_SDC=$(CURDIR)/constraints/dogpf_flow.sdc \
		RUN_LOG_NAME_STEM=views_fault_sdc_helper
	grep -q "^FAIL  stand-alone" $(LOGS)/views_fault_sdc_helper.log
	grep -q "^FAIL  read" $(LOGS)/views_fault_sdc_helper.log
	grep -h "^FAIL" $(LOGS)/views_fault_*.log

# DROP MAP
# The map of runs/ir-drop.png is drawn from the drop analysis of a complete sign-off run.
SIGNOFF_OUT ?= $(CURDIR)/build/signoff

.PHONY: ir-map

ir-map:
	$${PYTHON_EXE:-python3} scripts/ir_map.py $(SIGNOFF_OUT)/ir signoff/dogpf.power.toml $(SIGNOFF_OUT)/layout/final.def \
		runs/ir-drop.png

# IR ESTIMATE
# ir-grid reads IR_ODB, a placed database of any run, and replaces its grid and bump pins with those
# of flow/pdn.tcl and flow/bumps.tcl before the estimate, so that a grid change is judged without a
# new placement.
IR_ODB ?= $(RESULTS)/3_place.odb

ir-estimate: $(RESULTS)/3_place.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/ir_estimate.tcl CHECK_ODB=$< RUN_LOG_NAME_STEM=ir_estimate

ir-grid: $(IR_ODB)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/ir_estimate.tcl CHECK_ODB=$(abspath $<) IR_REBUILD_GRID=1 \
		RUN_LOG_NAME_STEM=ir_grid

EARLY_ODB ?= $(CI_ODB)

early: $(EARLY_ODB)
	signoff run signoff/dogpf.toml -j $(SIGNOFF_CORES) --early $< --out build/ci/early

picture: $(RESULTS)/3_place.odb
	mkdir -p build/picture
	ODB=$< DEF=$(CURDIR)/build/picture/place.def openroad -exit -no_init scripts/write_def.tcl
	$${PYTHON_EXE:-python3} scripts/layout_picture.py build/picture/place.def runs/layout-place.png

# FUNCTION
SIGNOFF_CORES ?= $(shell nproc)

cases:
	python3 model/gen_cases.py

function:
	signoff run signoff/dogpf.toml -j $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage --out build/ci/function

xcheck:
	bash tb/xcheck/run.sh check
	bash tb/xcheck/run.sh negative

# CONTINUOUS INTEGRATION
# The function checks run beside the flow, which keeps few of its threads busy, and xcheck takes the
# one core left. The checks of the placed database then share the machine, early taking all but
# the cores of the other three. The flow's steps are goals of one ORFS make, which must not run
# them in parallel, so the placement is built by a serial make. Its steps skip the metrics reports,
# which only report and took 187 s after global placement alone.
CI_CORES          ?= $(shell nproc)
CI_FUNCTION_CORES := $(shell echo $$(( $(CI_CORES) / 3 )))
CI_FLOW_CORES     := $(shell echo $$(( $(CI_CORES) - $(CI_FUNCTION_CORES) - 1 )))
CI_EARLY_CORES    := $(shell echo $$(( $(CI_CORES) - 3 )))

ci:
	$(MAKE) --jobs=3 --output-sync=line function xcheck ci-place SIGNOFF_CORES=$(CI_FUNCTION_CORES) NUM_CORES=$(CI_FLOW_CORES)
	$(MAKE) --jobs=4 --output-sync=line ci-flow early SIGNOFF_CORES=$(CI_EARLY_CORES) NUM_CORES=1

ci-place:
	$(MAKE) --jobs=1 $(CI_ODB) FLOW_ARGS=SKIP_REPORT_METRICS=1
