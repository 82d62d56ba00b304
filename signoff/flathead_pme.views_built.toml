# Hardened partitions, from their layouts

[[macro]]
name = "pme_lane"
lef = "build/pme_lane/abstract/pme_lane.lef"
gds = "build/pme_lane/final.gds"
report = "build/signoff-pme_lane/report.json"
lib = { slow = "build/pme_lane/abstract/pme_lane_slow.lib", typical = "build/pme_lane/abstract/pme_lane_typical.lib", fast = "build/pme_lane/abstract/pme_lane_fast.lib" }

[[macro]]
name = "pme_mask"
lef = "build/pme_mask/abstract/pme_mask.lef"
gds = "build/pme_mask/final.gds"
report = "build/signoff-pme_mask/report.json"
lib = { slow = "build/pme_mask/abstract/pme_mask_slow.lib", typical = "build/pme_mask/abstract/pme_mask_typical.lib", fast = "build/pme_mask/abstract/pme_mask_fast.lib" }
