# Scan lane port budgets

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

# Every port, registered at the boundary
set outside [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 $inputs
set_input_delay {*}$outside -max 700 $inputs
set_output_delay {*}$outside -min 0 [all_outputs]
set_output_delay {*}$outside -max 700 [all_outputs]
