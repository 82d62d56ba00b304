# Lane edit that adds a buffer

# A metal-only ECO must refuse this edit before it changes the database: it
# puts a new buffer in front of open_is_digit's data input.
set register [register_cell {u_track.open_is_digit$_DFF_P_}]
set data [pin_net $register D]
make_instance eco_added_buffer BUFx2_ASAP7_75t_R
make_net eco_added_buffer_out
set buffer [$block findInst eco_added_buffer]
[$buffer findITerm A] connect $data
[$register findITerm D] disconnect
[$register findITerm D] connect [$block findNet eco_added_buffer_out]
[$buffer findITerm Y] connect [$block findNet eco_added_buffer_out]
