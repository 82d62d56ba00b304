# Top level macro placement

# Partitions in one row, west to east: lane 0, lane 1, mask, lane 2, lane 3,
# with plain channels between them. The lanes stand on the band, which
# carries all horizontal wiring along the south edge; the mask stands on the
# pocket, which holds the flow-state macros, the dispatcher, the core half of
# the ring crossing and the ingress registers.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set band 35.0
set strip 8.0
set channel 8.0

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -dictionary -command {apply {{a b} {
    string compare [$a getName] [$b getName]}}} $found]
}

proc size_of {inst} {
  global dbu
  set master [$inst getMaster]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

set lanes [instances_of pme_lane]
set mask [lindex [instances_of pme_mask] 0]
set flow_state [instances_of fakeram7_256x34]
if {[llength $lanes] != 4 || $mask eq "" || [llength $flow_state] != 8} {
  utl::error FLW 914 "The top needs four lanes, the mask partition and eight flow-state macros."
}
lassign [size_of [lindex $lanes 0]] lane_width lane_height
lassign [size_of $mask] mask_width mask_height

# The mask stands as high as the strip above it allows. The pocket under it
# then reaches further up, and the flow-state macros at its top leave the
# lower part of the band free for M2 and M4, not only M6 over them.
set core_top [expr {[[$block getCoreArea] yMax] / double($dbu)}]
set pocket [expr {floor(($core_top - $strip - $mask_height) / 0.27) * 0.27}]
if {$pocket < 55.0} {
  utl::error FLW 915 "The pocket under the mask is [format %.1f $pocket] um, under 55 um."
}

# Centre the row across the die
set row_width [expr {4 * $lane_width + $mask_width + 4 * $channel}]
set x [expr {($die_width - $row_width) / 2.0}]
set row [list [lindex $lanes 0] [lindex $lanes 1] $mask [lindex $lanes 2] [lindex $lanes 3]]
foreach inst $row {
  lassign [size_of $inst] width height
  set y [expr {$inst eq $mask ? $pocket : $band}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
  $inst setPlacementStatus FIRM
  if {$inst eq $mask} {
    set mask_x $x
  }
  set x [expr {$x + $width + $channel}]
}

# Flow-state macros: two groups of two facing pairs, one group flush with
# each side of the pocket, standing across the band, each pair sharing its
# pin channel. Under a macro only M6 runs horizontally above the band's
# lower 20 um, so the middle of the pocket is left free of macros: there the
# dispatcher's logic and the wires that cross the pocket keep every
# horizontal layer over the pocket's full height. Pairs stand back to back,
# and the groups flush with the pocket's sides, since rows under 14 um
# between macros get no taps.
lassign [size_of [lindex $flow_state 0]] macro_width macro_height
set pair_channel 14.04
set group_width [expr {4 * $macro_width + 2 * $pair_channel}]
set y [expr {$pocket - $macro_height - 2.16}]
set group_left [list $mask_x [expr {$mask_x + $mask_width - $group_width}]]
foreach {west east} $flow_state {
  set index [lsearch $flow_state $west]
  set x [lindex $group_left [expr {$index / 4}]]
  if {$index % 4 == 2} {
    set x [expr {$x + 2 * $macro_width + $pair_channel}]
  }
  place_macro -macro_name [$west getName] -location [list $x $y] -orientation MY
  set x [expr {$x + $macro_width + $pair_channel}]
  place_macro -macro_name [$east getName] -location [list $x $y] -orientation R0
  $west setPlacementStatus FIRM
  $east setPlacementStatus FIRM
}

# Keep the placer's logic a little away from the groups' inner sides, where
# the wires that cross the groups on M6 come down into the pocket's middle.
# The blockages are soft, so repair buffers may still stand there.
set landing 5.0
set bottom [expr {round($y * $dbu)}]
set top [expr {round(($y + $macro_height) * $dbu)}]
set inner_west [expr {[lindex $group_left 0] + $group_width}]
set inner_east [lindex $group_left 1]
foreach {x0 x1} [list $inner_west [expr {$inner_west + $landing}] [expr {$inner_east - $landing}] $inner_east] {
  set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] $bottom \
    [expr {round($x1 * $dbu)}] $top]
  $blockage setSoft
}

# Keep cells out of the channels and the margins beside and above the
# partitions: top-level logic stands in the band, the pocket and the strip
# above the mask alone. Rows elsewhere go, so that no tap lands there, and a
# blockage over the same ground steers the placer.
set mask_right [expr {$mask_x + $mask_width}]
set mask_top [expr {$pocket + $mask_height}]
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_bottom [expr {[$box yMin] / double($dbu)}]
  set row_top [expr {[$box yMax] / double($dbu)}]
  if {$row_top <= $band} {
    continue
  }
  set site [$row getSite]
  set name [$row getName]
  set orient [$row getOrient]
  set y [$box yMin]
  odb::dbRow_destroy $row
  if {$row_top <= $pocket || $row_bottom >= $mask_top} {
    set site_width [$site getWidth]
    set first [expr {int(ceil($mask_x * $dbu / $site_width))}]
    set last [expr {int(floor($mask_right * $dbu / $site_width))}]
    odb::dbRow_create $block $name $site [expr {$first * $site_width}] $y $orient HORIZONTAL \
      [expr {$last - $first}] $site_width
  }
}

proc keep_out {x0 y0 x1 y1} {
  global dbu
  if {$x1 > $x0 && $y1 > $y0} {
    odb::dbBlockage_create [ord::get_db_block] [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  }
}
keep_out 0 $band $mask_x $die_height
keep_out $mask_right $band $die_width $die_height
