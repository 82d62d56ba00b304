# Scan lane ECO

# Stop before reading the database when no edit is listed
set edits [expr {[info exists ::env(ECO_EDIT)] ? $::env(ECO_EDIT) : ""}]
if {[llength $edits] == 0} {
  utl::error FLW 959 "No edit is listed: put the change in eco/edits or name it in ECO_EDIT."
}

# A metal-only ECO keeps the base layers: no cell is added, removed, moved
# or resized, fill and decap included
set metal_only [expr {[info exists ::env(ECO_METAL_ONLY)] && $::env(ECO_METAL_ONLY) eq "1"}]
puts "eco: [expr {$metal_only ? {metal-only} : {full}}] mode"

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_DB)
read_sdc $::env(ECO_START_SDC)
source $::env(LAYER_PARASITICS_FILE)
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc is_fill {inst} {
  return [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]
}

proc signal_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc net_name {iterm} {
  set net [$iterm getNet]
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

# Record every start cell's place, status and connections
set start_place {}
set start_master {}
set start_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set start_place $name [list [$inst getPlacementStatus] {*}[$inst getLocation]]
  dict set start_master $name [list [[$inst getMaster] getName] [$inst getOrient]]
  if {[is_fill $inst]} {
    continue
  }
  foreach iterm [signal_pins $inst] {
    dict set start_nets $name/[[$iterm getMTerm] getName] [net_name $iterm]
  }
}
puts "eco: start database has [dict size $start_place] instances"

# Helpers for the edit

# Take the nearest unused spare of a master: its inputs come off the
# cluster's tie net and it loses dont_touch, since it is a spare no longer
proc take_spare {master x y} {
  global block dbu
  set best ""
  set best_distance ""
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $master} {
      continue
    }
    set free 1
    foreach iterm [signal_pins $inst] {
      set net [net_name $iterm]
      if {[$iterm isOutputSignal] && $net ne ""} {
        set free 0
      }
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK" && ![string match spare_*_low $net]} {
        set free 0
      }
    }
    if {!$free} {
      continue
    }
    lassign [$inst getLocation] sx sy
    set distance [expr {abs($sx - $x * $dbu) + abs($sy - $y * $dbu)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 960 "No unused spare $master is left."
  }
  $best setDoNotTouch 0
  foreach iterm [signal_pins $best] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
      $iterm disconnect
    }
  }
  utl::info FLW 961 [format "Took spare %s (%s), %.1f um from (%.1f, %.1f)." [$best getName] $master \
    [expr {$best_distance / double($dbu)}] $x $y]
  return [$best getName]
}

