# ECO lane views

# One corner a session, so that each view keeps its own corner's delays.
# The wires are extracted in the session and written as the corner's SPEF.
# The constraints carry no set_driving_cell, which the model would count
# into every arc.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
source $::env(LAYER_PARASITICS_FILE)

# Extract the routed wires
set corner $::env(CORNERS)
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(VIEW_SPEF)
read_spef $::env(VIEW_SPEF)

# Write the timing model, and the abstract once
set design $::env(DESIGN_NAME)
write_timing_model -corner $corner -library_name ${design}_$corner \
  $::env(VIEW_DIR)/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$design.lef
}
puts "views: $corner corner written"
