# Floorplan and scan check

# CHECK_DB names the database; the flow's settings come in the environment
source $::env(PROJECT_DIR)/flow/common/clock_port.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set design [$block getName]
set misses 0

proc miss {text} {
  global misses
  incr misses
  puts "MISS  $text"
}

proc pass {text} {
  puts "ok    $text"
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# Targets by level: utilization over the core (cells, taps and macros), the
# highest signal layer, the layer of the supply pins, pin sides by port
# pattern (first match wins), the first of the level's own scan chains and
# their count, the longest chain, and the die's aspect ratio. The plan asks
# for chains of about 1,200 flops, taken here as at most 1% over: the mask
# partition's 7,229 flops fill its six chains to 1,205.
set targets {
  pme_lane {
    utilization {0.54 0.06} signal_layer M6 supply_layer M6
    sides {* bottom}
    chains {0 6} chain_limit 1212 aspect {}
  }
  pme_mask {
    utilization {0.52 0.06} signal_layer M6 supply_layer M6
    sides {egr_* top * bottom}
    chains {0 6} chain_limit 1212 aspect {}
  }
  flathead_pme {
    utilization {} signal_layer M7 supply_layer M9
    sides {ring_* left in_* bottom clk bottom rst_n bottom out_* top scan_* right * bottom}
    chains {30 6} chain_limit 1212 aspect {3.0 0.05}
  }
}
if {![dict exists $targets $design]} {
  utl::error FLW 940 "No floorplan targets for $design."
}
set target [dict get $targets $design]
puts "Checking $design in $::env(CHECK_DB)"

# Routing layers of the flow's settings
set signal_layer [dict get $target signal_layer]
if {$::env(MAX_ROUTING_LAYER) eq $signal_layer} {
  pass "signal routing ends at $signal_layer"
} else {
  miss "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), the target is $signal_layer"
}
set top_level [[$tech findLayer $signal_layer] getRoutingLevel]

# Die shape
set die [$block getDieArea]
set core [$block getCoreArea]
set aspect [dict get $target aspect]
if {$aspect ne ""} {
  lassign $aspect ratio tolerance
  set measured [expr {double([$die dx]) / [$die dy]}]
  if {abs($measured - $ratio) <= $tolerance} {
    pass [format "die is %.2f times as wide as tall" $measured]
  } else {
    miss [format "die is %.2f times as wide as tall, the target is %.2f" $measured $ratio]
  }
}

# Utilization, and macros: placed, fixed, inside the core, apart
set cell_area 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {$cell_area / $core_area}]
if {[dict get $target utilization] ne ""} {
  lassign [dict get $target utilization] goal tolerance
  if {abs($utilization - $goal) <= $tolerance} {
    pass [format "utilization %.1f%% (target %.0f%%)" [expr {100 * $utilization}] [expr {100 * $goal}]]
  } else {
    miss [format "utilization %.1f%%, the target is %.0f%% within %.0f points" \
      [expr {100 * $utilization}] [expr {100 * $goal}] [expr {100 * $tolerance}]]
  }
}

foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    miss "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    miss "macro $name lies outside the core"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < $name} {
      continue
    }
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
        [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      miss "macros $name and [$other getName] overlap"
    }
  }
}

# SLVT share of the standard cells, taps and fill apart
set slvt 0
set standard 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  incr standard
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set slvt_share [expr {$standard ? double($slvt) / $standard : 0.0}]
if {$slvt_share <= 0.35} {
  pass [format "SLVT share %.1f%% of %d cells (limit 35%%)" [expr {100 * $slvt_share}] $standard]
} else {
  miss [format "SLVT share %.1f%% of %d cells, the limit is 35%%" [expr {100 * $slvt_share}] $standard]
}

