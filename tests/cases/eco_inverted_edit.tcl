# Lane edit that changes the function

# The equivalence check must fail on this edit. It names no synthesized
# cell, only a register of the RTL, so it holds for any synthesis or
# layout of the lane.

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

# Put a spare inverter in front of it
lassign [location_of [$gate getName]] x y
set inverter [$block findInst [take_spare INVx1_ASAP7_75t_R $x $y]]
set inverted [odb::dbNet_create $block eco_inverted]
$input disconnect
$input connect $inverted
[$inverter findITerm A] connect $original
[$inverter findITerm Y] connect $inverted
puts "eco: inverted [$gate getName]/[[$input getMTerm] getName] ([$original getName])\
  with [$inverter getName]"
