# Flathead-PME top sign-off

# The bump model's supply sources are written by signoff/flathead_pme_bumps.tcl
include = ["signoff/flathead_pme.limits.toml", "signoff/flathead_pme.views_$views.toml",
           "signoff/flathead_pme.bumps.toml"]

design = "designs/flathead_pme.json"

# The top's layout holds all five partitions: give every tool three times its time
patience = 3

# Partition views: "built" takes the placed partitions' abstracts, "none"
# leaves the partitions as their RTL ports for an early run without layouts
[vars]
views = "built"

[files]
synth = "build/flathead_pme/synth.v"
def = "build/flathead_pme/final.def"
gds = "build/flathead_pme/final.gds"

# Power at line rate, at least 20% below release 1.0's 244.37 mW in the same
# window (its layouts, each partition at its own line-rate figure)
[[goal]]
figure = "power_mw"
max = 195.4

# Throughput holds on every payload, so on a card at every digit group too
[[goal]]
figure = "bench_card_dense_bytes_per_cycle"
min = 3.6

# Throughput holds on every payload, so on the payload with the most spans a byte too
[[goal]]
figure = "bench_densest_bytes_per_cycle"
min = 3.6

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
reason = "asserted asynchronously, released through a reset synchronizer in each clock that uses them: three flops for rst_n in clk, so that the top is still in reset when the partitions take it, and two flops otherwise"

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
