# Top level pin placement

# Ring on the west edge beside the ring node at the west end of the band,
# ingress, clock and reset on the south edge under the pocket, egress on the
# north edge over the mask, scan on the east edge
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_height [expr {[$die dy] / double($dbu)}]
set mask_box ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pme_mask"} {
    set mask_box [$inst getBBox]
  }
}
set mask_left [expr {[$mask_box xMin] / double($dbu)}]
set mask_right [expr {[$mask_box xMax] / double($dbu)}]
set middle [expr {($mask_left + $mask_right) / 2.0}]

set groups {ring {} south {} north {} east {}}
foreach port [get_ports *] {
  set name [get_name $port]
  switch -glob -- $name {
    ring_*  {dict lappend groups ring $port}
    out_*   {dict lappend groups north $port}
    scan_*  {dict lappend groups east $port}
    clk     {}
    default {dict lappend groups south $port}
  }
}
set_io_pin_constraint -region left:0-35 -pin_names [dict get $groups ring]
set_io_pin_constraint -region bottom:$mask_left-$mask_right -pin_names [dict get $groups south]
set_io_pin_constraint -region top:$mask_left-$mask_right -pin_names [dict get $groups north]
set_io_pin_constraint -region right:0-35 -pin_names [dict get $groups east]
set_io_pin_constraint -region bottom:[expr {$middle - 1.0}]-[expr {$middle + 1.0}] -pin_names clk
