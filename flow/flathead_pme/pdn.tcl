# Top level power grid

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps in the top's own rows, M7 straps over everything, and an
# M8 and M9 mesh for the bumps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 12.5 -offset 3.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 12.5 -offset 3.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions: their M6 supply pins meet the M7 straps
set halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) \
  $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {pme_lane pme_mask} -halo $halo
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

# Flow-state macros: their M4 supply stripes meet the M5 straps above them
define_pdn_grid -name flow_state -voltage_domains CORE -macro -cells fakeram7_256x34 -halo $halo
add_pdn_connect -grid flow_state -layers {M4 M5}
add_pdn_connect -grid flow_state -layers {M5 M6}
