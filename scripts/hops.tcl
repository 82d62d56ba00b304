# Top-level hops

# A hop is the wire that an endpoint's worst path runs through, from driver
# to load, added over its nets, and the distance between the path's two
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

# List each endpoint's hop as {length distance slack start end}, in um and ps
proc functional_hops {corner} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set hops {}
  foreach path [find_timing_paths -path_delay max -corner $corner -group_path_count 100000 \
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
  return $hops
}
