# Flathead-PME top sign-off with the ECO lane

# The top's own layout stays as frozen. The lane's ECO views stand in all
# four places, and the GDS is merged again with the ECO lane's.
include = ["signoff/flathead_pme.limits.toml", "signoff/flathead_pme.bumps.toml"]

design = "build/eco/designs/flathead_pme.json"

# The top's layout holds all five partitions: give every tool three times its time
patience = 3

[files]
synth = "build/flathead_pme/synth.v"
def = "build/flathead_pme_eco/final.def"
gds = "build/flathead_pme_eco/final.gds"

# Power at line rate after the edit, held to release 1.1's goal: at least
# 20% below release 1.0's 244.37 mW in the same window
[[goal]]
figure = "power_mw"
max = 195.4

# The frozen top's routed netlist, which the ECO leaves as it was. Its
# DEF is copied for this run, and a start equal to the layout is refused.
[frozen]
start = "build/orfs/results/asap7/flathead_pme/base/6_final.v"
keep = ["ports", "netlist", "clock_tree"]

# Partitions: the ECO lane and the frozen mask partition
[[macro]]
name = "pme_lane"
lef = "build/pme_lane_eco/abstract/pme_lane.lef"
gds = "build/pme_lane_eco/final.gds"
report = "build/signoff-pme_lane_eco/report.json"
lib = { slow = "build/pme_lane_eco/abstract/pme_lane_slow.lib", typical = "build/pme_lane_eco/abstract/pme_lane_typical.lib", fast = "build/pme_lane_eco/abstract/pme_lane_fast.lib" }

[[macro]]
name = "pme_mask"
lef = "build/pme_mask/abstract/pme_mask.lef"
gds = "build/pme_mask/final.gds"
report = "build/signoff-pme_mask/report.json"
lib = { slow = "build/pme_mask/abstract/pme_mask_slow.lib", typical = "build/pme_mask/abstract/pme_mask_typical.lib", fast = "build/pme_mask/abstract/pme_mask_fast.lib" }

# Modes
[[mode]]
name = "func"
sdc = ["constraints/flathead_pme.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/flathead_pme.sdc"]

# Port budgets in shift, as in functional mode
[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "out_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 4.0]

# Scan ports, east edge
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

# Flow-state memories
[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.v"]

# Memories inside the partitions
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]


# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "asserted asynchronously, released through a two-flop reset synchronizer in each clock that uses them"

# Ring crossing handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.u_cross_ring.cross_request", "u_ring_node.u_cross_ring.cross_ring_held",
        "u_cross_core.cross_acknowledge", "u_cross_core.cross_core_waiting"]
reason = "request, acknowledge and the reset handshake levels cross through two-flop synchronizers"

# Data held by the handshake
[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_cross_ring.cross_write", "u_ring_node.u_cross_ring.cross_address",
        "u_ring_node.u_cross_ring.cross_write_data", "u_cross_core.cross_read_data"]
reason = "request fields are held while the request is up and sampled after the synchronized request; read data is held while the acknowledge is up and sampled after the synchronized acknowledge"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and chains are stitched after placement, so scan_out is tied low in the RTL"