# Rename a start cell, such as a spare flop that takes its register's name,
# and keep its record as a start cell under the new name
proc rename_cell {old new} {
  global block start_place start_nets
  set inst [$block findInst $old]
  if {$inst eq "NULL" || ![dict exists $start_place $old]} {
    utl::error FLW 968 "No start cell $old to rename."
  }
  $inst rename $new
  dict set start_place $new [dict get $start_place $old]
  dict unset start_place $old
  foreach key [dict keys $start_nets $old/*] {
    dict set start_nets $new/[string range $key [string length $old/] end] [dict get $start_nets $key]
    dict unset start_nets $key
  }
  utl::info FLW 969 "Renamed $old to $new."
}

# Give a cell's place in um
proc location_of {name} {
  global block dbu
  lassign [[$block findInst $name] getLocation] x y
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Place a new cell at a point, in um; legalisation moves it to a site
proc place_cell {name x y} {
  global block dbu
  set inst [$block findInst $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

# Put a scan flop into the chain of its nearest chained flop, just ahead
# of that flop, with the same scan enable. The flop's own clock must be
# the chain's, which holds for every flop of the lane.
proc join_scan_chain {name} {
  global block
  set flop [$block findInst $name]
  lassign [$flop getLocation] x y
  set best ""
  set best_distance ""
  foreach inst [$block getInsts] {
    if {$inst eq $flop || ![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set net [net_name [$inst findITerm SI]]
    if {$net eq "" || [string match spare_*_low $net]} {
      continue
    }
    lassign [$inst getLocation] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 962 "No chained scan flop is left for $name."
  }
  set scan_net [[$best findITerm SI] getNet]
  set enable_net [[$best findITerm SE] getNet]
  foreach pin {SI SE} {
    [$flop findITerm $pin] disconnect
  }
  [$flop findITerm SI] connect $scan_net
  [$flop findITerm SE] connect $enable_net
  set output [$flop findITerm QN]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block ${name}_scan_q]
  }
  [$best findITerm SI] disconnect
  [$best findITerm SI] connect [$output getNet]
  utl::info FLW 963 "Joined $name to the chain ahead of [$best getName]."
}

# Find registers and pins. Layout repair rebuffers and swaps pins on the
# nets that synthesis named, so an edit reaches every point from a register
# and checks it by its logic function.

proc register_cell {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 970 "Register $name is not in the database."
  }
  return $inst
}

# Bit of a slot in the slot ring, counted in slot_t from span_ident (0) to
# active (66). The low 64 bits are the slot's gated body, the top three its
# flags.
set slot_body_bits 64

proc slot_register {stage slot bit} {
  global slot_body_bits
  if {$bit < $slot_body_bits} {
    return [register_cell [format {u_track.g_stage\[%d\].g_slot\[%d\].body\[%d\]$_DFF_P_} $stage $slot $bit]]
  }
  return [register_cell [format {u_track.g_stage\[%d\].g_slot\[%d\].flags\[%d\]$_DFF_P_} $stage $slot \
    [expr {$bit - $slot_body_bits}]]]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 971 "[$inst getName]/$pin has no net."
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Follow a net back through buffers and inverters. Each step is the net and
# its parity against the start: start = step xor parity.
proc trace_back {net} {
  set steps [list [list $net 0]]
  set parity 0
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^INV} $master]} {
      set parity [expr {!$parity}]
    } elseif {![regexp {^(BUF|HB)} $master]} {
      break
    }
    set net [pin_net $inst A]
    lappend steps [list $net $parity]
  }
  return $steps
}

# Evaluate logic from the cells' Liberty functions

proc output_function {inst} {
  foreach iterm [signal_pins $inst] {
    if {[$iterm isOutputSignal]} {
      set name [[$inst getMaster] getName]/[[$iterm getMTerm] getName]
      set function [get_property [lindex [get_lib_pins */$name] 0] function]
      if {![regexp {^[A-Za-z0-9_()!*+ ]+$} $function]} {
        utl::error FLW 972 "Function '$function' of $name is not read."
      }
      return $function
    }
  }
  utl::error FLW 973 "[$inst getName] has no output."
}

proc evaluate {function values} {
  set expression [string map {* && + ||} $function]
  regsub -all {[A-Za-z_][A-Za-z0-9_]*} $expression {[dict get $values &]} expression
  return [expr [subst $expression]]
}

# Value of a net for given values of its leaf nets, through at most depth
# cells. A register or a net outside the leaves raises an error.
proc net_value {net leaves depth} {
  set name [$net getName]
  if {[dict exists $leaves $name]} {
    return [dict get $leaves $name]
  }
  set driver [driver_of $net]
  if {$driver eq "" || $depth == 0} {
    error "$name is outside the cone"
  }
  set inst [$driver getInst]
  if {[$inst findITerm CLK] ne "NULL"} {
    error "$name comes from a register"
  }
  set values {}
  foreach iterm [signal_pins $inst] {
    if {[$iterm isInputSignal]} {
      dict set values [[$iterm getMTerm] getName] [net_value [$iterm getNet] $leaves [expr {$depth - 1}]]
    }
  }
  return [evaluate [output_function $inst] $values]
}

# Whether a net computes an expression of named leaf nets, for every
# value of the leaves
proc net_is {net leaves expression {depth 4}} {
  set names [dict keys $leaves]
  for {set code 0} {$code < (1 << [llength $names])} {incr code} {
    set values {}
    set bits {}
    set index 0
    foreach name $names {
      set bit [expr {($code >> $index) & 1}]
      dict set values [[dict get $leaves $name] getName] $bit
      dict set bits $name $bit
      incr index
    }
    if {[catch {net_value $net $values $depth} value]} {
      return 0
    }
    if {$value != [dict with bits {expr $expression}]} {
      return 0
    }
  }
  return 1
}

