# Floorplan report

source $::env(SCRIPTS_DIR)/load.tcl
load_design 2_floorplan.odb 2_floorplan.sdc
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Sizes and utilization of the synthesized netlist, taps included
set die [$block getDieArea]
set core [$block getCoreArea]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    set box [$inst getBBox]
    puts [format "macro %-24s %-18s at %8.3f %8.3f %s" [$inst getName] [$master getName] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [$inst getOrient]]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
puts [format "die %.2f x %.2f um, core %.2f x %.2f um" [expr {[$die dx] / double($dbu)}] \
  [expr {[$die dy] / double($dbu)}] [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts [format "macros %.1f um2, cells and taps %.1f um2, utilization %.1f%%" $macro_area $cell_area \
  [expr {100.0 * ($macro_area + $cell_area) / $core_area}]]

write_def $::env(FLOORPLAN_DEF)
