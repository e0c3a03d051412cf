# SETTINGS UP TO PLACEMENT
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# CLOCK TREE
# The tree is built on placed flops, the RAMs are hung on it afterwards, and timing is repaired only
# once the constraints have been read again with the tree in place.
export PRE_CTS_TCL            = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts_post.tcl
export FLOW_SDC_FILE          = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_REPAIR_SETUP      ?= 1
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
# The ICGs form a sparse top tree of their own. Without a buffer distance the builder drove one of
# them over 110 um of unbuffered wire (368 ps), and latency balancing then put 16 delay buffers
# ahead of every other branch.
export CTS_BUF_DISTANCE       = 60
# The clock gates reach the builder as macro sinks, which it clusters four at a time over up to
# 168 um by default. Gates of one region stand within about 30 um of each other.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers $(CTS_BUF_DISTANCE) \
                  -buf_list "$(CTS_BUF_LIST)" -macro_clustering_size 4 -macro_clustering_max_diameter 30
# Repair after the tree and after global routing aims 25% under the 320 ps slew limit. In run
# route1 a 106-load net that met the limit on global-route estimates read 412 ps once routed.
export SLEW_MARGIN            = 25
export HOLD_SLACK_MARGIN      = 10
export SETUP_SLACK_MARGIN     = 0
# Setup repair after the tree and at global route works on the worst 10% of failing endpoints and
# skips the last pass over all of them: at 100% the global-route repair of run grt3 had not ended
# after 10 minutes on 8,830 endpoints.
export TNS_END_PERCENT        = 10
export SKIP_LAST_GASP         = 1
export SKIP_REPORT_METRICS    = 1

# GLOBAL ROUTING
# Before the global route, leaf clock buffers that stand away from their registers move to them, and
# data nets of many loads are split (design review DR35 and DR36).
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_pre.tcl

# ROUTING
# Diodes are placed at global route; after detailed routing one more round of repair is allowed,
# since each round reruns the router's first passes over the whole block. The router stops after
# 30 iterations, leaving what is left as violations in its report, rather than running to 64.
export MAX_REPAIR_ANTENNAS_ITER_GRT = 3
export MAX_REPAIR_ANTENNAS_ITER_DRT = 1
export DETAILED_ROUTE_END_ITERATION = 30

# FINISHING
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_pre.tcl
