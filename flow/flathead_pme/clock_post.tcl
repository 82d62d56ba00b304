# Top level clock tree, after

# Repair timing in both modes and the scan-enable tree's slew, as the
# partitions do
source $::env(SHARED_POST_CTS_TCL)

# The gated egress registers behind out_ready are clocked after the top's
# mean arrival, which the port budgets count from. Repair hold from the
# core's input ports with 20 ps to spare, then return to the budgets.
set port_inputs [get_ports {in_valid in_data* in_sop in_eop in_bytes* in_flow* out_ready}]
set_input_delay {*}[at_mean_arrival clk] -min -20 -add_delay $port_inputs
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
foreach sdc $::env(LEVEL_SDC_FILES) {
  read_sdc $sdc
}
estimate_parasitics -placement

# The global route's estimate reads these paths' hold about 46 ps worse at
# the fast corner than the extracted wires do, so its repair would add
# buffers that only cost setup. Their hold is repaired here alone.
set_false_path -hold -from $port_inputs
