# Jerez-OGF constraints for synthesis and layout

# Time the functional paths and the scan paths together at the functional
# clocks, with the test inputs free of case analysis, so that the layout
# buffers scan_en and repairs hold on the scan paths. The sign-off modes
# hold both inputs by case analysis. The LPDDR5X-8533 grade sets its own
# clk period in CLK_PERIOD_PS.
if {![info exists ::CLK_PERIOD_PS]} { set ::CLK_PERIOD_PS 1000 }
set clk_period $::CLK_PERIOD_PS
set pclk_period 10000

set here [file dirname [info script]]
source [file join $here jerez_ogf_clocks.sdc]
source [file join $here jerez_ogf_ports.sdc]
source [file join $here jerez_ogf_scan.sdc]

# test_mode and scan_en are static and fan out to every scan flop and clock
# gate. Time them from the clock edge, so that repair buffers their nets and
# every scan enable is a constrained endpoint, with the whole period for the
# buffer tree.
set_input_delay {*}$clk_edge 0 [get_ports {test_mode scan_en}]

# test_mode also gates scan_out[7], an output timed from pclk with a
# 4,000 ps budget, which no path within the 1,000 ps bound between the
# clocks can meet. The pin is held by case analysis in both sign-off modes,
# so the path is not timed here.
set_false_path -from [get_ports test_mode] -to [get_ports {scan_out[7]}]
