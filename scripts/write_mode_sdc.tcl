# Constraints of one mode

# One mode a session, since a mode's case analysis would stay behind for
# the next one read in the same session.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
set ::SIGNOFF_MODE $::env(HANDOFF_MODE)
foreach sdc $::env(LEVEL_SDC_FILES) {
  read_sdc $sdc
}
write_sdc -no_timestamp $::env(HANDOFF_SDC)
puts "handoff: $::env(HANDOFF_MODE) constraints written to $::env(HANDOFF_SDC)"