# Add a gate that drives a new net of the given name from named pins
proc add_gate {name master pins} {
  global block
  make_instance ${name}_driver $master
  make_net $name
  set inst [$block findInst ${name}_driver]
  set net [$block findNet $name]
  foreach {pin input} $pins {
    [$inst findITerm $pin] connect $input
  }
  [$inst findITerm Y] connect $net
  return $net
}

# Put a gate between a register's data input and the net that drove it
proc gate_data {flop name master pins} {
  set old [pin_net $flop D]
  set terminal [$flop findITerm D]
  $terminal disconnect
  set net [add_gate $name $master [string map [list @data $old] $pins]]
  $terminal connect $net
  return [list $old $net]
}

# Tie net of the spare cluster nearest to a cell
proc nearest_tie {inst} {
  global block
  lassign [$inst getLocation] x y
  set best ""
  set best_distance ""
  foreach tie [$block getInsts] {
    if {![string match spare_*_tie [$tie getName]]} {
      continue
    }
    lassign [$tie getLocation] tx ty
    set distance [expr {abs($tx - $x) + abs($ty - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $tie
      set best_distance $distance
    }
  }
  return [pin_net $best L]
}

# Inverted output of a named register
proc qn_of {name} {
  return [pin_net [register_cell $name] QN]
}

# Drive a new net from a spare gate: taken near a point, or one already taken
set eco_nets 0
proc spare_gate {master x y inputs} {
  global block eco_nets
  if {[string match spare_* $master]} {
    set inst [$block findInst $master]
  } else {
    set inst [$block findInst [take_spare ${master}_ASAP7_75t_R $x $y]]
  }
  set pins {}
  foreach iterm [signal_pins $inst] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    } else {
      set output $iterm
    }
  }
  if {[llength $pins] != [llength $inputs]} {
    utl::error FLW 974 "[$inst getName] has [llength $pins] inputs, not [llength $inputs]."
  }
  foreach iterm $pins net $inputs {
    $iterm connect $net
  }
  set net [odb::dbNet_create $block eco_net_[incr eco_nets]]
  $output connect $net
  return $net
}

# Take the two spares next to a pin that the pin's path runs through. An
# edit that reserves them for every pin first keeps them all close.
set eco_reserved {}
proc reserve_pin_gates {name pin operation} {
  global eco_reserved
  if {[dict exists $eco_reserved $name/$pin]} {
    return [dict get $eco_reserved $name/$pin]
  }
  lassign [location_of $name] x y
  if {$operation eq "or"} {
    set gates [list [take_spare NAND2x1_ASAP7_75t_R $x $y] [take_spare INVx1_ASAP7_75t_R $x $y]]
  } elseif {$operation eq "andnot"} {
    set gates [list [take_spare AOI22x1_ASAP7_75t_R $x $y] [take_spare INVx1_ASAP7_75t_R $x $y]]
  } else {
    utl::error FLW 977 "Unknown operation $operation."
  }
  dict set eco_reserved $name/$pin $gates
  return $gates
}

