# Lane spare cells

# Clusters of spare gates and scan flops for the late ECO, on a grid over the
# logic area. Each cluster ties its inputs to one tie cell of its own. Gates
# are dont_touch; flops stay free, since the tree builder has to reach them.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
set cluster_masters {
  NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R
  INVx1_ASAP7_75t_R INVx1_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R
  XOR2x1_ASAP7_75t_R BUFx2_ASAP7_75t_R SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
}
set pitch 12.0

# Blocked spots: the macros and a channel around them
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    set margin [expr {round(3.0 * $dbu)}]
    lappend macro_boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}

proc spot_is_free {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 0
    }
  }
  return 1
}

set clock_net [[$block findBTerm clk] getNet]
set core [$block getCoreArea]
set step [expr {round($pitch * $dbu)}]
set cluster 0
set cells 0
for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
  for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
    if {![spot_is_free $x $y $macro_boxes]} {
      continue
    }

    # Create the cluster's tie cell and members, stacked in adjacent rows
    set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] spare_${cluster}_tie]
    set tie_net [odb::dbNet_create $block spare_${cluster}_low]
    [$tie findITerm L] connect $tie_net
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    $tie setDoNotTouch 1
    set member 0
    foreach master_name $cluster_masters {
      set inst [odb::dbInst_create $block [$db findMaster $master_name] spare_${cluster}_$member]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        if {[$mterm getName] eq "CLK"} {
          $iterm connect $clock_net
        } else {
          $iterm connect $tie_net
        }
      }
      $inst setLocation [expr {$x + ($member % 3) * round(1.0 * $dbu)}] \
        [expr {$y + ($member / 3 + 1) * round(0.27 * $dbu)}]
      $inst setPlacementStatus PLACED
      if {![string match SDFH* $master_name]} {
        $inst setDoNotTouch 1
      }
      incr member
      incr cells
    }
    incr cluster
  }
}

# Join their supply pins to the grid
global_connect

utl::info FLW 920 "Added $cluster spare clusters, $cells spare cells."
