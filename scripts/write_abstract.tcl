# Partition abstract

# One corner a session, so that each view keeps its own corner's delays.
# The constraints carry no set_driving_cell, which the model would count
# into every arc.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb

# Read the constraints in shift mode, which leaves scan_en free
set ::SIGNOFF_MODE shift
read_sdc $::env(ABSTRACT_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

set corner $::env(CORNERS)
set design $::env(DESIGN_NAME)
set_clock_latency -source 0 [all_clocks]
write_timing_model -corner $corner -library_name ${design}_shift_$corner \
  $::env(ABSTRACT_DIR)/${design}_shift_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$design.lef
}
