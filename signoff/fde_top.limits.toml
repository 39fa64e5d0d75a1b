# Top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 34000                       # twice the planned 17,000 instances of its own

[limits]
ir_drop_pct = 2.0                   # the top's share of 3% per rail

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeregfile_128x64 = 4.0, fakeregfile_64x64 = 3.0 }

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.941176
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "rx_fclk_*"
modes = ["func"]
period_ns = 2.509804
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.600]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.100]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.030]

# Lane data, centred on both edges of its forwarded clock at the pin
[[timing.port]]
name = ["rx_data_*", "rx_frame_*"]
modes = ["func"]
input_ns = [0.25, 1.0049]
both_edges = true
against = "pin"

[[timing.port]]
name = ["llr_*"]
modes = ["func"]
output_ns = [0.0, 0.420]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Filled LLR slots per 1,000 cycles over a steady window of whole blocks
[[goal]]
figure = "bench_llr_slots_per_kcycle"
min = 6000
max = 6000

# The outline that the utilization targets give at the RTL freeze:
# 338.112 um x 294.30 um (specification, floorplan section)
[[goal]]
figure = "die_area_um2"
max = 99507
