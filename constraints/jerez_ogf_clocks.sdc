# Jerez-OGF clocks, variation, drivers and exceptions

# clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]

# uncertainty
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The window banks and the table have a typical view only, so their own
# delays get twice the cells' derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# drivers and loads at the top
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 8 [all_inputs]
set_load 8 [all_outputs]

# Resets assert asynchronously into two-flop synchronizers (in test_mode they
# pass the bypass), so bound the path from the pin to one clk period.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# The synchronizers take care of release, so the reset pins need no hold.
set_false_path -hold -from [get_ports {rst_n presetn}]

# clk and pclk are asynchronous. Every crossing goes through a request and
# acknowledge handshake whose data waits for two synchronizer stages, so
# bound each direction to one clk period instead of timing it to an edge.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# No hold check between the asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# The same bound from pclk to clk.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# No hold check between the asynchronous clocks.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set pclk_edge [at_mean_arrival pclk]
