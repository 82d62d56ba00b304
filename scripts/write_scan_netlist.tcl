# Netlist for the scan check

# Read the placed or routed design and write it with its scan ports; taps
# and fill hold no logic and go. The database on disk is not changed.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match TAPCELL* $master] || [string match FILLER* $master] || [string match DECAP* $master]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "scan netlist: $removed taps and fill cells left out"
write_verilog $::env(SCAN_NETLIST)
puts "scan netlist: wrote $::env(SCAN_NETLIST)"
