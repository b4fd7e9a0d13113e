# Jerez-OGF functional port budgets

# old grid from the grid-store DMA
set_input_delay {*}$clk_edge -max 400 [get_ports grid_in_*]
set_input_delay {*}$clk_edge -min 0 [get_ports grid_in_*]

# The layout is built with the ECO's budgets for the measurements and the
# updated grid; sign-off sets the base budgets through these variables.
if {![info exists ::MEAS_INPUT_PS]} { set ::MEAS_INPUT_PS 550 }
if {![info exists ::GRID_OUT_OUTPUT_PS]} { set ::GRID_OUT_OUTPUT_PS 500 }

# measurements from the radar DSP
set_input_delay {*}$clk_edge -max $::MEAS_INPUT_PS [get_ports meas_*]
set_input_delay {*}$clk_edge -min 0 [get_ports meas_*]

# updated grid to the writer and the tracker
set_output_delay {*}$clk_edge -max $::GRID_OUT_OUTPUT_PS [get_ports grid_out_*]
set_output_delay {*}$clk_edge -min 0 [get_ports grid_out_*]

# APB from the safety MCU
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$pclk_edge -max 4000 $apb_inputs
set_input_delay {*}$pclk_edge -min 0 $apb_inputs
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$pclk_edge -max 4000 $apb_outputs
set_output_delay {*}$pclk_edge -min 0 $apb_outputs
