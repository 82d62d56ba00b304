# Hardened partitions, from their layouts

# The shift-mode views hold every functional arc and the scan arcs. In
# functional mode the top's case analysis holds scan_en, which takes its arcs out.

[[macro]]
name = "pme_lane"
lef = "build/pme_lane/abstract/pme_lane.lef"
gds = "build/pme_lane/final.gds"
report = "build/signoff-pme_lane/report.json"
lib = { slow = "build/pme_lane/abstract/pme_lane_shift_slow.lib", typical = "build/pme_lane/abstract/pme_lane_shift_typical.lib", fast = "build/pme_lane/abstract/pme_lane_shift_fast.lib" }

[[macro]]
name = "pme_mask"
lef = "build/pme_mask/abstract/pme_mask.lef"
gds = "build/pme_mask/final.gds"
report = "build/signoff-pme_mask/report.json"
lib = { slow = "build/pme_mask/abstract/pme_mask_shift_slow.lib", typical = "build/pme_mask/abstract/pme_mask_shift_typical.lib", fast = "build/pme_mask/abstract/pme_mask_shift_fast.lib" }
