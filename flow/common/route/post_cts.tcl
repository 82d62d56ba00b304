# After the clock tree

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Hang each memory on the register tree at the level of the leaf buffers,
# from the input of the nearest register's leaf buffer, so the memory's
# clock arrives with the registers around it
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Driver of a net, and whether a clock gate stands between a cell and the root
proc driver_of {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc behind_gate {inst} {
  for {set depth 0} {$depth < 32 && $inst ne ""} {incr depth} {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return 1
    }
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
        set input $iterm
      }
    }
    if {$input eq ""} {
      return 0
    }
    set inst [driver_of [$input getNet]]
  }
  return 0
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
  lassign $entry inst_name gate_name
  set memory_pin [[$block findInst $inst_name] findITerm clk]
  lassign [pin_centre $memory_pin] x y
  set by_distance {}
  foreach register $registers {
    lassign $register rx ry pin
    lappend by_distance [list [expr {abs($rx - $x) + abs($ry - $y)}] $pin]
  }
  set nearest ""
  set leaf_buffer ""
  foreach candidate [lsort -real -index 0 $by_distance] {
    lassign $candidate best nearest
    set leaf_buffer [driver_of [$nearest getNet]]
    if {$leaf_buffer ne "" && ![behind_gate $leaf_buffer]} {
      break
    }
    set leaf_buffer ""
  }
  if {$leaf_buffer eq ""} {
    utl::error FLW 951 "No register on the ungated tree is left for $inst_name."
  }
  set leaf_input ""
  foreach iterm [$leaf_buffer getITerms] {
    if {[$iterm isInputSignal]} {
      set leaf_input $iterm
    }
  }

  # A gated memory's clock gate takes the place of the leaf buffer, beside
  # the memory's pin. The one-wide gate drives the memory's clock pin with
  # about 290 ps of slew at SS, so it is sized up to four-wide.
  if {$gate_name ne ""} {
    set gate [$block findInst $gate_name]
    $gate swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
    $gate setLocation [expr {round($x)}] [expr {round($y)}]
    $gate setPlacementStatus PLACED
    [$gate findITerm CLK] connect [$leaf_input getNet]
    utl::info FLW 953 [format "Clocked %s through %s from the input of %s, beside %s (%.1f um away)." \
      $inst_name $gate_name [$leaf_buffer getName] [[$nearest getInst] getName] [expr {$best / double($dbu)}]]
    continue
  }

  # An ungated memory gets a copy of the leaf buffer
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
source $::env(PROJECT_DIR)/flow/common/route/chain_ends.tcl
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
