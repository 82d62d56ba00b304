# Mask partition pin placement

# Egress on the north edge, under the top's egress registers; every other
# port on the south edge, over the band and the pocket
set north {}
set south {}
foreach port [get_ports *] {
  set name [get_name $port]
  if {[string match egr_* $name]} {
    lappend north $port
  } elseif {$name ne "clk"} {
    lappend south $port
  }
}
set_io_pin_constraint -region top:* -pin_names $north
set_io_pin_constraint -region bottom:* -pin_names $south

# Clock at the middle of the south edge
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set_io_pin_constraint -region bottom:[expr {$middle - 1.0}]-[expr {$middle + 1.0}] -pin_names clk