# Channels between neighbouring partitions in the row, at most 12 um
set partitions {}
foreach inst $macros {
  if {[string match pme_* [[$inst getMaster] getName]]} {
    lappend partitions [list [[$inst getBBox] xMin] $inst]
  }
}
set previous ""
foreach item [lsort -integer -index 0 $partitions] {
  set inst [lindex $item 1]
  if {$previous ne ""} {
    set gap [expr {double([[$inst getBBox] xMin] - [[$previous getBBox] xMax]) / $dbu}]
    if {$gap <= 12.0} {
      pass [format "channel %.2f um between %s and %s" $gap [$previous getName] [$inst getName]]
    } else {
      miss [format "channel %.2f um between %s and %s, the limit is 12 um" $gap [$previous getName] [$inst getName]]
    }
  }
  set previous $inst
}

# Pins of a macro face the logic: in front of the edge that holds the signal
# pins lies at least a channel of 3 um before any other macro or the core's
# edge. Only macros with all signal pins on one edge are judged.
proc pin_edge {inst} {
  set box [$inst getBBox]
  set edges {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set nearest ""
    set smallest ""
    foreach {edge distance} [list left [expr {$x - [$box xMin]}] right [expr {[$box xMax] - $x}] \
                               bottom [expr {$y - [$box yMin]}] top [expr {[$box yMax] - $y}]] {
      if {$smallest eq "" || $distance < $smallest} {
        set nearest $edge
        set smallest $distance
      }
    }
    dict incr edges $nearest
  }
  if {[dict size $edges] != 1} {
    return ""
  }
  return [lindex [dict keys $edges] 0]
}

set channel [expr {round(3.0 * $dbu)}]
foreach inst $macros {
  set name [$inst getName]
  set edge [pin_edge $inst]
  if {$edge eq ""} {
    continue
  }
  set box [$inst getBBox]
  switch $edge {
    left   {set front [list [expr {[$box xMin] - $channel}] [$box yMin] [$box xMin] [$box yMax]]}
    right  {set front [list [$box xMax] [$box yMin] [expr {[$box xMax] + $channel}] [$box yMax]]}
    bottom {set front [list [$box xMin] [expr {[$box yMin] - $channel}] [$box xMax] [$box yMin]]}
    top    {set front [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $channel}]]}
  }
  lassign $front x0 y0 x1 y1
  set blocked ""
  if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
    set blocked "the core's edge"
  }
  foreach other $macros {
    set obox [$other getBBox]
    if {$other ne $inst && $x0 < [$obox xMax] && [$obox xMin] < $x1 &&
        $y0 < [$obox yMax] && [$obox yMin] < $y1} {
      set blocked "macro [$other getName]"
    }
  }
  if {$blocked eq ""} {
    pass "macro $name ([$inst getOrient]) has its pins on the $edge, facing the logic"
  } else {
    miss "macro $name ([$inst getOrient]) has its pins on the $edge, facing $blocked"
  }
}

# Keep-outs: no standard cell on a macro or on the rows' halo around it
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set mbox [$macro getBBox]
    if {[$box xMin] < [$mbox xMax] + $halo_x && [$mbox xMin] - $halo_x < [$box xMax] &&
        [$box yMin] < [$mbox yMax] + $halo_y && [$mbox yMin] - $halo_y < [$box yMax]} {
      incr intruders
    }
  }
}
if {$intruders == 0} {
  pass "no cell stands on a macro or its halo"
} else {
  miss "$intruders cells stand on a macro or its halo"
}

