# Flathead-PME top sign-off

include = ["signoff/flathead_pme.limits.toml", "signoff/flathead_pme.views_$views.toml"]

design = "designs/flathead_pme.json"

# Partition views: "built" takes the placed partitions' abstracts, "none"
# leaves the partitions as their RTL ports for an early run without layouts
[vars]
views = "built"

[files]
synth = "build/flathead_pme/synth.v"
def = "build/flathead_pme/final.def"
gds = "build/flathead_pme/final.gds"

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
        "u_cross_core.cross_acknowledge", "u_cross_core.cross_core_armed"]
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

# Bumps, 50 um apart on each rail and staggered between rails, each fed at the M9 strap points under its 16 um pad
[power]
sources.VDD = [
  ["M9", 19.78, 19.11], ["M9", 19.78, 26.11], ["M9", 19.78, 33.11],
  ["M9", 69.78, 19.11], ["M9", 69.78, 26.11], ["M9", 69.78, 33.11],
  ["M9", 119.78, 19.11], ["M9", 119.78, 26.11], ["M9", 119.78, 33.11],
  ["M9", 169.78, 19.11], ["M9", 169.78, 26.11], ["M9", 169.78, 33.11],
  ["M9", 219.78, 19.11], ["M9", 219.78, 26.11], ["M9", 219.78, 33.11],
  ["M9", 269.78, 19.11], ["M9", 269.78, 26.11], ["M9", 269.78, 33.11],
  ["M9", 319.78, 19.11], ["M9", 319.78, 26.11], ["M9", 319.78, 33.11],
  ["M9", 369.78, 19.11], ["M9", 369.78, 26.11], ["M9", 369.78, 33.11],
  ["M9", 419.78, 19.11], ["M9", 419.78, 26.11], ["M9", 419.78, 33.11],
  ["M9", 469.78, 19.11], ["M9", 469.78, 26.11], ["M9", 469.78, 33.11],
  ["M9", 519.78, 19.11], ["M9", 519.78, 26.11], ["M9", 519.78, 33.11],
  ["M9", 569.78, 19.11], ["M9", 569.78, 26.11], ["M9", 569.78, 33.11],
  ["M9", 44.78, 69.11], ["M9", 44.78, 76.11], ["M9", 44.78, 83.11],
  ["M9", 94.78, 69.11], ["M9", 94.78, 76.11], ["M9", 94.78, 83.11],
  ["M9", 144.78, 69.11], ["M9", 144.78, 76.11], ["M9", 144.78, 83.11],
  ["M9", 194.78, 69.11], ["M9", 194.78, 76.11], ["M9", 194.78, 83.11],
  ["M9", 244.78, 69.11], ["M9", 244.78, 76.11], ["M9", 244.78, 83.11],
  ["M9", 294.78, 69.11], ["M9", 294.78, 76.11], ["M9", 294.78, 83.11],
  ["M9", 344.78, 69.11], ["M9", 344.78, 76.11], ["M9", 344.78, 83.11],
  ["M9", 394.78, 69.11], ["M9", 394.78, 76.11], ["M9", 394.78, 83.11],
  ["M9", 444.78, 69.11], ["M9", 444.78, 76.11], ["M9", 444.78, 83.11],
  ["M9", 494.78, 69.11], ["M9", 494.78, 76.11], ["M9", 494.78, 83.11],
  ["M9", 544.78, 69.11], ["M9", 544.78, 76.11], ["M9", 544.78, 83.11],
  ["M9", 594.78, 69.11], ["M9", 594.78, 76.11], ["M9", 594.78, 83.11],
  ["M9", 19.78, 119.11], ["M9", 19.78, 126.11], ["M9", 19.78, 133.12],
  ["M9", 69.78, 119.11], ["M9", 69.78, 126.11], ["M9", 69.78, 133.12],
  ["M9", 119.78, 119.11], ["M9", 119.78, 126.11], ["M9", 119.78, 133.12],
  ["M9", 169.78, 119.11], ["M9", 169.78, 126.11], ["M9", 169.78, 133.12],
  ["M9", 219.78, 119.11], ["M9", 219.78, 126.11], ["M9", 219.78, 133.12],
  ["M9", 269.78, 119.11], ["M9", 269.78, 126.11], ["M9", 269.78, 133.12],
  ["M9", 319.78, 119.11], ["M9", 319.78, 126.11], ["M9", 319.78, 133.12],
  ["M9", 369.78, 119.11], ["M9", 369.78, 126.11], ["M9", 369.78, 133.12],
  ["M9", 419.78, 119.11], ["M9", 419.78, 126.11], ["M9", 419.78, 133.12],
  ["M9", 469.78, 119.11], ["M9", 469.78, 126.11], ["M9", 469.78, 133.12],
  ["M9", 519.78, 119.11], ["M9", 519.78, 126.11], ["M9", 519.78, 133.12],
  ["M9", 569.78, 119.11], ["M9", 569.78, 126.11], ["M9", 569.78, 133.12],
  ["M9", 44.78, 169.12], ["M9", 44.78, 176.12], ["M9", 44.78, 183.12],
  ["M9", 94.78, 169.12], ["M9", 94.78, 176.12], ["M9", 94.78, 183.12],
  ["M9", 144.78, 169.12], ["M9", 144.78, 176.12], ["M9", 144.78, 183.12],
  ["M9", 194.78, 169.12], ["M9", 194.78, 176.12], ["M9", 194.78, 183.12],
  ["M9", 244.78, 169.12], ["M9", 244.78, 176.12], ["M9", 244.78, 183.12],
  ["M9", 294.78, 169.12], ["M9", 294.78, 176.12], ["M9", 294.78, 183.12],
  ["M9", 344.78, 169.12], ["M9", 344.78, 176.12], ["M9", 344.78, 183.12],
  ["M9", 394.78, 169.12], ["M9", 394.78, 176.12], ["M9", 394.78, 183.12],
  ["M9", 444.78, 169.12], ["M9", 444.78, 176.12], ["M9", 444.78, 183.12],
  ["M9", 494.78, 169.12], ["M9", 494.78, 176.12], ["M9", 494.78, 183.12],
  ["M9", 544.78, 169.12], ["M9", 544.78, 176.12], ["M9", 544.78, 183.12],
  ["M9", 594.78, 169.12], ["M9", 594.78, 176.12], ["M9", 594.78, 183.12]
]
sources.VSS = [
  ["M9", 41.58, 19.11], ["M9", 41.58, 26.11], ["M9", 41.58, 33.11],
  ["M9", 91.58, 19.11], ["M9", 91.58, 26.11], ["M9", 91.58, 33.11],
  ["M9", 141.58, 19.11], ["M9", 141.58, 26.11], ["M9", 141.58, 33.11],
  ["M9", 191.58, 19.11], ["M9", 191.58, 26.11], ["M9", 191.58, 33.11],
  ["M9", 241.58, 19.11], ["M9", 241.58, 26.11], ["M9", 241.58, 33.11],
  ["M9", 291.58, 19.11], ["M9", 291.58, 26.11], ["M9", 291.58, 33.11],
  ["M9", 341.58, 19.11], ["M9", 341.58, 26.11], ["M9", 341.58, 33.11],
  ["M9", 391.58, 19.11], ["M9", 391.58, 26.11], ["M9", 391.58, 33.11],
  ["M9", 441.58, 19.11], ["M9", 441.58, 26.11], ["M9", 441.58, 33.11],
  ["M9", 491.58, 19.11], ["M9", 491.58, 26.11], ["M9", 491.58, 33.11],
  ["M9", 541.58, 19.11], ["M9", 541.58, 26.11], ["M9", 541.58, 33.11],
  ["M9", 591.58, 19.11], ["M9", 591.58, 26.11], ["M9", 591.58, 33.11],
  ["M9", 16.58, 69.11], ["M9", 16.58, 76.11], ["M9", 16.58, 83.11],
  ["M9", 66.58, 69.11], ["M9", 66.58, 76.11], ["M9", 66.58, 83.11],
  ["M9", 116.58, 69.11], ["M9", 116.58, 76.11], ["M9", 116.58, 83.11],
  ["M9", 166.58, 69.11], ["M9", 166.58, 76.11], ["M9", 166.58, 83.11],
  ["M9", 216.58, 69.11], ["M9", 216.58, 76.11], ["M9", 216.58, 83.11],
  ["M9", 266.58, 69.11], ["M9", 266.58, 76.11], ["M9", 266.58, 83.11],
  ["M9", 316.58, 69.11], ["M9", 316.58, 76.11], ["M9", 316.58, 83.11],
  ["M9", 366.58, 69.11], ["M9", 366.58, 76.11], ["M9", 366.58, 83.11],
  ["M9", 416.58, 69.11], ["M9", 416.58, 76.11], ["M9", 416.58, 83.11],
  ["M9", 466.58, 69.11], ["M9", 466.58, 76.11], ["M9", 466.58, 83.11],
  ["M9", 516.58, 69.11], ["M9", 516.58, 76.11], ["M9", 516.58, 83.11],
  ["M9", 566.58, 69.11], ["M9", 566.58, 76.11], ["M9", 566.58, 83.11],
  ["M9", 41.58, 119.11], ["M9", 41.58, 126.11], ["M9", 41.58, 133.12],
  ["M9", 91.58, 119.11], ["M9", 91.58, 126.11], ["M9", 91.58, 133.12],
  ["M9", 141.58, 119.11], ["M9", 141.58, 126.11], ["M9", 141.58, 133.12],
  ["M9", 191.58, 119.11], ["M9", 191.58, 126.11], ["M9", 191.58, 133.12],
  ["M9", 241.58, 119.11], ["M9", 241.58, 126.11], ["M9", 241.58, 133.12],
  ["M9", 291.58, 119.11], ["M9", 291.58, 126.11], ["M9", 291.58, 133.12],
  ["M9", 341.58, 119.11], ["M9", 341.58, 126.11], ["M9", 341.58, 133.12],
  ["M9", 391.58, 119.11], ["M9", 391.58, 126.11], ["M9", 391.58, 133.12],
  ["M9", 441.58, 119.11], ["M9", 441.58, 126.11], ["M9", 441.58, 133.12],
  ["M9", 491.58, 119.11], ["M9", 491.58, 126.11], ["M9", 491.58, 133.12],
  ["M9", 541.58, 119.11], ["M9", 541.58, 126.11], ["M9", 541.58, 133.12],
  ["M9", 591.58, 119.11], ["M9", 591.58, 126.11], ["M9", 591.58, 133.12],
  ["M9", 16.58, 169.12], ["M9", 16.58, 176.12], ["M9", 16.58, 183.12],
  ["M9", 66.58, 169.12], ["M9", 66.58, 176.12], ["M9", 66.58, 183.12],
  ["M9", 116.58, 169.12], ["M9", 116.58, 176.12], ["M9", 116.58, 183.12],
  ["M9", 166.58, 169.12], ["M9", 166.58, 176.12], ["M9", 166.58, 183.12],
  ["M9", 216.58, 169.12], ["M9", 216.58, 176.12], ["M9", 216.58, 183.12],
  ["M9", 266.58, 169.12], ["M9", 266.58, 176.12], ["M9", 266.58, 183.12],
  ["M9", 316.58, 169.12], ["M9", 316.58, 176.12], ["M9", 316.58, 183.12],
  ["M9", 366.58, 169.12], ["M9", 366.58, 176.12], ["M9", 366.58, 183.12],
  ["M9", 416.58, 169.12], ["M9", 416.58, 176.12], ["M9", 416.58, 183.12],
  ["M9", 466.58, 169.12], ["M9", 466.58, 176.12], ["M9", 466.58, 183.12],
  ["M9", 516.58, 169.12], ["M9", 516.58, 176.12], ["M9", 516.58, 183.12],
  ["M9", 566.58, 169.12], ["M9", 566.58, 176.12], ["M9", 566.58, 183.12]
]