# Add a product of literals to the net on an input pin, ORed in or masked
# out (andnot), from the spares nearest the pin's cell. Each literal is a
# net name and 1 where the net is the literal, 0 where it is its complement.
proc add_product {name pin operation literals} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
    utl::error FLW 975 "No pin $name/$pin."
  }
  set iterm [$inst findITerm $pin]
  set net [pin_net $inst $pin]
  lassign [location_of $name] x y

  lassign [reserve_pin_gates $name $pin $operation] last combine
  set true {}
  set false {}
  foreach literal $literals {
    lassign $literal literal_name direct
    set literal_net [$block findNet $literal_name]
    if {$literal_net eq "NULL"} {
      utl::error FLW 976 "No net $literal_name."
    }
    lappend [expr {$direct ? "true" : "false"}] $literal_net
  }

  # Fold the literals into at most two nets that each carry a product
  while {1} {
    if {[llength $false] >= 2} {
      lappend true [spare_gate NOR2x1 $x $y [list [lindex $false 0] [lindex $false 1]]]
      set false [lrange $false 2 end]
    } elseif {[llength $false] == 1 && [llength $true] >= 2} {
      lappend false [spare_gate NAND2x1 $x $y [list [lindex $true 0] [lindex $true 1]]]
      set true [lrange $true 2 end]
    } elseif {[llength $false] == 1} {
      lappend true [spare_gate INVx1 $x $y $false]
      set false {}
    } elseif {[llength $true] > 2} {
      lappend false [spare_gate NAND2x1 $x $y [list [lindex $true 0] [lindex $true 1]]]
      set true [lrange $true 2 end]
    } else {
      break
    }
  }
  lassign [concat $true $true] first second

  # Combine with the pin's net and move the pin to the result
  if {$operation eq "or"} {
    set product [spare_gate NAND2x1 $x $y [list $first $second]]
    set inverse [spare_gate $combine $x $y [list $net]]
    set result [spare_gate $last $x $y [list $inverse $product]]
  } else {
    set inverse [spare_gate $combine $x $y [list $net]]
    set result [spare_gate $last $x $y [list $first $second $inverse $inverse]]
  }
  $iterm disconnect
  $iterm connect $result
  utl::info FLW 978 "Moved $name/$pin from [$net getName] to [$result getName] ($operation)."
}

# Repair a net from a spare buffer: the listed load pins (INST/PIN) move to
# the buffer's output, which stands near their middle
proc spare_buffer {name loads} {
  global block dbu
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 979 "No net $name."
  }
  set xs {}
  set ys {}
  set pins {}
  foreach load $loads {
    set inst [$block findInst [file dirname $load]]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [file tail $load]]}]
    if {$iterm eq "NULL" || [$iterm getNet] ne $net} {
      utl::error FLW 985 "$load is not a load of $name."
    }
    lappend pins $iterm
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}]
  set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}]
  set output [spare_gate BUFx2 $x $y [list $net]]
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $output
  }
  utl::info FLW 986 "Moved [llength $pins] loads of $name to [$output getName]."
  return $output
}

# Refuse every command that would change a cell in a metal-only ECO
if {$metal_only} {
  namespace eval eco_refused {}
  foreach command {make_instance delete_instance replace_cell insert_buffer remove_buffers
                   repair_design repair_timing repair_antennas detailed_placement filler_placement
                   remove_fillers odb::dbInst_create odb::dbInst_destroy place_cell add_gate gate_data} {
    if {[info commands $command] eq "" && [info procs $command] eq ""} {
      continue
    }
    rename $command ::eco_refused::[namespace tail $command]
    proc $command args [list utl::error FLW 980 \
      "Metal-only ECO: $command would add, remove, move or resize a cell."]
  }
}

# Start the incremental global route, then apply the edits in order
global_route -start_incremental
foreach edit $edits {
  puts "eco: applying $edit"
  source $edit
}
global_connect

# Find the new cells and the pins whose net changed
set new_cells {}
set touched_cells {}
set touched_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_place $name]} {
    lappend new_cells $inst
    foreach iterm [signal_pins $inst] {
      dict set touched_nets [net_name $iterm] 1
    }
    continue
  }
  if {[is_fill $inst]} {
    continue
  }
  foreach iterm [signal_pins $inst] {
    set key $name/[[$iterm getMTerm] getName]
    set before [dict get $start_nets $key]
    set after [net_name $iterm]
    if {$before ne $after} {
      dict set touched_cells $name 1
      dict set touched_nets $before 1
      dict set touched_nets $after 1
    }
  }
}
foreach name [dict keys $start_place] {
  if {[$block findInst $name] eq "NULL"} {
    utl::error FLW 964 "The edit removed $name; take cells out of use, do not delete them."
  }
}

# Stop on an input that the edit left open
foreach inst [$block getInsts] {
  foreach iterm [signal_pins $inst] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      utl::error FLW 966 "Input [$inst getName]/[[$iterm getMTerm] getName] is left open."
    }
  }
}

