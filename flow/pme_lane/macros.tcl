# Lane macro placement

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

set assoc [lindex [macros_of fakeram_256x64] 0]
set root [lindex [macros_of fakeram7_256x32] 0]
set copies [macros_of fakeram_256x128]
if {$assoc eq "" || $root eq "" || [llength $copies] != 2} {
  utl::error FLW 910 "The lane needs two fakeram_256x128, one fakeram_256x64 and one fakeram7_256x32."
}

# Tell the copies apart: copy 1 takes its address from the associated entry
proc feeds_address {source copy} {
  foreach cell [get_fanin -flat -only_cells -to [get_pins [$copy getName]/addr_in*]] {
    if {[get_full_name $cell] eq [$source getName]} {
      return 1
    }
  }
  return 0
}
if {[feeds_address $assoc [lindex $copies 0]]} {
  lassign $copies copy1 copy0
} else {
  lassign $copies copy0 copy1
}
if {![feeds_address $assoc $copy1] || [feeds_address $assoc $copy0]} {
  utl::error FLW 912 "The associated entry must drive the address of exactly one copy."
}
utl::info FLW 911 "Transition copy 0 is [$copy0 getName], copy 1 is [$copy1 getName]."

set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set gap 2.16

# Stay 0.1 um inside the core, since the macros are snapped to the tracks
set core_left [expr {$core_left + 0.1}]
set core_right [expr {$core_right - 0.1}]
set core_top [expr {$core_top - 0.1}]

# West column, mirrored so the pins face east: copy 0 over the root table.
# Copy 0 is also flipped, which brings its address pins down beside the
# root table's, since both take their address in the same cycle.
set copy0_y [expr {$core_top - 84.0}]
place_macro -macro_name [$copy0 getName] -location [list $core_left $copy0_y] -orientation R180
place_macro -macro_name [$root getName] \
  -location [list $core_left [expr {$copy0_y - $gap - 42.0}]] -orientation MY

# East column, pins facing west: copy 1 over the associated macro. Both are
# flipped so that the associated entry's default field, at the top of its
# macro, lies next to copy 1's address pins at the bottom of its own.
set east_x [expr {$core_right - 16.72}]
place_macro -macro_name [$copy1 getName] -location [list $east_x $copy0_y] -orientation MX
place_macro -macro_name [$assoc getName] \
  -location [list $east_x [expr {$copy0_y - $gap - 42.0}]] -orientation MX

foreach inst [list $copy0 $copy1 $assoc $root] {
  $inst setPlacementStatus FIRM
}
