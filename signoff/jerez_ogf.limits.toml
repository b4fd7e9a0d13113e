# Jerez-OGF sign-off limits, from the specification

kind = "block"
kit = "asap7"

# planned size: about 50,000 instances, taken twice
cells = 100000

[limits]
ir_drop_pct = 2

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

# outline: 1.6:1 west to east at 52% starting utilization, which the
# floorplan check holds at 51% to 53%. The RTL with 13 tail entries starts
# at 52.9% of a 37,266 um2 core (die 38,997 um2). A self-row window exact
# within the bound that the specification stated for releases 1.0 to 1.4
# may take up to twice the 9,664 flip-flops of its slots and tail store,
# about 26,000 um2 at the start with their multiplexers, and 51% of the
# core puts that on a die of about 53,000 um2.
[[goal]]
figure = "die_area_um2"
min = 38100
max = 54000

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.55
max = 1.65
