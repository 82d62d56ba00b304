# Top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 22000

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# MAC ingress, south edge
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Traffic-manager egress, north edge
[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Register ring, west edge
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Drive and load of every other port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Power at line rate: activity over the workload run's payload window,
# not over the table load before it
[power]
workload = "test=workload"
from_ns = "payload_bytes_per_cycle_from_ns"
to_ns = "payload_bytes_per_cycle_to_ns"
macro_mw.fakeram7_256x34 = 1.0

# Sustained payload throughput, 1,500-byte packets over 16 or more flows
[[goal]]
figure = "bench_payload_bytes_per_cycle"
min = 3.6

# Outline fixed at RTL freeze: 622.08 x 207.36 um, three times as long as tall
[[goal]]
figure = "die_area_um2"
max = 129000
