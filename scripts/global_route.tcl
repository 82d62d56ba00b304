# Global route of a placed level

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FASTROUTE_TCL)
global_route -guide_file $::env(ROUTE_GUIDES) -congestion_report_file $::env(ROUTE_CONGESTION) \
  -allow_congestion -verbose
estimate_parasitics -global_routing

set out [open $::env(ROUTE_REPORT) w]
foreach corner {slow fast} {
  foreach {kind delay} {setup max hold min} {
    set worst ""
    foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    puts $out [format "%s %s worst slack %.1f ps" $corner $kind $worst]
  }
}
puts $out [format "setup tns %.1f ps" [total_negative_slack -max]]

# Longest and farthest hops
source [file join [file dirname [info script]] hops.tcl]
set hops [functional_hops slow]
puts $out "longest functional hops: wire length, distance between the ends, slack, start, end"
foreach hop [lrange [lsort -real -decreasing -index 0 $hops] 0 24] {
  lassign $hop length direct slack start end
  puts $out [format "%7.1f um %7.1f um %7.1f ps  %s -> %s" $length $direct $slack $start $end]
}

# Farthest hops, by the distance between the ends
puts $out "farthest functional hops: wire length, distance between the ends, slack, start, end"
foreach hop [lrange [lsort -real -decreasing -index 1 $hops] 0 24] {
  lassign $hop length direct slack start end
  puts $out [format "%7.1f um %7.1f um %7.1f ps  %s -> %s" $length $direct $slack $start $end]
}
close $out

report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew capacitance fanout} -digits 1 >> $::env(ROUTE_REPORT)
