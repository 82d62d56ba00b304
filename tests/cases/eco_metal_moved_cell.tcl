# Lane edit that moves a spare

# A metal-only ECO must stop on this edit after it has run: it moves a
# spare gate one site along its row by odb, which no command guard sees.
set spare [$block findInst [take_spare INVx1_ASAP7_75t_R 40 80]]
lassign [$spare getLocation] x y
$spare setLocation [expr {$x + 54}] $y
[$spare findITerm A] connect [nearest_tie $spare]
