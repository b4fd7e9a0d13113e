# Jerez-OGF sign-off limits, low-power revision at 1.0 GHz, from the specification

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

# window banks and sine/cosine table, as the specification rates them
[power]
macro_mw.fakeregfile_128x64 = 2.5
macro_mw.fakeram7_256x32 = 0.8

# clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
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

# port budgets, functional mode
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

# standard cells on the workload at TT, 20% below the base's 37.97 mW
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 30.4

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

# outline: the base's die, so that either revision fits the same slot at
# the top
[[goal]]
figure = "die_area_um2"
min = 38100
max = 54000

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.55
max = 1.65