# Hold every cell of the start in a metal-only ECO: same master, place,
# orientation and status, and no new cell
proc check_base_layers {} {
  global block start_place start_master
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_master $name]} {
      utl::error FLW 981 "Metal-only ECO: cell $name is new."
    }
    if {[list [[$inst getMaster] getName] [$inst getOrient]] ne [dict get $start_master $name] ||
        [list [$inst getPlacementStatus] {*}[$inst getLocation]] ne [dict get $start_place $name]} {
      utl::error FLW 982 "Metal-only ECO: cell $name changed its master, place or status."
    }
  }
  if {[llength [$block getInsts]] != [dict size $start_master]} {
    utl::error FLW 984 "Metal-only ECO: the start had [dict size $start_master] cells, now\
      [llength [$block getInsts]]."
  }
}

if {$metal_only} {
  check_base_layers
  dict unset touched_nets ""
  puts "eco: no new cells, [dict size $touched_cells] start cells reconnected,\
    [dict size $touched_nets] nets touched"
} else {
  # Place each new cell that the edit left unplaced at the middle of the
  # pins on its nets
  foreach cell $new_cells {
    if {[$cell isPlaced]} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [signal_pins $cell] {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] ne $cell && [[$other getInst] isPlaced]} {
          set box [[$other getInst] getBBox]
          lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
          lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
    }
    if {[llength $xs] == 0} {
      utl::error FLW 967 "New cell [$cell getName] has no placed neighbour to stand by."
    }
    $cell setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
      [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $cell setPlacementStatus PLACED
  }
  dict unset touched_nets ""
  puts "eco: [llength $new_cells] new cells, [dict size $touched_cells] start cells reconnected,\
    [dict size $touched_nets] nets touched"

  # Clear fill from each new cell's place, one row above and below and 2 um
  # to either side, so legalisation has room close to where it was put
  set removed 0
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  foreach cell $new_cells {
    lassign [$cell getLocation] x y
    set x0 [expr {$x - 2 * $dbu}]
    set x1 [expr {$x + [[$cell getMaster] getWidth] + 2 * $dbu}]
    set y0 [expr {$y - $row_height}]
    set y1 [expr {$y + 2 * $row_height}]
    foreach inst [$block getInsts] {
      if {![is_fill $inst]} {
        continue
      }
      set box [$inst getBBox]
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        odb::dbInst_destroy $inst
        incr removed
      }
    }
  }
  puts "eco: removed $removed fill cells around the new cells"

  # Legalise the new cells alone: every start cell is locked meanwhile
  foreach inst [$block getInsts] {
    if {[dict exists $start_place [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
  if {[llength $new_cells] > 0} {
    detailed_placement
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_place $name]} {
      lassign [dict get $start_place $name] status x y
      $inst setPlacementStatus $status
      if {[$inst getLocation] ne [list $x $y]} {
        utl::error FLW 965 "Start cell $name moved in legalisation."
      }
    }
  }
  foreach cell $new_cells {
    lassign [$cell getLocation] x y
    puts [format "eco: new cell %s (%s) at (%.3f, %.3f)" [$cell getName] [[$cell getMaster] getName] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}

# Destroy the wires of every touched net and route them again
foreach name [lsort [dict keys $touched_nets]] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "eco: reroute $name"
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -droute_end_iter 64 -verbose 1

# Repair antennas if the new wires break the rule
set antennas [check_antennas]
puts "eco: $antennas antenna violations after routing"
if {$antennas > 0 && $metal_only} {
  utl::error FLW 983 "Metal-only ECO: $antennas antenna violations after routing, and diodes\
    would be new cells."
}
if {$antennas > 0} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -droute_end_iter 64 -verbose 1
  set antennas [check_antennas]
  puts "eco: $antennas antenna violations after repair"
}

# Refill the rows and join the new cells to the grid
if {!$metal_only} {
  filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
}
global_connect
check_placement -verbose
if {$metal_only} {
  check_base_layers
  puts "eco: every start cell keeps its master, place, orientation and status"
}

# Write the database for the final stage, with the start's constraints
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_START_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
puts "eco: wrote $::env(RESULTS_DIR)/6_1_fill.odb"
