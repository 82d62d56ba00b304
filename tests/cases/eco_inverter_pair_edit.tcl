# Lane edit that keeps the function

# The equivalence check must pass on this edit: it puts two spare inverters
# in series in front of the same gate input that the inverted edit breaks.

# Find the gate that computes open_is_digit's data
set register [register_cell {u_track.open_is_digit$_DFF_P_}]
set source [lindex [trace_back [pin_net $register D]] end 0]
set driver [driver_of $source]
if {$driver eq "" || [[$driver getInst] findITerm CLK] ne "NULL"} {
  error "eco: the data of [$register getName] comes from no gate"
}
set gate [$driver getInst]

# Take its first input
set input ""
foreach iterm [signal_pins $gate] {
  if {[$iterm isInputSignal]} {
    set input $iterm
    break
  }
}
if {$input eq ""} {
  error "eco: [$gate getName] has no input"
}
set original [$input getNet]

# Put two spare inverters in series in front of it
lassign [location_of [$gate getName]] x y
set first [$block findInst [take_spare INVx1_ASAP7_75t_R $x $y]]
set second [$block findInst [take_spare INVx1_ASAP7_75t_R $x $y]]
set middle [odb::dbNet_create $block eco_pair_middle]
set restored [odb::dbNet_create $block eco_pair_out]
$input disconnect
$input connect $restored
[$first findITerm A] connect $original
[$first findITerm Y] connect $middle
[$second findITerm A] connect $middle
[$second findITerm Y] connect $restored
puts "eco: put [$first getName] and [$second getName] in series in front of\
  [$gate getName]/[[$input getMTerm] getName] ([$original getName])"
