export DESIGN_NAME     = dogpf
export DESIGN_NICKNAME = dogpf
export PLATFORM        = asap7

FLOW_DIR     := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_ROOT := $(patsubst %/,%,$(dir $(FLOW_DIR)))

# DESIGN
export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/design.json))
export SDC_FILE        = $(PROJECT_ROOT)/constraints/dogpf_flow.sdc
export CONSTRAINTS_DIR = $(PROJECT_ROOT)/constraints

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# CORNERS
# Synthesis maps at the slow corner. Repair sees both corners, with the RAMs' typical view in each.
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export ASAP7_USE_VT   = LVT RVT SLVT

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
# ABC maps the logic. Without it (-noabc) synthesis gave 228,615 instances
# at 64 cells, and ABC's optimisation is needed to stay within the size limit.
export SYNTH_ARGS         =
export ADDER_MAP_FILE    :=
export ABC_AREA           = 0
# Flops that share a clock and an enable get one clock gate in place of their hold multiplexers.
# From 64 flops up there are 53 such groups (the scatter stall, the snapshot, the packer and the RAM
# read registers). The next hundred are 58-bit router queue entries, which keep their multiplexers
# so that the clock tree and the chains see few gates.
export SYNTH_SCRIPT         = $(FLOW_DIR)/synth_gating.tcl
export CLOCK_GATE_MIN_FLOPS = 64

# FLOORPLAN
export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_swap.tcl
export IO_CONSTRAINTS      = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL        = $(FLOW_DIR)/bumps.tcl
export FLOORPLAN_UTILIZATION = 53
export FLOORPLAN_ASPECT      = 1.6
export FLOORPLAN_MARGIN      = 2.16
export RAM_CHANNEL           = 16.2
export MACRO_ROWS_HALO_X     = 1.0
export MACRO_ROWS_HALO_Y     = 1.08
# Two M4 tracks between the stacked sorted banks put the upper bank's rd_out[0] 0.144 um from the
# lower bank's M4 obstruction, where M4 needs 0.072 um next to a wide shape. The gap lies inside
# both banks' row halos, so no row is made in it.
export RAM_BANK_GAP          = 0.096

# PLACEMENT
export PLACE_DENSITY     = 0.60
export GPL_TIMING_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_enable.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/detail_place_post.tcl
export IO_PLACER_H       = M4 M6
export IO_PLACER_V       = M5 M7

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
