# Bump model of the top

# Writes the sign-off's supply sources for the top from its final DEF. The
# bumps stand on a 50 um pitch for each rail in staggered rows: VDD and VSS
# alternate along a row, and every other row is shifted by half a pitch.
# Each bump is a 16 um pad, centred between two neighbouring M9 straps of its
# rail, and fed at the points of both straps under the pad. Run it again with 'make top-bumps' whenever the M9 straps move.
foreach lef $::env(BUMP_LEFS) {
  read_lef $lef
}
read_def $::env(BUMP_DEF)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set pitch 50.0
set pad 16.0
set points_along {-7.0 0.0 7.0}

# Collect the M9 straps of each rail as {centre bottom top}
foreach net_name {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  dict set rails $net_name $straps
  puts "bumps: $net_name has [llength $straps] M9 straps"
}

# Place the bumps and find the strap points under each pad. A bump moves
# from its place on the lattice to the nearest midpoint between two straps
# of its rail; the straps repeat, so the whole lattice moves alike.
set half [expr {$pitch / 2.0}]
set rows [expr {int(floor(($height - $half) / $pitch)) + 1}]
foreach net_name {VDD VSS} {
  set straps [lsort -real -index 0 [dict get $rails $net_name]]
  set sources {}
  set bumps 0
  for {set row 0} {$row < $rows} {incr row} {
    set y [expr {$half + $row * $pitch}]
    set shift [expr {(($row % 2) ^ ($net_name eq "VSS")) * $half}]
    for {set x [expr {$half + $shift}]} {$x + $pad / 2.0 <= $width} {set x [expr {$x + $pitch}]} {
      set best ""
      for {set index 0} {$index + 1 < [llength $straps]} {incr index} {
        set pair [lrange $straps $index [expr {$index + 1}]]
        set middle [expr {([lindex $pair 0 0] + [lindex $pair 1 0]) / 2.0}]
        if {[lindex $pair 1 0] - [lindex $pair 0 0] < $pad &&
            ($best eq "" || abs($middle - $x) < abs([lindex $best 0] - $x))} {
          set best [list $middle $pair]
        }
      }
      if {$best eq ""} {
        continue
      }
      incr bumps
      foreach strap [lindex $best 1] {
        lassign $strap centre bottom top
        foreach offset $points_along {
          set point [expr {$y + $offset}]
          if {$point >= $bottom && $point <= $top} {
            lappend sources [format {["M9", %.2f, %.2f]} $centre $point]
          }
        }
      }
    }
  }
  dict set found_sources $net_name $sources
  puts "bumps: $net_name has $bumps bumps and [llength $sources] source points"
}

# Write the sources as a sign-off configuration part
set out [open $::env(BUMP_TOML) w]
puts $out "# Top bump model, written by signoff/flathead_pme_bumps.tcl from the final DEF"
puts $out ""
puts $out "\[power\]"
foreach net_name {VDD VSS} {
  set sources [dict get $found_sources $net_name]
  puts $out "sources.$net_name = \["
  for {set index 0} {$index < [llength $sources]} {incr index 3} {
    set line [join [lrange $sources $index [expr {$index + 2}]] ", "]
    puts $out "  $line[expr {$index + 3 < [llength $sources] ? "," : ""}]"
  }
  puts $out "\]"
}
close $out
puts "bumps: wrote $::env(BUMP_TOML)"
