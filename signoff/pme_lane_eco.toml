# Scan lane sign-off after the ECO

include = ["signoff/pme_lane.limits.toml", "signoff/pme_lane.budget.toml"]
design = "build/eco/designs/pme_lane.json"

# The patched RTL's netlist, which the routed netlist is proved against
[files]
synth = "build/eco/pme_lane/synth.v"
def = "build/pme_lane_eco/final.def"
gds = "build/pme_lane_eco/final.gds"

# The release's routed lane. The ECO changes the metal layers only, so every
# cell keeps its master and place, fill and decap included, and nothing is
# excepted.
[frozen]
start = "build/pme_lane/final.def"
keep = ["base_layers", "ports", "clock_tree", "pins", "pin_order", "outline"]

# At most 3% of the lane's instances added, removed or resized. Cells whose
# pins moved to other nets are not among these figures: make lane-eco-count
# counts them too, and fails above the same share.
[[goal]]
figure = "eco_changed_pct"
value = "100.0 * (cells_added + cells_removed + cells_resized) / placed_cells"
max = 3.0

# Modes
[[mode]]
name = "func"
sdc = ["constraints/pme_lane.sdc", "constraints/pme_lane_budget.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pme_lane.sdc", "constraints/pme_lane_budget.sdc"]

# Transition copies, associated entries, root table
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

# Flow-state memories, in the bench only
[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.v"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and chains are stitched after placement, so scan_out is tied low in the RTL"
