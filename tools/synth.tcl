# Synthesis of one level

lassign $argv top out_dir sdc_file threads
set sources {}
set boxes {}
set words [lrange $argv 4 end]
for {set i 0} {$i < [llength $words]} {incr i} {
  set word [lindex $words $i]
  if {$word eq "-blackbox"} {
    incr i
    lappend boxes [lindex $words $i]
  } else {
    lappend sources $word
  }
}
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# Read the slow corner, three thresholds, macros last
foreach vt {R L SL} {
  foreach group {INVBUF_${vt}VT_SS_nldm_220122.lib.gz AO_${vt}VT_SS_nldm_211120.lib.gz
                 OA_${vt}VT_SS_nldm_211120.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
                 SEQ_${vt}VT_SS_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[subst $group]
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_256x34} {
  read_liberty $lib_dir/$macro.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
set_wire_rc -signal -layers {M2 M3}
set_thread_count $threads

# Bar the cells that the layout cannot use or scan
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFLQN* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# Keep every register as written, for the RTL check and the scan swap
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_tap_names

# SLVT leaks most, so price it up to keep it under a third of the cells
set_layout_estimate -figures {leak_price 0.3}

read_rtl -top $top -ignore_assertions {*}$sources
foreach box $boxes {
  read_rtl -blackbox $box
}
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -stages $out_dir/synth_stages
report_results
report_cell_usage > $out_dir/synth_stat.txt
report_estimate > $out_dir/synth_estimate.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
write_netlist $out_dir/synth.v
