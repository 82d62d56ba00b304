# Mask partition sign-off

include = ["signoff/pme_mask.limits.toml", "signoff/pme_mask.budget.toml"]
design = "designs/pme_mask.json"

[files]
synth = "build/pme_mask/synth.v"
def = "build/pme_mask/final.def"
gds = "build/pme_mask/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/pme_mask.sdc", "constraints/pme_mask_budget.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pme_mask.sdc", "constraints/pme_mask_budget.sdc"]

# Buffer banks and mask bitmap
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# Lane and flow-state memories, in the bench only
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.v"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and chains are stitched after placement, so scan_out is tied low in the RTL"

# Span record fields the bitmap does not need
[[allow]]
what = "unread_input"
names = ["span0_data[36]", "span0_data[37]", "span1_data[36]", "span1_data[37]",
         "span2_data[36]", "span2_data[37]", "span3_data[36]", "span3_data[37]"]
reason = "the record's kind field (card, identifier, guard, open at packet end) travels with every span for the record format, and the bitmap patch masks every kind alike"
