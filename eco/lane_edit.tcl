# Lane netlist edit

# Slot ring fields
set slots 11
set slot_bits 67
set first_low 50
set first_width 15

# Find registers and pins. Layout repair rebuffered and swapped pins on the
# nets that synthesis named, so every point is reached from a register and
# checked by its logic function.

proc register_cell {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 970 "Register $name is not in the database."
  }
  return $inst
}

proc slot_register {stage bit} {
  return [register_cell [format {u_track.slot_ring\[%d\]\[%d\]$_DFF_P_} $stage $bit]]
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

# Find a slot's first-field select. Each bit of first in stage 2 comes from
# a mux cell that takes open_address or the stage-1 first under one select
# net. Its pins read that net or its inverse through buffers, so each pin's
# polarity is worked out, and the nearest inverse net is kept as a source.
proc first_select {slot} {
  global slot_bits first_low first_width
  set root ""
  set root_is_select ""
  set select_pins {}
  set inverse_pins {}
  set inverse_source ""
  set inverse_depth ""
  for {set k 0} {$k < $first_width} {incr k} {
    set bit [expr {$slot * $slot_bits + $first_low + $k}]
    set address [pin_net [register_cell [format {u_track.open_address\[%d\]$_DFF_P_} $k]] QN]
    set first [pin_net [slot_register 1 $bit] QN]
    set data [pin_net [slot_register 2 $bit] D]
    set mux [[driver_of [lindex [trace_back $data] end 0]] getInst]

    # Sort the mux cell's inputs: the data bits, and the select
    set pins {}
    set cell_root ""
    foreach iterm [signal_pins $mux] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set steps [trace_back [$iterm getNet]]
      set source [lindex $steps end 0]
      if {$source eq $address || $source eq $first} {
        continue
      }
      if {$cell_root ne "" && $source ne $cell_root} {
        utl::error FLW 974 "Mux [$mux getName] of slot $slot reads two selects."
      }
      set cell_root $source
      lappend pins [list $iterm $steps]
    }
    if {$cell_root eq "" || ($root ne "" && $cell_root ne $root)} {
      utl::error FLW 975 "Mux [$mux getName] of slot $slot does not read the slot's select."
    }
    set root $cell_root

    # Prove the mux and find which level of the root net picks the address
    set leaves [dict create address $address first $first select $root]
    if {[net_is $data $leaves {$select ? !$address : !$first} 8]} {
      set high 1
    } elseif {[net_is $data $leaves {$select ? !$first : !$address} 8]} {
      set high 0
    } else {
      utl::error FLW 976 "Bit $k of first in slot $slot is not a mux of open_address and first."
    }
    if {$root_is_select ne "" && $high != $root_is_select} {
      utl::error FLW 977 "Slot $slot's first-field cells disagree on the select's polarity."
    }
    set root_is_select $high

    # A pin takes the select where its parity differs from the root's level
    foreach pin $pins {
      lassign $pin iterm steps
      set root_parity [lindex $steps end 1]
      if {$root_parity != $high} {
        lappend select_pins $iterm
      } else {
        lappend inverse_pins $iterm
      }
      set depth [llength $steps]
      foreach step $steps {
        incr depth -1
        lassign $step net parity
        if {($root_parity ^ $parity) == $high && ($inverse_depth eq "" || $depth < $inverse_depth)} {
          set inverse_source $net
          set inverse_depth $depth
        }
      }
    }
  }
  return [dict create root $root root_is_select $root_is_select select_pins $select_pins \
    inverse_pins $inverse_pins inverse_source $inverse_source]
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

proc qn_of {name} {
  return [pin_net [register_cell $name] QN]
}

# Loop registers that the new logic reads
set valid_inverted [qn_of {u_loop.event_valid$_DFF_P_}]
set end_inverted [qn_of {u_loop.event_end$_DFF_P_}]
set digit_inverted [qn_of {u_loop.event_is_digit$_DFF_P_}]
set open_card [register_cell {u_track.open_card$_DFF_P_}]

# Find the byte-step digit term among the inputs of open_card's data cell
set digit_step ""
set open_card_cell [[driver_of [pin_net $open_card D]] getInst]
foreach iterm [signal_pins $open_card_cell] {
  if {[$iterm isInputSignal] && [net_is [$iterm getNet] \
      [dict create valid $valid_inverted end $end_inverted digit $digit_inverted] {!$valid && $end && !$digit}]} {
    set digit_step [$iterm getNet]
    break
  }
}
if {$digit_step eq ""} {
  utl::error FLW 978 "No input of [$open_card_cell getName] is the byte step of a digit."
}
puts "eco: byte step of a digit is net [$digit_step getName]"

# Find the inverse end step among the cells that read event_end
set not_end ""
foreach iterm [$end_inverted getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || [$inst findITerm CLK] ne "NULL"} {
    continue
  }
  foreach output [signal_pins $inst] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL" && \
        [net_is [$output getNet] [dict create valid $valid_inverted end $end_inverted] {$valid || $end} 1]} {
      set not_end [$output getNet]
    }
  }
  if {$not_end ne ""} {
    break
  }
}
if {$not_end eq ""} {
  utl::error FLW 979 "No cell that reads event_end gives the inverse end step."
}
puts "eco: inverse end step is net [$not_end getName]"