# Pins: each port on its side and within the signal layers
set sides [dict get $target sides]
set wrong_side 0
set too_high 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set side ""
  foreach {pattern wanted} $sides {
    if {[string match $pattern $name]} {
      set side $wanted
      break
    }
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        incr too_high
      }
      set distances [list left [expr {[$box xMin] - [$die xMin]}] right [expr {[$die xMax] - [$box xMax]}] \
        bottom [expr {[$box yMin] - [$die yMin]}] top [expr {[$die yMax] - [$box yMax]}]]
      set found ""
      foreach {edge distance} $distances {
        if {$distance == 0} {
          set found $edge
        }
      }
      if {$found ne $side} {
        incr wrong_side
        if {$wrong_side <= 5} {
          puts "      $name is on the '$found' edge, the target is $side"
        }
      }
    }
  }
}
if {$wrong_side == 0} {
  pass "every signal pin on its side"
} else {
  miss "$wrong_side signal pins off their side"
}
if {$too_high == 0} {
  pass "every signal pin on $signal_layer or below"
} else {
  miss "$too_high signal pins above $signal_layer"
}

# Supplies: pins on their layer, every cell's supply pins connected
set supply_layer [dict get $target supply_layer]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || ![$net isSpecial]} {
    miss "no special net $net_name"
    continue
  }
  set layers {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict set layers [[$box getTechLayer] getName] 1
      }
    }
  }
  if {[dict keys $layers] eq $supply_layer} {
    pass "$net_name pins on $supply_layer"
  } else {
    miss "$net_name pins on {[dict keys $layers]}, the target is $supply_layer"
  }
}
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
      if {$floating <= 5} {
        puts "      [$inst getName]/[[$iterm getMTerm] getName] has no supply"
      }
    }
  }
}
if {$floating == 0} {
  pass "every supply pin connected"
} else {
  miss "$floating supply pins unconnected"
}

# Scan chains: walk each from scan_in through SI and QN to scan_out
# Scan flops (by SI) and scan_out that a chain net reaches, through the
# buffers and inverters that the flow put on ports, long nets and for hold
proc chain_step {net scan_out} {
  set found {}
  set ended 0
  set nets [list $net]
  for {set depth 0} {$depth < 16 && [llength $nets] > 0} {incr depth} {
    set next_nets {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {$bterm eq $scan_out} {
          set ended 1
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
          lappend found $inst
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next_nets [$output getNet]
            }
          }
        }
      }
    }
    set nets $next_nets
  }
  if {[llength $found] > 1} {
    miss "a chain net reaches [llength $found] scan inputs"
  }
  return [list [lindex $found 0] $ended]
}

lassign [dict get $target chains] first_chain chain_count
set limit [dict get $target chain_limit]
set excluded [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : {}}]
set in_chain {}
for {set index $first_chain} {$index < $first_chain + $chain_count} {incr index} {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    miss "chain $index has no scan_in or scan_out port"
    continue
  }
  set net [$scan_in getNet]
  set length 0
  set clocks {}
  set ended 0
  while {$net ne "NULL" && $length <= 20000} {
    lassign [chain_step $net $scan_out] next ended
    if {$next eq ""} {
      break
    }
    incr length
    dict set in_chain [$next getName] $index
    dict set clocks [clock_port_of [$next findITerm CLK]] 1
    set net [[$next findITerm QN] getNet]
  }
  if {[dict size $clocks] > 1} {
    miss "chain $index mixes the clocks [dict keys $clocks]"
  }
  if {!$ended} {
    miss "chain $index does not reach scan_out\[$index\] (stops after $length flops)"
  } elseif {$length == 0 || $length > $limit} {
    miss "chain $index holds $length flops, the limit is $limit"
  } else {
    pass "chain $index: $length flops"
  }
}
set outside 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $in_chain [$inst getName]]} {
    continue
  }
  set listed [string match spare_* [$inst getName]]
  foreach pattern $excluded {
    if {[string match $pattern [$inst getName]]} {
      set listed 1
    }
  }
  if {!$listed} {
    incr outside
    if {$outside <= 5} {
      puts "      [$inst getName] is in no chain"
    }
  }
}
if {$outside == 0} {
  pass "every scan flop in a chain"
} else {
  miss "$outside scan flops in no chain"
}

if {$misses > 0} {
  puts "FAIL: $misses misses in $design"
  exit 1
}
puts "PASS: $design meets its floorplan and scan targets"
