# Netlist for the RTL check

# Read the placed or routed design, drop taps, fill and the scan outputs,
# which the RTL ties low and the chains now drive, and write what is left.
# The database on disk is not changed.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $::env(CHECK_NETLIST)