# Register open_is_digit on a spare scan flop near open_card, then put it
# in the nearest scan chain. The spare takes the register's name, without
# which the equivalence check pairs no register with it.
lassign [location_of [$open_card getName]] x y
set spare [take_spare SDFHx1_ASAP7_75t_R $x $y]
rename_cell $spare {u_track.open_is_digit$_DFF_P_}
set digit_flop [register_cell {u_track.open_is_digit$_DFF_P_}]
make_net eco_open_is_digit_inverted
set open_digit_inverted [$block findNet eco_open_is_digit_inverted]
[$digit_flop findITerm D] connect $digit_step
[$digit_flop findITerm QN] connect $open_digit_inverted
join_scan_chain [$digit_flop getName]
puts "eco: open_is_digit is spare $spare, clocked by [[pin_net $digit_flop CLK] getName]"

# Buffer the inverse end step for the slots' packet-end gates
set not_end_step [add_gate eco_not_end_step BUFx4_ASAP7_75t_R [list A $not_end]]

# Edit each slot
set touched_pins 0
for {set slot 0} {$slot < $slots} {incr slot} {
  set base [expr {$slot * $slot_bits}]

  # Decode the seventh card digit from the stage-1 fields
  set active [pin_net [slot_register 1 [expr {$base + 66}]] QN]
  set ident [pin_net [slot_register 1 [expr {$base + 65}]] QN]
  set count {}
  foreach bit {49 48 47 46 45} {
    lappend count [pin_net [slot_register 1 [expr {$base + $bit}]] QN]
  }
  lassign $count count4 count3 count2 count1 count0
  set long [add_gate eco_slot${slot}_ident_or_long NAND3x1_ASAP7_75t_R \
    [list A $ident B $count4 C $count3]]
  set not_seventh [add_gate eco_slot${slot}_not_digit_seven OR5x1_ASAP7_75t_R \
    [list A $count2 B $count1 C $count0 D $active E $open_digit_inverted]]

  # Widen the first-field select by the seventh digit
  set select [first_select $slot]
  set inverse [dict get $select inverse_source]
  set hold [add_gate eco_slot${slot}_first_hold OA21x2_ASAP7_75t_R \
    [list A1 $not_seventh A2 $long B $inverse]]
  set widened [add_gate eco_slot${slot}_first_select OAI21x1_ASAP7_75t_R \
    [list A1 $not_seventh A2 $long B $inverse]]
  set old_select [expr {[dict get $select root_is_select] ? {$root} : {!$root}}]
  set leaves [dict create root [dict get $select root] digit $open_digit_inverted active $active ident $ident \
    count4 $count4 count3 $count3 count2 $count2 count1 $count1 count0 $count0]
  set seventh {!$digit && !$active && $ident && $count4 && $count3 && !$count2 && !$count1 && !$count0}
  if {![net_is $widened $leaves "$old_select || ($seventh)" 6]} {
    utl::error FLW 980 "The new select of slot $slot is not the old one or the seventh digit."
  }
  foreach iterm [dict get $select select_pins] {
    $iterm disconnect
    $iterm connect $widened
  }
  foreach iterm [dict get $select inverse_pins] {
    $iterm disconnect
    $iterm connect $hold
  }
  set count_select [llength [dict get $select select_pins]]
  set count_inverse [llength [dict get $select inverse_pins]]
  incr touched_pins [expr {$count_select + $count_inverse}]
  puts "eco: slot $slot first select from [[dict get $select root] getName]\
    ([expr {[dict get $select root_is_select] ? {select} : {inverse}}]),\
    $count_select select and $count_inverse inverse pins moved, inverse source [$inverse getName]"

  # Stage-0 fields at the packet end
  set active [pin_net [slot_register 0 [expr {$base + 66}]] QN]
  set ident [pin_net [slot_register 0 [expr {$base + 65}]] QN]
  set count {}
  foreach bit {49 48 47 46 45} {
    lappend count [pin_net [slot_register 0 [expr {$base + $bit}]] QN]
  }
  lassign $count count4 count3 count2 count1 count0

  # Invert the stage-0 active on a spare, so that its register takes only
  # one more load: the last register of a scan chain is among them
  lassign [location_of [[slot_register 0 [expr {$base + 66}]] getName]] x y
  set inverter [register_cell [take_spare INVx1_ASAP7_75t_R $x $y]]
  make_net eco_slot${slot}_end_active
  set end_active [$block findNet eco_slot${slot}_end_active]
  [$inverter findITerm A] connect $active
  [$inverter findITerm Y] connect $end_active

  # Send no span for a card of six digits or fewer at the packet end
  set short [add_gate eco_slot${slot}_end_card_short AND3x1_ASAP7_75t_R \
    [list A $ident B $count4 C $count3]]
  set not_seven [add_gate eco_slot${slot}_end_not_seven OR3x1_ASAP7_75t_R \
    [list A $count2 B $count1 C $count0]]
  set allowed [add_gate eco_slot${slot}_span_allowed NAND3x1_ASAP7_75t_R \
    [list A $short B $not_seven C $end_active]]
  lassign [gate_data [slot_register 1 [expr {$base + 2}]] eco_slot${slot}_span_pending_next \
    OA21x2_ASAP7_75t_R [list A1 $allowed A2 $not_end_step B @data]] old new
  set leaves [dict create old $old not_end $not_end active $active ident $ident \
    count4 $count4 count3 $count3 count2 $count2 count1 $count1 count0 $count0]
  set kill {!$not_end && !$active && $ident && $count4 && $count3 && ($count2 || $count1 || $count0)}
  if {![net_is $new $leaves "\$old && !($kill)" 4]} {
    utl::error FLW 981 "The new span_pending of slot $slot is not the old one less a short card."
  }

  # Clear span_open of an idle slot at the packet end
  lassign [gate_data [slot_register 1 [expr {$base + 1}]] eco_slot${slot}_span_open_next \
    OA21x2_ASAP7_75t_R [list A1 $not_end_step A2 $end_active B @data]] old new
  if {![net_is $new [dict create old $old not_end $not_end active $active] {$old && ($not_end || !$active)} 4]} {
    utl::error FLW 982 "The new span_open of slot $slot is not the old one cleared in an idle slot."
  }
  incr touched_pins 2

  # Carry open slots on span_open alone: the cells that read both flags
  # take a tie-low in place of span_pending
  set pending [pin_net [slot_register 1 [expr {$base + 2}]] QN]
  set open [pin_net [slot_register 1 [expr {$base + 1}]] QN]
  set carry_pins {}
  foreach iterm [$pending getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [$inst findITerm CLK] ne "NULL"} {
      continue
    }
    foreach other [signal_pins $inst] {
      if {[$other getNet] eq $open} {
        lappend carry_pins $iterm
        break
      }
    }
  }
  if {[llength $carry_pins] == 0} {
    utl::error FLW 983 "No carry cell of slot $slot reads both span flags."
  }
  set carry_cells {}
  foreach iterm $carry_pins {
    set tie [nearest_tie [$iterm getInst]]
    $iterm disconnect
    $iterm connect $tie
    lappend carry_cells "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] to [$tie getName]"
  }
  incr touched_pins [llength $carry_pins]
  puts "eco: slot $slot span gates in, carry pins tied low: [join $carry_cells {, }]"
}
puts "eco: edit done, $touched_pins start pins moved"
