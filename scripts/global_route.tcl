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

# Longest hops: the wire that each endpoint's worst path runs through, from
# driver to load, added over its nets, and the distance between its two
# ends; a block's own arcs add nothing. Scan paths are left out, since they
# shift at 10 ns.
proc pin_centre {pin} {
  set object [lindex [sta::sta_to_db_pin $pin] 0]
  if {$object eq "" || $object eq "NULL"} {
    return ""
  }
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set hops {}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 100000 \
                -endpoint_path_count 1] {
  set length 0
  set previous ""
  set previous_owner ""
  set points [get_property $path points]
  foreach point $points {
    set pin [get_property $point pin]
    set owner [get_full_name [get_cells -quiet -of_objects $pin]]
    set centre [pin_centre $pin]
    if {$previous ne "" && $centre ne "" && $owner ne $previous_owner} {
      set length [expr {$length + abs([lindex $centre 0] - [lindex $previous 0]) +
                        abs([lindex $centre 1] - [lindex $previous 1])}]
    }
    if {$centre ne ""} {
      set previous $centre
    }
    set previous_owner $owner
  }
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  if {[regexp {scan_(in|out)|/SI$} "$start $end"]} {
    continue
  }
  set first [pin_centre [get_property [lindex $points 0] pin]]
  set last [pin_centre [get_property [lindex $points end] pin]]
  set direct 0
  if {$first ne "" && $last ne ""} {
    set direct [expr {abs([lindex $first 0] - [lindex $last 0]) + abs([lindex $first 1] - [lindex $last 1])}]
  }
  lappend hops [list [expr {$length / double($dbu)}] [expr {$direct / double($dbu)}] \
    [get_property $path slack] $start $end]
}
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
