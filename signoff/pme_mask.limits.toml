# Mask partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 44000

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
macro_mw.fakeram_256x128 = 2.0

# Outline fixed at RTL freeze, from 52% utilization: 239.60 x 135.81 um
[[goal]]
figure = "die_area_um2"
max = 32545
