# Jerez-OGF functional mode

set clk_period 1000
set pclk_period 10000

# Hold the test inputs at their functional values.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]

set here [file dirname [info script]]
source [file join $here jerez_ogf_clocks.sdc]
source [file join $here jerez_ogf_ports.sdc]
source [file join $here jerez_ogf_scan.sdc]
