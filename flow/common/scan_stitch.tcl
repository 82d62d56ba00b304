# Scan chain stitching

# Chains follow the first global placement: the scan flops of each clock are
# grouped by the clock gate that drives them, the groups are ordered by their
# centres and each group's flops in a serpentine over horizontal bands, and
# the order is cut into equal chains. A scan link between flops of two gates
# needs hold buffers once the tree is built, so links within a group keep
# their number down.
# SCAN_CHAIN_CLOCKS names the clock port of each chain, from chain
# SCAN_CHAIN_FIRST on (0 unless set), and SCAN_EXCLUDE lists flops
# (patterns) that stay out of every chain.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set chain_clocks $::env(SCAN_CHAIN_CLOCKS)
set first_chain [expr {[info exists ::env(SCAN_CHAIN_FIRST)] ? $::env(SCAN_CHAIN_FIRST) : 0}]
set band [expr {round(10.0 * $dbu)}]

source $::env(PROJECT_DIR)/flow/common/clock_port.tcl

# Collect the scan flops by clock
set excluded [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : {}}]
set flops_of {}
set left_out 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  set skip 0
  foreach pattern $excluded {
    if {[string match $pattern $name]} {
      set skip 1
    }
  }
  if {$skip} {
    incr left_out
    continue
  }
  dict lappend flops_of [clock_port_of [$inst findITerm CLK]] $inst
}
if {[dict exists $flops_of ""]} {
  utl::error FLW 930 "[llength [dict get $flops_of {}]] scan flops have no clock port."
}

# Serpentine order: bands bottom to top, alternating direction
proc serpentine_key {inst band} {
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  if {$row % 2} {
    set x [expr {-$x}]
  }
  return [list $row $x]
}

proc ordered {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [serpentine_key $inst $band] row x
    lappend keyed [list $row $x $inst]
  }
  set result {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend result [lindex $item 2]
  }
  return $result
}

# Nearest clock gate above a clock pin, or nothing for the free tree
proc gate_of {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set iterm [$driver findITerm A]
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Gate groups in the serpentine order of their centres, each group's flops
# in serpentine order
proc ordered_by_gate {insts band} {
  set groups [dict create]
  foreach inst $insts {
    dict lappend groups [gate_of [$inst findITerm CLK]] $inst
  }
  set keyed {}
  dict for {gate members} $groups {
    set sum_x 0
    set sum_y 0
    foreach inst $members {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $members]
    set x [expr {$sum_x / $count}]
    set row [expr {($sum_y / $count) / $band}]
    if {$row % 2} {
      set x [expr {-$x}]
    }
    lappend keyed [list $row $x $gate]
  }
  set result {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend result {*}[ordered [dict get $groups [lindex $item 2]] $band]
  }
  utl::info FLW 935 "[dict size $groups] clock gate groups in the chains."
  return $result
}

# Connect one chain: scan_in, each SI from the previous QN, last QN to scan_out
proc stitch {block index insts} {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block scan_in_$index]
    $scan_in connect $previous
  }
  foreach inst $insts {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set qn [$inst findITerm QN]
    set previous [$qn getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$inst getName]_scan_q]
      $qn connect $previous
    }
  }

  # The RTL ties scan_out low: drop the tie cell and take the chain's end
  set old [$scan_out getNet]
  if {$old ne "NULL"} {
    $scan_out disconnect
    foreach iterm [$old getITerms] {
      set tie [$iterm getInst]
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  $scan_out connect $previous
}

# Share each clock's flops among its chains
set chain_count 0
foreach clock [lsort -unique $chain_clocks] {
  set indexes [lsearch -all -exact $chain_clocks $clock]
  if {![dict exists $flops_of $clock]} {
    utl::error FLW 931 "No scan flops on clock $clock."
  }
  set flops [ordered_by_gate [dict get $flops_of $clock] $band]
  set total [llength $flops]
  set parts [llength $indexes]
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {$part * $total / $parts}]
    set last [expr {($part + 1) * $total / $parts - 1}]
    set index [expr {$first_chain + [lindex $indexes $part]}]
    stitch $block $index [lrange $flops $first $last]
    utl::info FLW 932 "Chain $index on $clock: [expr {$last - $first + 1}] flops."
    incr chain_count
  }
}
foreach clock [dict keys $flops_of] {
  if {[lsearch -exact $chain_clocks $clock] < 0} {
    utl::error FLW 933 "Scan flops on $clock have no chain."
  }
}
utl::info FLW 934 "Stitched $chain_count chains, $left_out flops left out."
