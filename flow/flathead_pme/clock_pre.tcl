# Top level clock tree, before

# Take the flow-state memories' clock pins off the clock net, so that the
# tree builder does not give them a branch of their own, clocked well ahead
# of the registers; the post-tree hook hangs them on the register tree. The
# partitions stay on the net, and the tree builder balances their clock pins
# with the insertion delay that their views give.
set ::memory_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm clk]
  if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
    lappend ::memory_clock_pins [list [$inst getName] [[$pin getNet] getName]]
    $pin disconnect
  }
}
utl::info FLW 970 "Took [llength $::memory_clock_pins] flow-state clock pins off the clock net."
