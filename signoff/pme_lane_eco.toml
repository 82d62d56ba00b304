# Scan lane sign-off after the leading-digits ECO

include = ["signoff/pme_lane.limits.toml", "signoff/pme_lane.budget.toml"]
design = "build/eco/designs/pme_lane.json"

[files]
synth = "build/pme_lane/synth.v"
def = "build/pme_lane/final.def"
gds = "build/pme_lane/final.gds"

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
