# Partition clock tree and route settings

# Clock tree. Memories come off the clock net before the tree and hang on
# the register tree after it; timing is repaired in the post-tree hook,
# against the level's own constraints.
export PRE_CTS_TCL            = $(COMMON_DIR)/route/macro_clocks_off.tcl
export POST_CTS_TCL           = $(COMMON_DIR)/route/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN      = 10
export SKIP_REPORT_METRICS    = 1

# Routing
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
