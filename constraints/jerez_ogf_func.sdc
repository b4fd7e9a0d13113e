# Jerez-OGF functional mode

# Sign-off sets the LPDDR5X-8533 grade's clk period through this variable.
if {![info exists ::CLK_PERIOD_PS]} { set ::CLK_PERIOD_PS 1000 }
set clk_period $::CLK_PERIOD_PS
set pclk_period 10000

# Hold the test inputs at their functional values.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]

set here [file dirname [info script]]
source [file join $here jerez_ogf_clocks.sdc]
source [file join $here jerez_ogf_ports.sdc]
source [file join $here jerez_ogf_scan.sdc]
