# Top level clock tree and route settings

include $(PROJECT_DIR)/flow/flathead_pme/config.mk

export LEVEL_SDC_FILES = $(PROJECT_DIR)/constraints/flathead_pme.sdc

# Clock tree. The flow-state memories' gates stay on the clock net, since no
# free register stands within 30 um of their clock pins, across the band;
# timing is repaired in the post-tree hook, against the constraints with
# the tree's latencies.
export MEMORY_GATES_ON_TREE   = 1
export PRE_CTS_TCL            = $(LEVEL_DIR)/clock_pre.tcl
export POST_CTS_TCL           = $(LEVEL_DIR)/clock_post.tcl
export SHARED_POST_CTS_TCL    = $(COMMON_DIR)/route/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN      = 10

# The scan_in ports' paths into the lanes cross the die within the
# functional mode's token budget, and sign-off's extraction read them up to
# 26 ps slower at SS than the repairs' estimate. Keep 40 ps of setup in
# hand through every repair.
export SETUP_SLACK_MARGIN     = 40
export SKIP_REPORT_METRICS    = 1
export POST_GLOBAL_ROUTE_TCL  = $(COMMON_DIR)/route/scan_enable_slew.tcl

# Routing, with antenna repair after each router
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Final report with the flow's own drop analysis
export PRE_FINAL_REPORT_TCL = $(LEVEL_DIR)/final_report_pre.tcl

# Layout merged with the routed partitions
export ADDITIONAL_GDS = $(BUILD_DIR)/pme_lane/final.gds $(BUILD_DIR)/pme_mask/final.gds
