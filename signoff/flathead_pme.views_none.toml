# Hardened partitions before their layouts exist

[[macro]]
name = "pme_lane"

[[macro]]
name = "pme_mask"
