# Top level clock tree, after

# Hang the flow-state memories on the register tree, repair timing in both
# modes and the scan-enable tree's slew, as the partitions do
source $::env(SHARED_POST_CTS_TCL)
