# Clock tree report

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
estimate_parasitics -placement
set report $::env(CTS_REPORT)

proc worst_slack {delay corner args} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 {*}$args] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
}

# Count the tree's cells and the memory branches
set block [ord::get_db_block]
set tree_cells 0
set tree_area 0.0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    set master [$inst getMaster]
    incr tree_cells
    set tree_area [expr {$tree_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}

set out [open $report w]
puts $out "design [$block getName]"
puts $out [format "clock tree cells %d, %.1f um2" $tree_cells $tree_area]
foreach corner {slow fast} {
  puts $out "corner $corner: setup worst slack [worst_slack max $corner] ps,\
    hold worst slack [worst_slack min $corner] ps"
}
puts $out "setup tns [format %.1f [total_negative_slack -max]] ps"

# Hold into each memory, whose pins ask for 50 ps
foreach memory [get_cells -filter "ref_name =~ fakeram*"] {
  set inputs [get_pins -of_objects $memory -filter "direction == input"]
  set slacks {}
  foreach corner {slow fast} {
    lappend slacks "$corner [worst_slack min $corner -to $inputs] ps"
  }
  puts $out "hold into [get_full_name $memory]: [join $slacks {, }]"
}
close $out

# Latency and skew at each corner, memories by their own pins
foreach corner {slow fast} {
  report_clock_latency -corner $corner -digits 1 >> $report
  report_clock_skew -corner $corner -digits 1 >> $report
}
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 1 >> $report

set summary [open $report]
for {set line 0} {$line < 10 && [gets $summary text] >= 0} {incr line} {
  puts $text
}
close $summary
