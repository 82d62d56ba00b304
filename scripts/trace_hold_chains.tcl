# Hold buffer chains by the registers they end on

# HOLD_DB names the database; each chain starts at a hold buffer driven by
# another cell, and its ends are grouped by unit and pin
read_db $::env(HOLD_DB)
set block [ord::get_db_block]
array set groups {}
proc sink_of {inst depth} {
  foreach it [$inst getITerms] {
    if {![$it isOutputSignal]} continue
    set net [$it getNet]
    if {$net eq "NULL"} continue
    set out {}
    foreach l [$net getITerms] {
      if {![$l isInputSignal]} continue
      set li [$l getInst]
      if {[string match hold* [$li getName]] && $depth < 60} {
        lappend out {*}[sink_of $li [expr {$depth+1}]]
      } else {
        lappend out "[$li getName]/[[$l getMTerm] getName]"
      }
    }
    return $out
  }
  return {}
}
set heads 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
    set head 1
  foreach it [$inst getITerms] {
    if {[$it isInputSignal] && [$it getNet] ne "NULL"} {
      foreach d [[$it getNet] getITerms] {
        if {[$d isOutputSignal] && [string match hold* [[$d getInst] getName]]} {set head 0}
      }
    }
  }
  if {!$head} continue
  incr heads
  foreach s [sink_of $inst 0] {
    regsub {\[[0-9]+\]} $s {[*]} key
    regsub {\\\[[0-9]+\\\]} $key {[*]} key
    regsub {^(u_[a-z_]+[0-9]*)\..*/(\w+)$} $key {\1.*/\2} key
    if {[info exists groups($key)]} {incr groups($key)} else {set groups($key) 1}
  }
}
puts "chain heads $heads"
set l {}
foreach k [lsort [array names groups]] { lappend l [list $groups($k) $k] }
foreach e [lrange [lsort -integer -decreasing -index 0 $l] 0 14] { puts $e }
