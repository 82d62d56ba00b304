# Top level clock tree, after

# Hang the flow-state memories on the register tree and repair timing in
# both modes, as the partitions do
source $::env(SHARED_POST_CTS_TCL)

# Repair slew and capacitance in the shift mode as well. In the functional
# mode scan_en is a constant, so its tree across the whole die was left
# with slow edges at the far band stages (0.34 ns at SS, against 0.32).
# The margin covers what the routed wires add to the estimate, since no
# later repair sees this mode: a repair to the bare limit still left 0.35 ns.
set ::SIGNOFF_MODE shift
unset_case_analysis [get_ports scan_en]
foreach sdc $::env(LEVEL_SDC_FILES) {
  read_sdc $sdc
}
estimate_parasitics -placement
repair_design -slew_margin 25 -cap_margin 20
detailed_placement

# Return to the functional mode for the later stages
set ::SIGNOFF_MODE func
foreach sdc $::env(LEVEL_SDC_FILES) {
  read_sdc $sdc
}
estimate_parasitics -placement
check_placement -verbose
