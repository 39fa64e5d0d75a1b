# Channel partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 56000                       # twice the planned 28,000 instances

[limits]
ir_drop_pct = 1.0                   # the partition's share of 3% per rail

[routing]
top_layer = "M6"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.941176
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "rx_fclk*"
modes = ["func"]
period_ns = 2.509804
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.100]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.030]

# The partition outline that its utilization target gives at the RTL freeze:
# 36.288 um x 248.13 um (specification, floorplan section)
[[goal]]
figure = "die_area_um2"
max = 9005
