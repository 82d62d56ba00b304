# Spare cell clusters

# Clusters of spare gates and scan flops for a late ECO, on a grid over the
# logic area. SPARE_CELLS lists one cluster's masters and SPARE_PITCH the
# grid in um. Where SPARE_REACH is set, further clusters fill the gaps that
# the grid leaves beside macros and in narrow strips, until every spot that
# can hold a cell lies within that many um (x plus y) of a cluster. Each
# cluster ties its inputs to one tie cell of its own. Gates are dont_touch;
# flops stay free, since the tree builder has to reach them.
# The flow sources this file inside a procedure, so the procedures below
# share their state in global variables.
set ::spare_block [ord::get_db_block]
set ::spare_db [ord::get_db]
set ::spare_dbu [[$::spare_db getTech] getDbUnitsPerMicron]
set ::spare_masters $::env(SPARE_CELLS)
foreach master_name $::spare_masters {
  if {[$::spare_db findMaster $master_name] eq "NULL"} {
    utl::error FLW 921 "Spare master $master_name is not in the libraries."
  }
}
set block $::spare_block
set dbu $::spare_dbu

# Blocked spots: the macros and a channel around them
proc grown_boxes {margin_um} {
  set margin [expr {round($margin_um * $::spare_dbu)}]
  set boxes {}
  foreach inst [$::spare_block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }
  return $boxes
}
set macro_boxes [grown_boxes 3.0]

proc spot_is_free {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 0
    }
  }
  return 1
}

# Placement regions by their boxes, so that a cluster inside one joins its group
set ::spare_regions {}
foreach region [$block getRegions] {
  set groups [$region getGroups]
  if {[llength $groups] == 0} {
    continue
  }
  foreach box [$region getBoundaries] {
    lappend ::spare_regions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex $groups 0]]
  }
}

proc region_group {x y} {
  foreach box $::spare_regions {
    lassign $box x0 y0 x1 y1 group
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return $group
    }
  }
  return ""
}

set ::spare_clock [[$block findBTerm clk] getNet]
set ::spare_cluster 0
set ::spare_cells 0
set ::spare_spots {}

proc add_cluster {x y {column 0}} {
  set block $::spare_block
  set db $::spare_db
  set dbu $::spare_dbu
  set cluster $::spare_cluster

  # Create the cluster's tie cell and members, stacked in adjacent rows
  set group [region_group $x $y]
  set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] spare_${cluster}_tie]
  set tie_net [odb::dbNet_create $block spare_${cluster}_low]
  [$tie findITerm L] connect $tie_net
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  $tie setDoNotTouch 1
  set members [list $tie]
  set member 0
  foreach master_name $::spare_masters {
    set inst [odb::dbInst_create $block [$db findMaster $master_name] spare_${cluster}_$member]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      if {[$mterm getName] eq "CLK"} {
        $iterm connect $::spare_clock
      } else {
        $iterm connect $tie_net
      }
    }
    if {$column} {
      $inst setLocation $x [expr {$y + ($member + 1) * round(0.27 * $dbu)}]
    } else {
      $inst setLocation [expr {$x + ($member % 3) * round(1.0 * $dbu)}] \
        [expr {$y + ($member / 3 + 1) * round(0.27 * $dbu)}]
    }
    $inst setPlacementStatus PLACED
    if {![string match SDFH* $master_name]} {
      $inst setDoNotTouch 1
    }
    lappend members $inst
    incr member
    incr ::spare_cells
  }
  if {$group ne ""} {
    foreach inst $members {
      $group addInst $inst
    }
  }
  lappend ::spare_spots [list $x $y]
  incr ::spare_cluster
}

# Place the grid
set core [$block getCoreArea]
set step [expr {round($::env(SPARE_PITCH) * $dbu)}]
for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
  for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
    if {[spot_is_free $x $y $macro_boxes]} {
      add_cluster $x $y
    }
  }
}
set grid_clusters $::spare_cluster

# Fill the gaps: sample the rows every um, and put a cluster at the free
# spot nearest to the sample farthest from any cluster, until none lies
# beyond the reach. A cluster is about 4 um wide and 5 rows tall, so a spot
# keeps that clear of the core's top and right edges. Where no free spot is
# near, the cluster goes on the sample itself, in one column if its row is
# under 4 um wide, as between macros that stand back to back.
if {[info exists ::env(SPARE_REACH)] && $::env(SPARE_REACH) ne ""} {
  set reach [expr {round($::env(SPARE_REACH) * $dbu)}]

  # Index the rows' spans by their lower edge
  set row_spans {}
  set row_height 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
    set row_height [$box dy]
  }
  proc in_row {x y} {
    upvar 1 row_spans row_spans row_height row_height core core
    set bottom [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
    if {![dict exists $row_spans $bottom]} {
      return 0
    }
    foreach span [dict get $row_spans $bottom] {
      if {$x >= [lindex $span 0] && $x < [lindex $span 1]} {
        return [expr {[lindex $span 1] - [lindex $span 0]}]
      }
    }
    return 0
  }

  set sample_step [expr {round(1.0 * $dbu)}]
  set narrow [expr {round(4.0 * $dbu)}]
  set spot_right [expr {[$core xMax] - round(4.0 * $dbu)}]
  set spot_top [expr {[$core yMax] - round(1.5 * $dbu)}]
  set samples {}
  set nearest {}
  for {set y [expr {[$core yMin] + $sample_step / 2}]} {$y < [$core yMax]} {incr y $sample_step} {
    for {set x [expr {[$core xMin] + $sample_step / 2}]} {$x < [$core xMax]} {incr x $sample_step} {
      set span [in_row $x $y]
      if {$span == 0} {
        continue
      }
      set distance ""
      foreach spot $::spare_spots {
        lassign $spot sx sy
        set d [expr {abs($x - $sx) + abs($y - $sy)}]
        if {$distance eq "" || $d < $distance} {
          set distance $d
        }
      }
      set free [expr {[spot_is_free $x $y $macro_boxes] && $x <= $spot_right && $y <= $spot_top}]
      lappend samples [list $x $y $free [expr {$span < $narrow}]]
      lappend nearest [expr {$distance eq "" ? 1e12 : $distance}]
    }
  }
  while {1} {
    set worst 0
    set worst_index -1
    set index 0
    foreach distance $nearest {
      if {$distance > $worst} {
        set worst $distance
        set worst_index $index
      }
      incr index
    }
    if {$worst <= $reach} {
      break
    }

    # Take the free spot nearest to the worst sample, or the sample itself
    lassign [lindex $samples $worst_index] wx wy free column
    set best ""
    set best_distance ""
    foreach sample $samples {
      lassign $sample x y free
      if {!$free} {
        continue
      }
      set d [expr {abs($x - $wx) + abs($y - $wy)}]
      if {$best_distance eq "" || $d < $best_distance} {
        set best_distance $d
        set best [list $x $y]
      }
    }
    if {$best eq "" || $best_distance > $reach} {
      add_cluster $wx $wy $column
      set bx $wx
      set by $wy
    } else {
      lassign $best bx by
      add_cluster $bx $by
    }

    # Update each sample's distance with the new cluster alone
    set updated {}
    foreach sample $samples distance $nearest {
      lassign $sample x y
      set d [expr {abs($x - $bx) + abs($y - $by)}]
      lappend updated [expr {min($d, $distance)}]
    }
    set nearest $updated
  }
}

# Join their supply pins to the grid
global_connect

utl::info FLW 920 "Added $::spare_cluster spare clusters ([expr {$::spare_cluster - $grid_clusters}] to fill\
  gaps), $::spare_cells spare cells."
