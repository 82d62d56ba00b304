# Idle power of a routed level

set level $::env(IDLE_LEVEL)
set prefix $::env(IDLE_PREFIX)
puts "idle power: $level from $::env(IDLE_DB)"

proc fail {message} {
  puts "idle power: FAIL, $message"
  exit 1
}

# Read the typical corner, the layout and its wires
foreach lib $::env(IDLE_LIBS) {
  read_liberty $lib
}
read_db $::env(IDLE_DB)
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
foreach sdc $::env(IDLE_SDC) {
  read_sdc $sdc
}
read_spef $::env(IDLE_SPEF)
if {[llength [all_clocks]] == 0} {
  fail "no clock defined by $::env(IDLE_SDC)"
}

# Read the run's gate shares and bit toggle rates
proc read_pairs {path} {
  if {![file readable $path]} {
    fail "$path is missing"
  }
  set pairs [dict create]
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
      fail "unparsed line in $path: $line"
    }
    dict set pairs [lindex $line 0] [lindex $line 1]
  }
  close $handle
  return $pairs
}
set shares [read_pairs $::env(IDLE_GATES)]
set rates [read_pairs $::env(IDLE_BITS)]

# Quiet ports: no packet, no ring traffic, scan off
set_power_activity -input -activity 0 -duty 0.5
set_power_activity -input_ports [get_ports scan_en] -activity 0 -duty 0

# Name of the RTL bit that a register holds
proc rtl_name {cell} {
  set name [string map {\\ ""} [get_full_name $cell]]
  regsub {\$_[A-Z0-9_]+_$} $name "" name
  return $name
}

# Set each gate's enable to its share of cycles
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set gate_share [dict create]
foreach gate $gates {
  set name [rtl_name $gate]
  regsub {\.u_gate$} $name "" name
  if {![dict exists $shares $prefix$name]} {
    fail "no share for gate $name in $::env(IDLE_GATES)"
  }
  set share [dict get $shares $prefix$name]
  dict set gate_share [get_full_name $gate] $share
  set_power_activity -pins [get_pins -of_objects $gate -filter "lib_pin_name == ENA"] -activity 0 -duty $share
}
puts "idle power: [llength $gates] clock gates"

# Set each register's output to its bit's toggle rate
set registers 0
set annotated 0
set toggling 0
foreach cell [get_cells -hierarchical -filter "is_sequential == 1"] {
  if {[string match ICG* [get_property $cell ref_name]]} {
    continue
  }
  incr registers
  set name $prefix[rtl_name $cell]
  if {![dict exists $rates $name]} {
    continue
  }
  incr annotated
  set rate [dict get $rates $name]
  if {$rate > 0} {
    incr toggling
  }
  set_power_activity -pins [get_pins -of_objects $cell -filter "direction == output"] -activity $rate -duty 0.5
}
puts "idle power: $registers registers, $annotated named in the run, $toggling of them toggling"
if {$registers > 0 && $annotated < $::env(IDLE_NAMED) * $registers} {
  fail "only $annotated of $registers registers are named in the run"
}

# Walk a gate's clock tree through buffers and inverters to its sinks
proc tree_sinks {driver} {
  set sinks {}
  set net [get_nets -of_objects $driver]
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    if {[regexp {^(BUF|HB|INV|CKINV)} [get_property $cell ref_name]]} {
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        lappend sinks $load {*}[tree_sinks $output]
      }
    } else {
      lappend sinks $load
    }
  }
  return $sinks
}

# Check that every pin behind a gate took the gate's share of the clock
set checked 0
foreach gate $gates {
  set clock_pin [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
  set output [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]
  set expected [expr {[lindex [get_property $clock_pin activity] 0] * [dict get $gate_share [get_full_name $gate]]}]
  foreach pin [list $output {*}[tree_sinks $output]] {
    set density [lindex [get_property $pin activity] 0]
    if {abs($density - $expected) > 1e-3 * max($expected, 1e6)} {
      fail "[get_full_name $pin] toggles at $density per second, not the gate's $expected"
    }
    incr checked
  }
}
puts "idle power: $checked pins behind the gates checked"

# Sum by group, partitions and kit memories apart
set corner [sta::cmd_corner]
set groups [sta::design_power $corner]
foreach group {total sequential combinational clock macro pad} first {0 4 8 12 16 20} {
  set $group [lrange $groups $first [expr {$first + 3}]]
}
proc milliwatts {result} {
  return [expr {[lindex $result 3] * 1e3}]
}
set memories 0.0
set memory_leakage 0.0
set memory_count [dict create]
set partitions 0.0
set partition_list {}
foreach cell [get_cells -hierarchical -filter "is_memory == 1 || is_macro == 1"] {
  set power [sta::instance_power $cell $corner]
  set ref [get_property $cell ref_name]
  if {[string match fakeram* $ref]} {
    set memories [expr {$memories + [milliwatts $power]}]
    set memory_leakage [expr {$memory_leakage + [lindex $power 2] * 1e3}]
    dict incr memory_count $ref
  } else {
    set partitions [expr {$partitions + [milliwatts $power]}]
    lappend partition_list [get_full_name $cell] $ref
  }
}

set out [open $::env(IDLE_REPORT) w]
puts $out "level $level"
puts $out "layout $::env(IDLE_DB)"
puts $out "gates [llength $gates]"
puts $out "registers $registers annotated $annotated toggling $toggling"
puts $out "checked_pins $checked"
puts $out [format "own_mw %.3f" [expr {[milliwatts $total] - $partitions}]]
puts $out [format "macros_mw %.3f" $memories]
puts $out [format "macro_leakage_mw %.3f" $memory_leakage]
puts $out [format "clock_mw %.3f" [milliwatts $clock]]
puts $out [format "registers_mw %.3f" [milliwatts $sequential]]
puts $out [format "other_mw %.3f" [expr {[milliwatts $combinational] + [milliwatts $pad] \
  + [milliwatts $macro] - $memories - $partitions}]]
puts $out [format "partition_views_mw %.3f" $partitions]
dict for {ref count} $memory_count {
  puts $out "memory $ref $count"
}
foreach {instance ref} $partition_list {
  puts $out "partition $instance $ref"
}
close $out
report_power
puts "idle power: DONE, report in $::env(IDLE_REPORT)"
