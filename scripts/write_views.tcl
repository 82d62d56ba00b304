# Routed partition views

# One corner a session, so that each view keeps its own corner's delays.
# The constraints carry no set_driving_cell, which the model would count
# into every arc.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
source $::env(LAYER_PARASITICS_FILE)
read_spef $::env(RESULTS_DIR)/6_final.spef

set corner $::env(CORNERS)
set design $::env(DESIGN_NAME)
write_timing_model -corner $corner -library_name ${design}_$corner \
  $::env(VIEW_DIR)/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$design.lef
}
