# Scan lane: the specification's limits
kind = "block"
kit = "asap7"
cells = 40000

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Power at line rate: activity over the workload run's payload window,
# not over the table load before it
[power]
workload = "test=workload"
from_ns = "payload_bytes_per_cycle_from_ns"
to_ns = "payload_bytes_per_cycle_to_ns"
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram7_256x32 = 3.0

# Outline fixed at RTL freeze, from 54% utilization: 85.05 x 169.29 um
[[goal]]
figure = "die_area_um2"
max = 14400
