# Jerez-OGF scan shift mode

set clk_period 10000
set pclk_period 10000

# Test mode opens the clock gates and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]
# Every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

set here [file dirname [info script]]
source [file join $here jerez_ogf_clocks.sdc]
source [file join $here jerez_ogf_ports.sdc]
source [file join $here jerez_ogf_scan.sdc]
