# Flathead-PME top constraints

# Select mode
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
}
if {$mode ni {func shift}} {
  error "$mode is no mode of these constraints, which know func and shift"
}

# Clock periods
if {$mode eq "shift"} {
  set core_period 10000
  set ring_period 10000
} else {
  set core_period 1000
  set ring_period 8000
}

# Core clock
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Ring clock
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Propagate after the tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan enable
if {$mode eq "func"} {
  # Hold scan_en low in functional mode, so the scan muxes pass functional data and shift paths are
  # left to the shift mode.
  set_case_analysis 0 [get_ports scan_en]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Typical-only memory views
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Partition views
# The partitions' timing views rest on their memories' typical-only timing, so they take the same
# 10% derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/pme_lane */pme_mask}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/pme_lane */pme_mask}]

# Outside drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Mean-arrival helper
# The helper cannot be read in synthesis, so fall back to the ideal clock there.
if {[catch {source /opt/signoff/sdc.tcl}]} {
  proc at_mean_arrival {clock} {
    return [list -clock $clock]
  }
}
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# MAC ingress, south edge
set ingress [get_ports {in_valid in_data* in_sop in_eop in_bytes* in_flow*}]
set_input_delay {*}$core_outside -min 0 $ingress
set_input_delay {*}$core_outside -max 400 $ingress
set_output_delay {*}$core_outside -min 0 [get_ports in_ready]
set_output_delay {*}$core_outside -max 400 [get_ports in_ready]

# Traffic-manager egress, north edge
set egress [get_ports {out_valid out_data* out_sop out_eop out_bytes* out_flow*}]
set_input_delay {*}$core_outside -min 0 [get_ports out_ready]
set_input_delay {*}$core_outside -max 450 [get_ports out_ready]
set_output_delay {*}$core_outside -min 0 $egress
set_output_delay {*}$core_outside -max 450 $egress

# Register ring, west edge
set ring_in [get_ports {ring_in_valid ring_in_data*}]
set ring_out [get_ports {ring_out_valid ring_out_data*}]
set_input_delay {*}$ring_outside -min 0 $ring_in
set_input_delay {*}$ring_outside -max 4000 $ring_in
set_output_delay {*}$ring_outside -min 0 $ring_out
set_output_delay {*}$ring_outside -max 4000 $ring_out

# Scan, east edge
# Scan ports carry data only in shift, so in functional mode they get a token outside delay, which
# keeps them
# constrained without binding the layout.
if {$mode eq "shift"} {
  set scan_budget 400
} else {
  set scan_budget 100
}

# Chains 0 to 34 shift in clk, chain 35 in ring_clk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 35} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_input_delay {*}$core_outside -max $scan_budget $core_scan_in
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_output_delay {*}$core_outside -max $scan_budget $core_scan_out
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[35]}]
set_input_delay {*}$ring_outside -max $scan_budget [get_ports {scan_in[35]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[35]}]
set_output_delay {*}$ring_outside -max $scan_budget [get_ports {scan_out[35]}]

# Scan enable, to both clocks
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_input_delay {*}$core_outside -max $scan_budget [get_ports scan_en]
set_input_delay {*}$ring_outside -min 0 -add_delay [get_ports scan_en]
set_input_delay {*}$ring_outside -max $scan_budget -add_delay [get_ports scan_en]
# scan_en is a static test input that holds for a whole shift, timed at each clock's scan enables
# against that clock's own input delay. Paired with the other clock it is bounded by the period, not
# by the 1 ns of the crossings below, since its tree across the die alone takes longer.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -through [get_ports scan_en] \
  -to [get_clocks ring_clk]
set_max_delay $ring_period -ignore_clock_latency -from [get_clocks ring_clk] -through [get_ports scan_en] \
  -to [get_clocks clk]
# The same static input has no hold check against the other clock either. Each clock's own pairing
# keeps its hold check.
set_false_path -hold -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -through [get_ports scan_en] -to [get_clocks clk]

# Resets
set resets [get_ports {rst_n ring_rst_n}]
# rst_n and ring_rst_n are asserted asynchronously and reach only reset synchronizers, so their
# release is bounded to 1 ns, the functional core period, instead of being timed against a clock.
set_max_delay 1000 -ignore_clock_latency -from $resets
# A release that lands near a clock edge is resolved by the synchronizer's second stage, so it has
# no hold check.
set_false_path -hold -from $resets

# Ring crossing
# clk and ring_clk are asynchronous, and only the crossing registers on either side talk to each
# other. The exceptions start at those registers, not at the clocks, so that the scan_en port,
# which both clocks launch, stays under its own bounds above.
set core_crossing [get_cells {u_cross_core.cross_*}]
set ring_crossing [get_cells {u_ring_node.u_cross_ring.cross_*}]
# Core-to-ring paths end in a two-flop synchronizer or in read data that the acknowledge holds
# stable, so they are bounded to 1 ns, the functional core period.
set_max_delay 1000 -ignore_clock_latency -from $core_crossing -to [get_clocks ring_clk]
# Ring-to-core paths end in a two-flop synchronizer or in request data that the request holds
# stable, so they are bounded to 1 ns as well.
set_max_delay 1000 -ignore_clock_latency -from $ring_crossing -to [get_clocks clk]
# Core-to-ring paths have no fixed edge to hold against, and the synchronizers and held data absorb
# an early change, so they have no hold check.
set_false_path -hold -from $core_crossing -to [get_clocks ring_clk]
# Ring-to-core paths have no fixed edge to hold against either, so they have no hold check.
set_false_path -hold -from $ring_crossing -to [get_clocks clk]
