# Top level clock tree, before

# Take the flow-state memories' clocks off the clock net, as the partitions
# do. The partitions stay on the net, and the tree builder balances their
# clock pins with the insertion delay that their views give.
source $::env(PROJECT_DIR)/flow/common/route/macro_clocks_off.tcl
