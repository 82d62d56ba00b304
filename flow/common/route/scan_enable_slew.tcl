# Scan enable slew after global routing

# The functional mode holds scan_en constant, so the repairs after global
# routing leave its tree alone, and its routed wires can take a net past
# the slew limit that the post-tree repair met on estimates. Repair slew and
# capacitance once more in the shift mode, on the global routes.
set ::SIGNOFF_MODE shift
unset_case_analysis [get_ports scan_en]
foreach sdc $::env(LEVEL_SDC_FILES) {
  read_sdc $sdc
}
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 15 -cap_margin 15
detailed_placement
global_route -end_incremental

# Return to the functional mode
set ::SIGNOFF_MODE func
foreach sdc $::env(LEVEL_SDC_FILES) {
  read_sdc $sdc
}
estimate_parasitics -global_routing
