# After the clock tree

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Hang each memory on the register tree: a copy of the leaf buffer of the
# nearest register, driven from that buffer's input, so the memory's clock
# arrives with the registers around it
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^(SDFH|DFFH|DFFL)} [[$inst getMaster] getName]]} {
    set pin [$inst findITerm CLK]
    if {[$pin getNet] ne "NULL"} {
      lappend registers [concat [pin_centre $pin] [list $pin]]
    }
  }
}

foreach entry $::memory_clock_pins {
  lassign $entry inst_name net_name
  set memory_pin [[$block findInst $inst_name] findITerm clk]
  lassign [pin_centre $memory_pin] x y
  set nearest ""
  set best ""
  foreach register $registers {
    lassign $register rx ry pin
    set distance [expr {abs($rx - $x) + abs($ry - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest $pin
    }
  }
  set leaf_net [$nearest getNet]
  set leaf_buffer ""
  foreach iterm [$leaf_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_buffer [$iterm getInst]
    }
  }
  if {$leaf_buffer eq ""} {
    utl::error FLW 951 "No leaf cell drives the register nearest to $inst_name."
  }
  set leaf_input ""
  foreach iterm [$leaf_buffer getITerms] {
    if {[$iterm isInputSignal]} {
      set leaf_input $iterm
    }
  }
  set branch [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_memory_$inst_name]
  set branch_net [odb::dbNet_create $block clk_memory_$inst_name]
  $branch setLocation [expr {round($x)}] [expr {round($y)}]
  $branch setPlacementStatus PLACED
  foreach iterm [$branch getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect [$leaf_input getNet]
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $branch_net
    }
  }
  $memory_pin connect $branch_net
  utl::info FLW 952 [format "Clocked %s from %s, beside %s (%.1f um away)." $inst_name \
    [$leaf_buffer getName] [[$nearest getInst] getName] [expr {$best / double($dbu)}]]
}
global_connect

# Read the level's constraints again, now against the built tree
set ::clock_tree_built 1
foreach sdc $::env(LEVEL_SDC_FILES) {
  read_sdc $sdc
}
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1

# Repair setup and hold in functional mode
repair_timing_helper
detailed_placement
estimate_parasitics -placement

# Repair hold on the scan paths, which the functional mode leaves untimed
set ::SIGNOFF_MODE shift
unset_case_analysis [get_ports scan_en]
foreach sdc $::env(LEVEL_SDC_FILES) {
  read_sdc $sdc
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement

# Repair slew and capacitance in the shift mode as well. In the functional
# mode scan_en is a constant, so no later repair sees its tree: one net of
# the mask partition's was left on an INVx1 with 16 loads and 0.37 ns at SS,
# against 0.32. The margin covers what the routed wires add to the estimate.
estimate_parasitics -placement
repair_design -slew_margin 25 -cap_margin 20
detailed_placement

# Return to functional mode for the later stages
set ::SIGNOFF_MODE func
foreach sdc $::env(LEVEL_SDC_FILES) {
  read_sdc $sdc
}
estimate_parasitics -placement
check_placement -verbose
