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

# Gaps in the constraints. Inputs in ASYNC_INPUTS (the resets) have no
# input delay on purpose: their paths are bounded by set_max_delay instead.
set async_inputs [expr {[info exists ::env(ASYNC_INPUTS)] ? $::env(ASYNC_INPUTS) : {}}]
tee -variable setup_output {check_setup -verbose}
set warning ""
foreach line [split $setup_output "\n"] {
  if {[string match *Warning* $line]} {
    set warning $line
    if {![string match "*input ports missing set_input_delay*" $line]} {
      puts "MISS  $line"
      incr problems
    }
  } elseif {[string match "*input ports missing set_input_delay*" $warning] && [string trim $line] ne ""} {
    set port [string trim $line]
    if {[lsearch -exact $async_inputs $port] < 0} {
      puts "MISS  input $port has no input delay"
      incr problems
    } else {
      puts "ok    input $port is bounded by set_max_delay"
    }
  }
}

if {$problems > 0} {
  puts "FAIL: $problems constraint problems in [[ord::get_db_block] getName]"
  exit 1
}
puts "PASS: every constraint matches and every endpoint is constrained"
