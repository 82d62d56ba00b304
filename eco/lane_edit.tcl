# Lane netlist edit

# Stand-in for the change, which leaves the function as it was: input A of
# _20622_ takes net _06226_ through two spare inverters and a new buffer,
# and one spare flop, its data input tied low, joins the nearest scan chain.
lassign [location_of _20622_] x y

# Take two spare inverters and a spare flop from the nearest cluster
set first [take_spare INVx1_ASAP7_75t_R $x $y]
set second [take_spare INVx1_ASAP7_75t_R $x $y]
set flop [take_spare SDFHx1_ASAP7_75t_R $x $y]

# Add the buffer, which legalisation places beside its pins
make_instance eco_buffer BUFx2_ASAP7_75t_R

# Reconnect the gate input through the pair and the buffer
make_net eco_inverted
make_net eco_restored
make_net eco_buffered
disconnect_pin _06226_ _20622_/A
connect_pin _06226_ $first/A
connect_pin eco_inverted $first/Y
connect_pin eco_inverted $second/A
connect_pin eco_restored $second/Y
connect_pin eco_restored eco_buffer/A
connect_pin eco_buffered eco_buffer/Y
connect_pin eco_buffered _20622_/A

# Tie the flop's data input low again and put it in a chain
regsub {_[0-9]+$} $flop _low tie
connect_pin $tie $flop/D
join_scan_chain $flop
