# Constraint check

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DB)
set problems 0

# Read the constraints and keep what they print
tee -variable sdc_output [list read_sdc $::env(FLOW_SDC)]
foreach line [split $sdc_output "\n"] {
  if {[regexp {not found|does nothing|matches nothing} $line]} {
    puts "MISS  $line"
    incr problems
  }
}

# Gaps in the constraints
tee -variable setup_output {check_setup -verbose}
foreach line [split $setup_output "\n"] {
  if {[string match *Warning* $line]} {
    puts "MISS  $line"
    incr problems
  }
}

if {$problems > 0} {
  puts "FAIL: $problems constraint problems in [[ord::get_db_block] getName]"
  exit 1
}
puts "PASS: every constraint matches and every endpoint is constrained"
