# Memory clocks off the tree

# Take each memory's clock pin off its net before the tree is built, so the
# tree builder does not give the memories a branch of their own, clocked
# well ahead of the registers. The post-tree hook hangs them on the
# register tree again.
set ::memory_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    continue
  }
  lappend ::memory_clock_pins [list [$inst getName] [[$pin getNet] getName]]
  $pin disconnect
}
utl::info FLW 950 "Took [llength $::memory_clock_pins] memory clock pins off the clock net."
