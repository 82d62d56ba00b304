# Top level clock arrivals

# One corner a session: CORNERS names it. The constraints are read afresh,
# since the flow's copy names the slow libraries.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb
set ::clock_tree_built 1
foreach sdc $::env(LEVEL_SDC_FILES) {
  read_sdc $sdc
}
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
set corner $::env(CORNERS)
set out [open $::env(CLOCK_REPORT) a]
puts $out "corner $corner"

# Arrival of a clock pin, midway between early and late
proc arrival {pin} {
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

proc spread {values} {
  set sum [tcl::mathop::+ {*}$values]
  return [list [expr {$sum / [llength $values]}] [tcl::mathfunc::min {*}$values] \
    [tcl::mathfunc::max {*}$values]]
}

# Registers of each clock, macros apart
foreach clock {clk ring_clk} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {![get_property [get_property $pin instance] is_macro]} {
      dict set arrivals [get_full_name $pin] [arrival $pin]
    }
  }
  lassign [spread [dict values $arrivals]] mean earliest latest
  dict set means $clock $mean
  puts $out [format "  %-8s %5d registers: mean %.1f ps, earliest %.1f, latest %.1f" $clock \
    [dict size $arrivals] $mean $earliest $latest]
  dict set register_arrivals $clock $arrivals
}

# Registers on port paths, against their clock's mean
foreach clock {clk ring_clk} {
  set mean [dict get $means $clock]
  set arrivals [dict get $register_arrivals $clock]
  set ports {}
  set paths [concat \
    [find_timing_paths -from [all_inputs -no_clocks] -group_path_count 100000 -endpoint_path_count 1] \
    [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1]]
  foreach path $paths {
    foreach end [list [get_property $path startpoint] [get_property $path endpoint]] {
      set clock_pin "[get_full_name [get_property $end instance]]/CLK"
      if {[dict exists $arrivals $clock_pin]} {
        dict set ports $clock_pin 1
      }
    }
  }
  set worst 0.0
  set worst_pin ""
  foreach pin [dict keys $ports] {
    set gap [expr {abs([dict get $arrivals $pin] - $mean)}]
    if {$gap > $worst} {
      set worst $gap
      set worst_pin $pin
    }
  }
  puts $out [format "  %-8s %5d port registers: farthest from the mean %.1f ps (%s)" $clock \
    [dict size $ports] $worst $worst_pin]
}

# Partitions and flow-state memories at their clock pins
foreach inst [get_cells -filter "is_macro == 1"] {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin name] eq "clk"} {
      puts $out [format "  %-44s %-16s clock pin at %.1f ps" [get_full_name $inst] \
        [get_property $inst ref_name] [arrival $pin]]
    }
  }
}
close $out

# The tree's extremes, with the partitions' own trees added at their pins
report_clock_latency -digits 1 >> $::env(CLOCK_REPORT)
report_clock_latency -include_internal_latency -digits 1 >> $::env(CLOCK_REPORT)
report_clock_skew -include_internal_latency -digits 1 >> $::env(CLOCK_REPORT)
