# Routed partition views

# One corner a session, so that each view keeps its own corner's delays.
# The constraints carry no set_driving_cell, which the model would count
# into every arc. The shift mode leaves scan_en free, so its view holds the
# scan_en and scan_in arcs besides every functional one.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1

# Read the constraints in the view's mode
set mode $::env(VIEW_MODE)
set ::SIGNOFF_MODE $mode
read_sdc $::env(VIEW_SDC)
source $::env(LAYER_PARASITICS_FILE)
read_spef $::env(RESULTS_DIR)/6_final.spef

set corner $::env(CORNERS)
set design $::env(DESIGN_NAME)
write_timing_model -corner $corner -library_name ${design}_${mode}_$corner \
  $::env(VIEW_DIR)/${design}_${mode}_$corner.lib
if {$corner eq "slow" && $mode eq "shift"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$design.lef
}
