# Top level clock tree, after

# Repair timing in both modes and the scan-enable tree's slew, as the
# partitions do
source $::env(SHARED_POST_CTS_TCL)

# Flat timing across the hierarchy reads scan_en's hold about 7.4 ps worse
# than the top's own sign-off does: release 1.3's first clean run met hold
# at FF in the shift mode by 7.2 ps alone and missed it by 0.2 ps flat, from
# scan_en through five hold buffers to scan enables of the band's
# registers. Repair scan_en's hold in the shift mode once more, from an
# input 15 ps earlier at both clocks, so that flat timing keeps its margin.
set ::SIGNOFF_MODE shift
unset_case_analysis [get_ports scan_en]
foreach sdc $::env(LEVEL_SDC_FILES) {
  read_sdc $sdc
}
set_input_delay {*}[at_mean_arrival clk] -min -15 -add_delay [get_ports scan_en]
set_input_delay {*}[at_mean_arrival ring_clk] -min -15 -add_delay [get_ports scan_en]
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
set ::SIGNOFF_MODE func
foreach sdc $::env(LEVEL_SDC_FILES) {
  read_sdc $sdc
}
estimate_parasitics -placement

# The gated egress registers behind out_ready are clocked after the top's
# mean arrival, which the port budgets count from. Flat timing counts that
# mean over the partitions' registers as well, which stand earlier, and it
# read in_data's hold at SS 14.6 ps short with 20 ps to spare here. Repair
# hold from the core's input ports with 40 ps to spare, then return to the
# budgets.
set port_inputs [get_ports {in_valid in_data* in_sop in_eop in_bytes* in_flow* out_ready}]
set_input_delay {*}[at_mean_arrival clk] -min -40 -add_delay $port_inputs
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
foreach sdc $::env(LEVEL_SDC_FILES) {
  read_sdc $sdc
}
estimate_parasitics -placement

# The global route's estimate reads these paths' hold about 46 ps worse at
# the fast corner than the extracted wires do, so its repair would add
# buffers that only cost setup. Their hold is repaired here alone.
set_false_path -hold -from $port_inputs

# With hold no longer timed from these ports, the global route's setup
# repair would take out their input and hold buffers as surplus (it took
# in_sop's chain from 5 buffers to 1 and out_ready's from 3 to 1, leaving
# 38 registers short of hold at FF). Keep every buffer between each port and
# its first gate or register as it stands now.
proc port_chain_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    lappend found $inst
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        lappend found {*}[port_chain_buffers [$pin getNet]]
      }
    }
  }
  return $found
}
set kept 0
foreach port [get_ports {in_valid in_data* in_sop in_eop in_bytes* in_flow* out_ready}] {
  set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "clock_post: port [get_full_name $port] has no net"
  }
  foreach inst [port_chain_buffers [$bterm getNet]] {
    $inst setDoNotTouch 1
    incr kept
  }
}
puts "clock_post: kept $kept buffers between the core's input ports and their logic"
