# Flat timing across the hierarchy

# One mode and one corner a session (FLAT_MODE, FLAT_CORNER). The top's and
# the partitions' final netlists are linked into one design, and each
# instance's parasitics are read under its own path, so that every path,
# inside a partition or across its edge, is timed with extracted wires.
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report $::env(FLAT_REPORT)
puts "flat timing: $mode mode, $corner corner"

# Read the cells and memories of the corner, never the partitions' views
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# Link the netlists
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design flathead_pme

# Read each level's parasitics under its path
foreach {path spef} $::env(FLAT_PARASITICS) {
  puts "flat timing: parasitics of [expr {$path eq "-" ? "the top" : $path}] from $spef"
  if {$path eq "-"} {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
}

# Read the top's constraints against the built trees. The port budgets take
# the register nearest the mean clock arrival as their reference, so the
# parasitics must be read first: read before them, at FF the reference
# stood 60 ps ahead of the top's own registers' mean.
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)

# Level of a pin: the partition instance that holds it, or the top
proc level_of {pin} {
  set name [get_full_name $pin]
  if {[regexp {^(u_lane\d|u_mask)/} $name -> instance]} {
    return $instance
  }
  return top
}

proc worst {delay} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
}

set out [open $report w]
puts $out "flat timing, $mode mode, $corner corner"
puts $out "setup worst slack [worst max] ps, hold worst slack [worst min] ps"
puts $out "setup tns [format %.1f [total_negative_slack -max]] ps"

# Clock arrival at the registers of each level, which shows how the top's
# tree meets the partitions' own trees
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  if {[get_property [get_property $pin instance] is_macro]} {
    continue
  }
  set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
  dict lappend arrivals [level_of $pin] $arrival
}
foreach level [lsort [dict keys $arrivals]] {
  set values [dict get $arrivals $level]
  puts $out [format "clk at %-7s registers: %5d, mean %.1f ps, earliest %.1f, latest %.1f" $level \
    [llength $values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Worst slack between each pair of levels, inside one level too
set levels {top u_lane0 u_lane1 u_lane2 u_lane3 u_mask}
set cells(top) [get_cells -filter "is_hierarchical == false" *]
foreach level [lrange $levels 1 end] {
  set cells($level) [get_cells $level/*]
}
foreach level $levels {
  if {[llength $cells($level)] == 0} {
    error "flat timing: no cells in $level"
  }
}
set cells(ports) [all_inputs]
set ends(ports) [all_outputs]
foreach level $levels {
  set ends($level) $cells($level)
}
proc worst_between {delay from to} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -from $from -to $to -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
foreach {kind delay} {setup max hold min} {
  puts $out "$kind worst slack by level, start -> end (ps; - where no path)"
  foreach from [concat ports $levels] {
    set line [format "  %-8s" $from]
    foreach to [concat $levels ports] {
      set worst [worst_between $delay $cells($from) $ends($to)]
      append line [format " %8s" [expr {$worst eq "" ? "-" : [format %.1f $worst]}]]
      if {$worst ne ""} {
        lappend by_pair($kind) [list $worst $from $to]
      }
    }
    puts $out "$line   -> [join [concat $levels ports] { }]"
  }
}

# Worst paths whose ends lie in different levels
foreach {kind delay} {setup max hold min} {
  set crossing {}
  foreach path [find_timing_paths -path_delay $delay -group_path_count 200000 -endpoint_path_count 1] {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set from [level_of $start]
    set to [level_of $end]
    if {$from ne $to} {
      lappend crossing [list [get_property $path slack] $from $to [get_full_name $start] [get_full_name $end]]
    }
  }
  puts $out "$kind: [llength $crossing] endpoints reached across a partition edge, worst first"
  foreach entry [lrange [lsort -real -index 0 $crossing] 0 14] {
    lassign $entry slack from to start end
    puts $out [format "  %8.1f ps  %-7s -> %-7s  %s -> %s" $slack $from $to $start $end]
  }
}

# Slack of each listed top-level hop, from its start or through a
# partition's pin to its end
proc pin_named {name} {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {[llength $pin] == 0} {
    error "flat timing: hop pin $name not found"
  }
  return $pin
}
if {[info exists ::env(FLAT_HOPS)] && $::env(FLAT_HOPS) ne ""} {
  set hops_in [open $::env(FLAT_HOPS)]
  set hops {}
  while {[gets $hops_in line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    lassign $line distance length routed_slack start end
    set start_pin [pin_named $start]
    set end_pin [pin_named $end]
    if {[regexp {^(u_lane\d|u_mask)/[^/]+$} $start]} {
      set paths [find_timing_paths -path_delay max -through $start_pin -to $end_pin -group_path_count 1]
    } else {
      set paths [find_timing_paths -path_delay max -from $start_pin -to $end_pin -group_path_count 1]
    }
    if {[llength $paths] == 0} {
      error "flat timing: no path over the hop $start -> $end"
    }
    lappend hops [list [get_property [lindex $paths 0] slack] $distance $start $end]
  }
  close $hops_in
  set hops [lsort -real -index 0 $hops]
  puts $out "hops over the plan's figure: [llength $hops], worst setup slack\
    [expr {[llength $hops] ? [format %.1f [lindex $hops 0 0]] : "none"}] ps"
  foreach hop $hops {
    lassign $hop slack distance start end
    puts $out [format "  %8.1f ps  %6.1f um  %s -> %s" $slack $distance $start $end]
  }
}

# Worst paths through nets of a given name, such as those that an ECO added
if {[info exists ::env(FLAT_THROUGH)] && $::env(FLAT_THROUGH) ne ""} {
  set through [get_nets -hierarchical $::env(FLAT_THROUGH)]
  if {[llength $through] == 0} {
    error "flat timing: no net matches $::env(FLAT_THROUGH)"
  }
  foreach {kind delay} {setup max hold min} {
    set paths [find_timing_paths -path_delay $delay -through $through -group_path_count 1]
    if {[llength $paths] == 0} {
      error "flat timing: no $kind path through $::env(FLAT_THROUGH)"
    }
    set path [lindex $paths 0]
    puts $out [format "%s worst slack through %d nets %s: %.1f ps, %s -> %s" $kind [llength $through] \
      $::env(FLAT_THROUGH) [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
}
close $out

# The worst paths in full
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew capacitance fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew capacitance fanout} -digits 1 >> $report
if {[info exists through]} {
  report_checks -path_delay max -through $through -fields {slew capacitance fanout} -digits 1 >> $report
  report_checks -path_delay min -through $through -fields {slew capacitance fanout} -digits 1 >> $report
}

set summary [open $report]
for {set line 0} {$line < 3 && [gets $summary text] >= 0} {incr line} {
  puts "flat timing: $text"
}
close $summary
