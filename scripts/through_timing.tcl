# Timing through named nets

# One mode and one corner a session, from a level's final netlist and the
# corner's parasitics: the worst setup and hold paths of the level, and of
# the paths through the nets that THROUGH_NETS names
set mode $::env(THROUGH_MODE)
set corner $::env(THROUGH_CORNER)
set report $::env(THROUGH_REPORT)
puts "through timing: $mode mode, $corner corner"

foreach lib $::env(THROUGH_LIBS) {
  read_liberty $lib
}
read_verilog $::env(THROUGH_NETLIST)
link_design $::env(THROUGH_TOP)
read_spef $::env(THROUGH_SPEF)

# Read the constraints against the built tree
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
foreach sdc $::env(THROUGH_SDC) {
  read_sdc $sdc
}

set through [get_nets $::env(THROUGH_NETS)]
if {[llength $through] == 0} {
  error "through timing: no net matches $::env(THROUGH_NETS)"
}

# Worst slack of a path, among all or through the nets
proc worst_path {delay args} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    error "through timing: no path for $delay $args"
  }
  set path [lindex $paths 0]
  return [format "%.1f ps, %s -> %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set out [open $report w]
puts $out "through timing, $mode mode, $corner corner, [llength $through] nets $::env(THROUGH_NETS)"
foreach {kind delay} {setup max hold min} {
  puts $out "$kind worst slack: [worst_path $delay]"
  puts $out "$kind worst slack through the nets: [worst_path $delay -through $through]"
}
close $out
report_checks -path_delay max -through $through -fields {slew capacitance fanout} -digits 1 >> $report
report_checks -path_delay min -through $through -fields {slew capacitance fanout} -digits 1 >> $report

set summary [open $report]
for {set line 0} {$line < 5 && [gets $summary text] >= 0} {incr line} {
  puts "through timing: $text"
}
close $summary
