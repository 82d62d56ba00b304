# Placed design report

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set report $::env(PLACED_REPORT)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Count cells by kind
set cells 0
set slvt 0
set taps 0
set spares 0
set scan 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set name [$master getName]
  if {[string match TAPCELL* $name]} {
    incr taps
    continue
  }
  incr cells
  if {[string match *_SL $name]} {
    incr slvt
  }
  if {[string match spare_* [$inst getName]]} {
    incr spares
  }
  if {[string match SDFH* $name]} {
    incr scan
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]

set out [open $report w]
puts $out "design [$block getName]"
puts $out [format "cells %d (taps %d apart), scan flops %d, spare cells %d" $cells $taps $scan $spares]
puts $out [format "slvt share %.1f%%" [expr {100.0 * $slvt / $cells}]]
puts $out [format "core %.1f um2, macros %.1f um2, cells and taps %.1f um2, utilization %.1f%%" \
  $core_area $macro_area $cell_area [expr {100.0 * ($macro_area + $cell_area) / $core_area}]]

# Setup and hold at each corner
foreach corner [sta::corners] {
  set name [$corner name]
  puts $out "corner $name"
  foreach {kind delay} {setup max hold min} {
    set worst ""
    foreach path [find_timing_paths -path_delay $delay -corner $name -group_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    puts $out "  $kind worst slack [expr {$worst eq "" ? "none" : [format %.1f $worst]}] ps"
  }
}
puts $out "setup tns [format %.1f [total_negative_slack -max]] ps"

# Memory to memory paths, such as the lane's associated entry to copy 1
set memories [get_cells -filter "ref_name =~ fakeram*"]
if {[llength $memories] > 0} {
  set memory_outputs [get_pins -of_objects $memories -filter "direction == output"]
  set memory_inputs [get_pins -of_objects $memories -filter "direction == input"]
  puts $out "memory to memory paths"
  close $out
  report_checks -path_delay max -corner slow -through $memory_outputs -to $memory_inputs \
    -group_path_count 3 -fields {slew capacitance fanout} -digits 1 >> $report
  set out [open $report a]
}
close $out

report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew capacitance fanout} -digits 1 >> $report
report_checks -path_delay min -corner fast -group_path_count 5 -sort_by_slack -digits 1 >> $report

write_def $::env(PLACED_DEF)
set summary [open $report]
for {set line 0} {$line < 12 && [gets $summary text] >= 0} {incr line} {
  puts $text
}
close $summary
