# Mask partition macro placement

# Nine fakeram_256x128 in one row across the middle: two facing pairs of
# buffer banks, the bitmap, two more pairs. Each pair shares one pin channel
# between its macros; pins are on a macro's left edge, so the west macro of
# a pair is mirrored. The bitmap faces the channel on its east side.
set banks {}
set bitmap ""
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  if {[string match *bitmap* [$inst getName]]} {
    set bitmap $inst
  } else {
    lappend banks $inst
  }
}
if {$bitmap eq "" || [llength $banks] != 8} {
  utl::error FLW 913 "The mask partition needs eight buffer banks and one bitmap macro."
}
set banks [lsort -dictionary -command {apply {{a b} {
  string compare -nocase [$a getName] [$b getName]}}} $banks]

set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set width 16.72
set height 84.0
set channel 12.0
set gap 3.24

# Row from west to east, each entry a macro and its orientation
set row [list \
  [lindex $banks 0] MY [lindex $banks 1] R0 [lindex $banks 2] MY [lindex $banks 3] R0 \
  $bitmap MY \
  [lindex $banks 4] MY [lindex $banks 5] R0 [lindex $banks 6] MY [lindex $banks 7] R0]

# Centre the row: nine macros, four pair channels, the bitmap's channel and
# three gaps between backs
set row_width [expr {9 * $width + 5 * $channel + 3 * $gap}]
set x [expr {($core_left + $core_right - $row_width) / 2.0}]
set y [expr {($core_bottom + $core_top - $height) / 2.0}]
foreach {inst orient} $row {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  set x [expr {$x + $width}]

  # A mirrored macro has its pins on its east side: leave the channel
  if {$orient eq "MY"} {
    set x [expr {$x + $channel}]
  } elseif {$inst ne [lindex $banks 7]} {
    set x [expr {$x + $gap}]
  }
}
