# Lane edit that changes the function

# One spare inverter in front of input A of _20622_, so the gate takes the
# complement of net _06226_. The equivalence check must fail on it.
lassign [location_of _20622_] x y
set inverter [take_spare INVx1_ASAP7_75t_R $x $y]
make_net eco_inverted
disconnect_pin _06226_ _20622_/A
connect_pin _06226_ $inverter/A
connect_pin eco_inverted $inverter/Y
connect_pin eco_inverted _20622_/A
