# Jerez-OGF ECO sign-off limits, from the specification's ECO section

kind = "block"
kit = "asap7"

# Revised port budgets in functional mode. The ECO's configuration includes
# this file ahead of the base limits, because the first entry that names a
# port binds, and the base limits name both buses with the base budgets.
[[timing.port]]
name = "meas_*"
modes = ["func"]
input_ns = [0.0, 0.550]

[[timing.port]]
name = "grid_out_*"
modes = ["func"]
output_ns = [0.0, 0.500]

# at most 1,500 instances added, resized or moved against the base
[[goal]]
figure = "eco_changed_cells"
value = "cells_added + cells_resized + cells_moved"
max = 1500
