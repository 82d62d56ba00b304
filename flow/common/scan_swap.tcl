# Scan flop swap

# Swap each DFFHQN for the SDFH of the same drive and threshold. Both store
# the complement on QN, so the logic around them stays as it is.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 901 "No scan_en net to drive the scan enables."
}

# Flops listed in SCAN_EXCLUDE, the synchronizers, stay as they are
set excluded [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : {}}]
set swap_list {}
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  set listed 0
  foreach pattern $excluded {
    if {[string match $pattern [$inst getName]]} {
      set listed 1
    }
  }
  if {!$listed} {
    lappend swap_list [list $inst SDFHx${drive}_ASAP7_75t_$vt]
  }
}

# Keep the instance name, pins and nets; SI loops back to QN until stitching
foreach entry $swap_list {
  lassign $entry inst scan_master_name
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [$db findMaster $scan_master_name] $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect [dict get $nets QN]
}

utl::info FLW 902 "Swapped [llength $swap_list] flops for scan flops."
