# Spare cell report

# SPARE_DB names the database and SPARE_REPORT the report. A spare is free
# while its output is open and its inputs are on its cluster's tie net or
# the clock. Distances run from cell centre to cell centre, x plus y.
if {![info exists ::env(SPARE_DB)] || ![file readable $::env(SPARE_DB)]} {
  puts "spares: no database [expr {[info exists ::env(SPARE_DB)] ? $::env(SPARE_DB) : {given}}]"
  puts "FAIL: spare report"
  exit 1
}
read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set design [$block getName]
puts "spares: reading $design from $::env(SPARE_DB)"

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_free {inst} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$mterm getIoType] eq "OUTPUT"} {
      if {$net ne "NULL"} {
        return 0
      }
    } elseif {$net eq "NULL" || !([string match spare_*_low [$net getName]] || [$mterm getName] eq "CLK")} {
      return 0
    }
  }
  return 1
}

# Sort the spares by type into bins of 24 um, and collect the other cells
set bin [expr {round(24.0 * $dbu)}]
set clusters {}
set counts {}
set free_counts {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getName]
  set name [$inst getName]
  if {[regexp {^spare_(\d+)_(\d+|tie)$} $name -> cluster member]} {
    dict set clusters $cluster 1
    if {$member eq "tie"} {
      continue
    }
    dict incr counts $type
    if {![dict exists $free_counts $type]} {
      dict set free_counts $type 0
    }
    if {[$inst isPlaced] && [is_free $inst]} {
      dict incr free_counts $type
      lassign [centre $inst] x y
      dict lappend bins($type) "[expr {$x / $bin}],[expr {$y / $bin}]" [list $x $y]
    }
    continue
  }
  if {[$master getType] ne "CORE" || ![$inst isPlaced] || [regexp {^(TAPCELL|FILLER|DECAP)} $type]} {
    continue
  }
  lappend cells $inst
}
set die [$block getDieArea]
set rings [expr {max([$die dx], [$die dy]) / $bin + 2}]

proc nearest {type x y} {
  global bins bin rings
  set cx [expr {$x / $bin}]
  set cy [expr {$y / $bin}]
  set best ""
  for {set ring 0} {$ring <= $rings} {incr ring} {
    for {set bx [expr {$cx - $ring}]} {$bx <= $cx + $ring} {incr bx} {
      set step [expr {abs($bx - $cx) == $ring ? 1 : 2 * $ring}]
      for {set by [expr {$cy - $ring}]} {$by <= $cy + $ring} {incr by $step} {
        if {![dict exists $bins($type) "$bx,$by"]} {
          continue
        }
        foreach point [dict get $bins($type) "$bx,$by"] {
          lassign $point px py
          set distance [expr {abs($px - $x) + abs($py - $y)}]
          if {$best eq "" || $distance < $best} {
            set best $distance
          }
        }
      }
    }
    if {$best ne "" && $best <= $ring * $bin} {
      break
    }
  }
  return $best
}

set total [tcl::mathop::+ 0 {*}[dict values $counts]]
set free_total [tcl::mathop::+ 0 {*}[dict values $free_counts]]
set lines {}
lappend lines [format "design %s: %d clusters, %d spare cells, %d free, %d placed cells around them" \
  $design [dict size $clusters] $total $free_total [llength $cells]]
lappend lines [format "%-22s %6s %6s %12s %12s  %s" type spares free "mean (um)" "max (um)" "farthest cell"]

# Measure each type from every placed cell
set failed 0
foreach type [lsort [dict keys $counts]] {
  puts "spares: measuring $type"
  if {[dict get $free_counts $type] == 0} {
    lappend lines [format "%-22s %6d %6d %12s %12s  %s" $type [dict get $counts $type] 0 - - "no free spare"]
    continue
  }
  set worst -1
  set worst_cell ""
  set sum 0.0
  foreach inst $cells {
    lassign [centre $inst] x y
    set distance [nearest $type $x $y]
    set sum [expr {$sum + $distance}]
    if {$distance > $worst} {
      set worst $distance
      set worst_cell $inst
    }
  }
  lassign [centre $worst_cell] x y
  lappend lines [format "%-22s %6d %6d %12.1f %12.1f  %s at (%.1f, %.1f)" $type [dict get $counts $type] \
    [dict get $free_counts $type] [expr {$sum / [llength $cells] / $dbu}] [expr {double($worst) / $dbu}] \
    [$worst_cell getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
if {$total == 0} {
  lappend lines "no spare cells in $design"
  set failed 1
}

set out [open $::env(SPARE_REPORT) w]
foreach line $lines {
  puts $out $line
  puts $line
}
close $out
if {$failed} {
  puts "FAIL: spare report of $design"
  exit 1
}
puts "PASS: spare report of $design in $::env(SPARE_REPORT)"
