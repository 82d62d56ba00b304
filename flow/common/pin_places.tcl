# Pins at fixed places, ahead of the pin placer: every port goes where
# PIN_PLACES puts it (see scripts/write_pin_places.tcl), and the flow stops
# on a port that the file leaves out, a line that names no port, an
# unreadable line, or a pin that does not land exactly on its box.
proc pin_places_read {path} {
  set places {}
  set dbu ""
  set file [open $path r]
  set number 0
  while {[gets $file line] >= 0} {
    incr number
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {[regexp {^dbu (\d+)$} $line -> value]} {
      set dbu $value
    } elseif {[regexp {^(\S+) (M\d+) (-?\d+) (-?\d+) (-?\d+) (-?\d+)$} $line -> name layer x0 y0 x1 y1]} {
      if {[dict exists $places $name]} {
        utl::error FLW 964 "$path line $number places $name a second time."
      }
      dict set places $name [list $layer $x0 $y0 $x1 $y1]
    } else {
      utl::error FLW 965 "$path line $number is not read: $line"
    }
  }
  close $file
  set tech_dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  if {$dbu ne $tech_dbu} {
    utl::error FLW 966 "$path is in units of '$dbu' a micron, the technology in $tech_dbu."
  }
  return $places
}

# Signal and clock ports; the supply ports are the grid's
proc pin_places_ports {} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend ports $bterm
    }
  }
  return $ports
}

# Pins not exactly where the places put them, each printed; a port without
# a pin counts as off
proc pin_places_compare {places} {
  set off 0
  foreach bterm [pin_places_ports] {
    set name [$bterm getName]
    if {![dict exists $places $name]} {
      puts "pin places: port $name has no place"
      incr off
      continue
    }
    set want [dict get $places $name]
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    if {$box eq ""} {
      puts "pin places: port $name has no pin"
      incr off
      continue
    }
    set got [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$got ne $want} {
      puts "pin places: $name is at $got, not at $want"
      incr off
    }
  }
  return $off
}

proc pin_places_apply {} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set places [pin_places_read $::env(PIN_PLACES)]
  set ports {}
  foreach bterm [pin_places_ports] {
    lappend ports [$bterm getName]
  }
  foreach name $ports {
    if {![dict exists $places $name]} {
      utl::error FLW 967 "$::env(PIN_PLACES) has no place for port $name."
    }
  }
  dict for {name place} $places {
    if {[lsearch -exact $ports $name] < 0} {
      utl::error FLW 968 "$::env(PIN_PLACES) places $name, which is not a port."
    }
    lassign $place layer x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2.0 / $dbu}]
    set y [expr {($y0 + $y1) / 2.0 / $dbu}]
    set w [expr {($x1 - $x0) / double($dbu)}]
    set h [expr {($y1 - $y0) / double($dbu)}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $w $h]
  }
  set off [pin_places_compare $places]
  if {$off > 0} {
    utl::error FLW 969 "$off pins are not at their places."
  }
  puts "pin places: [dict size $places] ports placed from $::env(PIN_PLACES)"
}

# The check script reads the procedures only
if {![info exists ::pin_places_procs_only]} {
  pin_places_apply
}
