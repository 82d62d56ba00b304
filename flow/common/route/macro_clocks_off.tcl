# Memory clocks off the tree

# Take each memory's clock off the tree's net before the tree is built, so
# the tree builder does not give the memories a branch of their own, clocked
# well ahead of the registers. A memory behind its own clock gate keeps the
# gate's output, and the gate's clock input comes off the net instead. The
# post-tree hook hangs each one on the register tree again. Where no free
# register stands near the memories (MEMORY_GATES_ON_TREE), their gates
# stay on the net, and the tree builder balances the memories through them.
set ::memory_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    continue
  }

  # Find the memory's own clock gate, if one drives the pin
  set gate ""
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate ne "" && [info exists ::env(MEMORY_GATES_ON_TREE)] && $::env(MEMORY_GATES_ON_TREE)} {
    continue
  }
  if {$gate ne ""} {
    set pin [$gate findITerm CLK]
  }
  lappend ::memory_clock_pins [list [$inst getName] [expr {$gate eq "" ? "" : [$gate getName]}]]
  $pin disconnect
}
utl::info FLW 950 "Took [llength $::memory_clock_pins] memory clocks off the clock net."
