# Scan chain ends near the mean clock arrival

# The first and the last flop of a chain are port registers, and the port
# budgets count from the clock's mean arrival. Chains are cut before the
# tree is built, so an end can fall on a flop behind a late clock gate. Such
# an end trades places with the nearest flop of its chain that is clocked
# near the mean. Only SI pins and the scan_out sink move, so the functional
# netlist stays as it is.
set block [ord::get_db_block]
set chain_first [expr {[info exists ::env(SCAN_CHAIN_FIRST)] ? $::env(SCAN_CHAIN_FIRST) : 0}]
set end_limit 30.0
set end_target 15.0

proc is_scan_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

proc is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

# Find the SI pins that a net reaches, through buffers
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_scan_flop $inst]} {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      }
    } elseif {[is_buffer $inst]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[scan_loads [$out getNet]]
        }
      }
    }
  }
  return $found
}

# Walk one chain from scan_in: its flops in order
proc chain_flops {block index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] == 0} {
      break
    }
    if {[llength $loads] > 1} {
      utl::error FLW 961 "Chain $index forks after [llength $flops] flops."
    }
    set inst [[lindex $loads 0] getInst]
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL" || [llength $flops] > 100000} {
      utl::error FLW 962 "Chain $index breaks after [llength $flops] flops."
    }
  }
  return $flops
}

proc si_net {inst} {
  [$inst findITerm SI] getNet
}

proc move_si {inst net} {
  set si [$inst findITerm SI]
  $si disconnect
  $si connect $net
}

# Find the pin or port that takes scan_out's signal from the last flop's net
proc scan_out_sink {block index last} {
  set bterm [$block findBTerm "scan_out\[$index\]"]
  set target [[$last findITerm QN] getNet]
  set net [$bterm getNet]
  set sink $bterm
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq $target} {
      return [list $sink $net]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![is_buffer $driver]} {
      break
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set sink $iterm
        set net [$iterm getNet]
      }
    }
  }
  utl::error FLW 963 "scan_out\[$index\] is not driven from its chain's last flop."
}

# Worst distance of a flop's clock from the mean over the corners
proc clock_offset {inst clock} {
  set name [$inst getName]
  set worst 0.0
  foreach corner [dict keys [dict get $::chain_sinks $clock]] {
    set pins [dict get $::chain_sinks $clock $corner]
    if {![dict exists $pins $name]} {
      return 1e9
    }
    set offset [expr {abs([dict get $pins $name] - [dict get $::chain_means $clock $corner])}]
    if {$offset > $worst} {
      set worst $offset
    }
  }
  return $worst
}

# Read each chain clock's register arrivals at every corner, by instance
set ::chain_sinks {}
set ::chain_means {}
foreach clock [lsort -unique $::env(SCAN_CHAIN_CLOCKS)] {
  dict for {corner pins} [::clock_arrival::sinks $clock] {
    set named {}
    dict for {pin time} $pins {
      dict set named [[[sta::sta_to_db_pin $pin] getInst] getName] $time
    }
    dict set ::chain_sinks $clock $corner $named
    dict set ::chain_means $clock $corner [::clock_arrival::mean $pins]
  }
  if {![dict exists $::chain_sinks $clock]} {
    utl::error FLW 964 "No clock arrivals for $clock: is the tree built?"
  }
}

# Trade each far end with the nearest flop near the mean
set moved 0
set index $chain_first
foreach clock $::env(SCAN_CHAIN_CLOCKS) {
  set flops [chain_flops $block $index]
  set count [llength $flops]
  if {$count < 4} {
    incr index
    continue
  }

  set head [lindex $flops 0]
  set offset [clock_offset $head $clock]
  if {$offset > $end_limit} {
    for {set k 1} {$k < $count - 1} {incr k} {
      set candidate [lindex $flops $k]
      if {[clock_offset $candidate $clock] <= $end_target} {
        set next [lindex $flops [expr {$k + 1}]]
        set from_scan_in [si_net $head]
        set from_candidate [si_net $next]
        set before_candidate [si_net $candidate]
        move_si $candidate $from_scan_in
        move_si $head $from_candidate
        move_si $next $before_candidate
        utl::info FLW 965 [format "Chain %d starts at %s in place of %s, %.1f ps from the mean." \
          $index [$candidate getName] [$head getName] $offset]
        incr moved
        break
      }
    }
    set flops [chain_flops $block $index]
  }

  set last [lindex $flops end]
  set offset [clock_offset $last $clock]
  if {$offset > $end_limit} {
    for {set k [expr {$count - 2}]} {$k > 0} {incr k -1} {
      set candidate [lindex $flops $k]
      if {[clock_offset $candidate $clock] <= $end_target} {
        lassign [scan_out_sink $block $index $last] sink last_net
        set next [lindex $flops [expr {$k + 1}]]
        set from_candidate [si_net $next]
        move_si $next [si_net $candidate]
        move_si $candidate $last_net
        $sink disconnect
        $sink connect $from_candidate
        utl::info FLW 966 [format "Chain %d ends at %s in place of %s, %.1f ps from the mean." \
          $index [$candidate getName] [$last getName] $offset]
        incr moved
        break
      }
    }
    if {[llength [chain_flops $block $index]] != $count} {
      utl::error FLW 967 "Chain $index lost flops while its ends moved."
    }
  }
  incr index
}
utl::info FLW 968 "Moved $moved scan chain ends nearer the mean clock arrival."
