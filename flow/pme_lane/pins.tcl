# Lane pin placement

# Every port on the south edge, where the top's band runs
set others {}
foreach port [get_ports *] {
  if {[get_name $port] ne "clk"} {
    lappend others $port
  }
}
set_io_pin_constraint -region bottom:* -pin_names $others

# Clock at the middle of the edge, the same in all four lanes
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set_io_pin_constraint -region bottom:[expr {$middle - 1.0}]-[expr {$middle + 1.0}] -pin_names clk
