# Top level placement regions

# Each lane's band stage stands in the band under its own lane's pins, and
# each lane's save queue at the end of the pocket's middle on that lane's
# side, so that no hop runs the whole width of the band. The ring node
# stands at the west end of the band beside the ring pins, and the core
# reset synchronizer in the middle of the pocket, the same distance from
# both ends.
#
# The placer keeps every other cell out of a region, so a band region spans
# only its lane's pins, and the band between them stays free for the
# repeaters of the long band wires. A group also takes the inverters between
# its flops and the lane, which would otherwise be pushed out of the band.
# Regions never overlap, since the detailed placer stops on overlaps.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set band [expr {round(35.0 * $dbu)}]
set stage_margin [expr {round(6.0 * $dbu)}]

proc microns {value} {
  return [format %.1f [expr {$value / 1000.0}]]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $found]
}

# Cells whose every signal net reaches only the group's cells and the given
# macro are part of the group
proc grow_group {members macro} {
  set inside [dict create $macro 1]
  foreach inst $members {
    dict set inside $inst 1
  }
  for {set pass 0} {$pass < 2} {incr pass} {
    foreach inst [[ord::get_db_block] getInsts] {
      if {[dict exists $inside $inst] || [[$inst getMaster] getType] eq "BLOCK"} {
        continue
      }
      set joined 0
      set foreign 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        if {[llength [$net getBTerms]] > 0} {
          set foreign 1
          break
        }
        foreach other [$net getITerms] {
          set owner [$other getInst]
          if {$owner eq $inst} {
            continue
          }
          if {[dict exists $inside $owner]} {
            set joined 1
          } else {
            set foreign 1
            break
          }
        }
        if {$foreign} {
          break
        }
      }
      if {$joined && !$foreign} {
        dict set inside $inst 1
        lappend members $inst
      }
    }
  }
  return $members
}

proc matching {patterns} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pattern $patterns {
      if {[regexp $pattern [$inst getName]]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

proc place_region {name x0 y0 x1 y1 members} {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  utl::info FLW 950 "Region $name at [microns $x0] [microns $y0] [microns $x1] [microns $y1] um\
    holds [llength $members] cells."
}

# Find the partitions, and the free middle of the pocket between the two
# groups of flow-state macros
set lanes [instances_of pme_lane]
set mask_box [[lindex [instances_of pme_mask] 0] getBBox]
set halo [expr {round(2.16 * $dbu)}]
set middle_left [[lindex [instances_of fakeram7_256x34] 3] getBBox]
set middle_left [expr {[$middle_left xMax] + $halo}]
set middle_right [[lindex [instances_of fakeram7_256x34] 4] getBBox]
set middle_right [expr {[$middle_right xMin] - $halo}]

# Ring node at the west end of the band, beside the ring pins
set ring_right [expr {[$core xMin] + round(12.0 * $dbu)}]
place_region ring [$core xMin] [$core yMin] $ring_right $band \
  [matching {{^u_ring_node\.} {^u_ring_reset_sync\.} {^u_core_reset_ring_sync\.}}]

# Band stages, over the span of their lane's pins
for {set index 0} {$index < 4} {incr index} {
  set lane [lindex $lanes $index]
  set pins_left ""
  set pins_right ""
  foreach iterm [$lane getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    if {$pins_left eq "" || [$box xMin] < $pins_left} {
      set pins_left [$box xMin]
    }
    if {$pins_right eq "" || [$box xMax] > $pins_right} {
      set pins_right [$box xMax]
    }
  }
  set lane_box [$lane getBBox]
  set x0 [expr {max($pins_left - $stage_margin, [$lane_box xMin], $ring_right + $stage_margin)}]
  set x1 [expr {min($pins_right + $stage_margin, [$lane_box xMax])}]
  set members [matching [list "^u_band$index\\." "^lane_rst_n\\\\?\\\[$index\\\\?\\\]"]]
  place_region band$index $x0 [$core yMin] $x1 $band [grow_group $members $lane]
}

# Save queues at the two ends of the pocket's middle, above the band, and
# the core half of the ring crossing beside the western queues, so that the
# ring node does not draw it along the band
set upper_bottom [expr {$band - round(2.0 * $dbu)}]
set upper_top [expr {[$mask_box yMin] - $halo}]
set queue_width [expr {round(24.0 * $dbu)}]
set gap [expr {round(2.0 * $dbu)}]
place_region queues_west $middle_left $upper_bottom [expr {$middle_left + $queue_width}] $upper_top \
  [matching {{^u_dispatch\.gen_save\\?\[[01]\\?\]}}]
place_region crossing [expr {$middle_left + $queue_width + $gap}] $upper_bottom \
  [expr {$middle_left + 2 * $queue_width + $gap}] $upper_top [matching {{^u_cross_core\.}}]
place_region queues_east [expr {$middle_right - $queue_width}] $upper_bottom $middle_right $upper_top \
  [matching {{^u_dispatch\.gen_save\\?\[[23]\\?\]}}]

# Core reset synchronizer in the middle of the pocket
set middle [expr {($middle_left + $middle_right) / 2}]
set reach [expr {round(3.0 * $dbu)}]
place_region reset [expr {$middle - $reach}] [$core yMin] [expr {$middle + $reach}] \
  [expr {[$core yMin] + 2 * $reach}] [matching {{^u_core_reset_sync\.}}]

