# Jerez-OGF settings for every stage, once the design is loaded

# Keep the flop without a scan twin and the fractional-drive cells out of
# repairs, but let hold repair use the delay cells.
set_dont_use [get_lib_cells {DFFHQx4_* DFFLQx4_* *x1p*_ASAP7* *xp*_ASAP7*}]
unset_dont_use [get_lib_cells HB*]

# Estimate wires with the platform's correlated values, and clock wires
# on M5, whose resistance is well under the platform's clock figure.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# Give M8 and M9 a resistance, which the platform leaves out.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# signals on M2 to M7, clocks on M4 to M7
set_routing_layers -signal M2-M7 -clock M4-M7

# Keep a quarter of each routing layer free in global routing.
set_global_routing_layer_adjustment M2-M7 0.25
