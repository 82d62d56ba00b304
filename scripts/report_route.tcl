# Routed partition report

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set report $::env(ROUTE_REPORT)

# Write the DEF that sign-off reads
write_def $::env(FINAL_DEF)

# Read the extracted wires for each corner alone
set ::clock_tree_built 1
foreach sdc $::env(LEVEL_SDC_FILES) {
  read_sdc $sdc
}
source $::env(LAYER_PARASITICS_FILE)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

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

# Count cells by kind: fill, decap and taps apart
set cells 0
set cell_area 0.0
set macro_area 0.0
set buffers 0
set fill 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
    incr fill
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^(BUF|HB)} $name]} {
      incr buffers
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]

set out [open $report w]
puts $out "design [$block getName]"
puts $out [format "cells %d (fill, decap and taps apart, %d of them), buffers %d" $cells $fill $buffers]
puts $out [format "cell area %.1f um2, macros %.1f um2, core %.1f um2, utilization %.1f%%" \
  $cell_area $macro_area $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# Slack by mode and corner
foreach mode {func shift} {
  set ::SIGNOFF_MODE $mode
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
  }
  foreach sdc $::env(LEVEL_SDC_FILES) {
    read_sdc $sdc
  }
  foreach corner {slow fast} {
    puts $out "$mode $corner: setup worst slack [worst_slack max $corner] ps,\
      hold worst slack [worst_slack min $corner] ps"
  }
  puts $out "$mode setup tns [format %.1f [total_negative_slack -max]] ps"
}

# Hold into each memory, back in functional mode
set ::SIGNOFF_MODE func
foreach sdc $::env(LEVEL_SDC_FILES) {
  read_sdc $sdc
}
foreach memory [get_cells -filter "ref_name =~ fakeram*"] {
  set inputs [get_pins -of_objects $memory -filter "direction == input"]
  puts $out "hold into [get_full_name $memory]: slow [worst_slack min slow -to $inputs] ps,\
    fast [worst_slack min fast -to $inputs] ps"
}

# Walk the scan enable tree from its port
set nets [list [[$block findBTerm scan_en] getNet]]
set tree_cells 0
set enables 0
set levels 0
while {[llength $nets] > 0} {
  incr levels
  set next_nets {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        incr tree_cells
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next_nets [$output getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "SE"} {
        incr enables
      }
    }
  }
  set nets $next_nets
}
puts $out "scan_en tree: $tree_cells buffers over [expr {$levels - 1}] levels to $enables scan enables"
close $out

foreach corner {slow fast} {
  report_clock_latency -corner $corner -digits 1 >> $report
  report_clock_skew -corner $corner -digits 1 >> $report
}
set memories [get_cells -filter "ref_name =~ fakeram*"]
report_checks -path_delay max -corner slow \
  -through [get_pins -of_objects $memories -filter "direction == output"] \
  -to [get_pins -of_objects $memories -filter "direction == input"] \
  -fields {slew capacitance fanout} -digits 1 >> $report
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 1 >> $report
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 >> $report

set summary [open $report]
for {set line 0} {$line < 17 && [gets $summary text] >= 0} {incr line} {
  puts $text
}
close $summary
