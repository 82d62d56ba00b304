# Routed top hops

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# Time the functional mode on the extracted wires
set ::clock_tree_built 1
foreach sdc $::env(LEVEL_SDC_FILES) {
  read_sdc $sdc
}
source $::env(LAYER_PARASITICS_FILE)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# Write every hop whose ends lie farther apart than the plan's figure
source [file join [file dirname [info script]] hops.tcl]
set limit $::env(HOPS_LIMIT_UM)
set hops [lsort -real -decreasing -index 1 [functional_hops slow]]
if {[llength $hops] == 0} {
  error "report_hops: no functional paths found"
}
set out [open $::env(HOPS_FILE) w]
puts $out "# distance_um length_um slack_ps start end (routed top, slow corner, hops over $limit um)"
set count 0
foreach hop $hops {
  lassign $hop length direct slack start end
  if {$direct <= $limit} {
    break
  }
  puts $out [format "%.1f %.1f %.1f %s %s" $direct $length $slack $start $end]
  incr count
}
close $out
puts "report_hops: $count hops over $limit um, farthest [format %.1f [lindex $hops 0 1]] um"
