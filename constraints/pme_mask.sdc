# Mask partition constraints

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

# Core clock
if {$mode eq "shift"} {
  set period 10000
} else {
  set period 1000
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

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
