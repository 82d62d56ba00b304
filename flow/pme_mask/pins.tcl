# Mask partition pin placement

# Egress on the north edge, under the top's egress registers; every other
# port on the south edge, over the band and the pocket
set north {}
set south {}
foreach port [get_ports *] {
  set name [get_name $port]
  if {[string match egr_* $name]} {
    lappend north $port
  } elseif {[regexp {^(fetch|span)[0-3]_|^feed_} $name]} {
    continue
  } elseif {$name ne "clk"} {
    lappend south $port
  }
}
set_io_pin_constraint -region top:* -pin_names $north

# Put each lane's fetch and span pins at the end of the south edge nearest
# that lane, lanes 0 and 1 to the west and lanes 2 and 3 to the east, and
# the shared ports between them, so that no lane's hop crosses the edge
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set west [expr {[$die xMin] / double($dbu)}]
set east [expr {[$die xMax] / double($dbu)}]
set share 30.0
set_io_pin_constraint -region bottom:[expr {$west + 2 * $share}]-[expr {$east - 2 * $share}] \
  -pin_names $south
foreach lane {0 1 2 3} start [list $west [expr {$west + $share}] \
    [expr {$east - 2 * $share}] [expr {$east - $share}]] {
  set pins [get_ports "fetch${lane}_* span${lane}_* feed_valid\\\[$lane\\\]"]
  set_io_pin_constraint -region bottom:$start-[expr {$start + $share}] -pin_names $pins
}

# Feed bus at the middle of the south edge, since it serves every lane
set middle [expr {($west + $east) / 2.0}]
set_io_pin_constraint -region bottom:[expr {$middle - 22.0}]-[expr {$middle + 22.0}] \
  -pin_names [get_ports {feed_ctx* feed_data*}]

# Clock at the middle of the south edge
set_io_pin_constraint -region bottom:[expr {$middle - 1.0}]-[expr {$middle + 1.0}] -pin_names clk
