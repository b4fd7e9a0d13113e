# Jerez-OGF sign-off limits, LPDDR5X-8533 speed grade, from the specification

kind = "block"
kit = "asap7"

# planned size: about 50,000 instances, taken twice
cells = 100000

# the block's share of the 2% per rail, as the integration notes give it
[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# window banks and sine/cosine table, the specification's ratings at
# 1.0 GHz scaled to 1.0667 GHz, since their power is energy per access
[power]
macro_mw.fakeregfile_128x64 = 2.667
macro_mw.fakeram7_256x32 = 0.854

# clocks
# one eighth of the LPDDR5X-8533 data rate, 1.0667 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.9375
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# every port is driven and loaded as at the top, in every mode
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8

# port budgets, functional mode, the same picoseconds as the 1.0 GHz grade
[[timing.port]]
name = "grid_in_*"
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "meas_*"
modes = ["func"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = "grid_out_*"
modes = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# throughput: one full frame, first grid-in bin to last grid-out bin
[[goal]]
figure = "bench_frame_cycles"
max = 66584

# latency: first updated bin of a row after its old state enters
[[goal]]
figure = "bench_max_row_latency_cycles"
max = 1049

# latency: measurement bin to the east edge
[[goal]]
figure = "bench_max_meas_latency_cycles"
max = 20

# outline: the die of the 1.0 GHz grade, so that either grade fits the
# same slot at the top
[[goal]]
figure = "die_area_um2"
min = 38100
max = 54000

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.55
max = 1.65
