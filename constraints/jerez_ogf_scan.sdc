# Jerez-OGF scan port budgets

# Chains 0 to 6 shift on clk and chain 7 on pclk. Each port has 40% of its
# clock's period outside the block.
set clk_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}
set_input_delay {*}$clk_edge -max [expr {0.4 * $clk_period}] [get_ports $clk_ports]
set_input_delay {*}$clk_edge -min 0 [get_ports $clk_ports]
set_input_delay {*}$pclk_edge -max [expr {0.4 * $pclk_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$pclk_edge -min 0 [get_ports {scan_in[7]}]

set clk_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}
set_output_delay {*}$clk_edge -max [expr {0.4 * $clk_period}] [get_ports $clk_ports]
set_output_delay {*}$clk_edge -min 0 [get_ports $clk_ports]
set_output_delay {*}$pclk_edge -max [expr {0.4 * $pclk_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$pclk_edge -min 0 [get_ports {scan_out[7]}]
