include = "signoff/jerez_ogf.limits.toml"
design = "design_m1.json"
patience = 3

# the synthesized netlist with the change's gates, and the changed base layout
[files]
synth = "build/synth_m1/1_synth.v"
def = "build/m1/6_m1.def"
gds = "build/m1/6_m1.gds"

# functional mode: sign-off reads the base port budgets
[[mode]]
name = "func"
sdc = ["constraints/jerez_ogf_func.sdc"]
vars = { MEAS_INPUT_PS = "450", GRID_OUT_OUTPUT_PS = "400" }

[[mode]]
name = "shift"
sdc = ["constraints/jerez_ogf_shift.sdc"]
vars = { MEAS_INPUT_PS = "450", GRID_OUT_OUTPUT_PS = "400" }

# The change joins spare gates on the lowest metal layers and alters no
# cell, so every kind but the netlist is kept whole, with no exception, and
# the layers that the changed nets do not use are held.
[frozen]
start = "build/flow/6_final.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "outline", "pins", "pin_order"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8"]

[[goal]]
figure = "metal_only_changed_cells"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 0

# scan ports: 40% of their clock's period outside the block
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# functional budgets held in shift mode too
[[timing.port]]
name = "grid_in_*"
modes = ["shift"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "meas_*"
modes = ["shift"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = "grid_out_*"
modes = ["shift"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# bank and table macros with the project's own models
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after the first placement"

# inputs that the function leaves unread
[[allow]]
what = "unread_input"
names = ["grid_in_tdata[40]", "grid_in_tdata[41]", "grid_in_tdata[42]", "grid_in_tdata[43]", "grid_in_tdata[44]", "grid_in_tdata[45]", "grid_in_tdata[46]", "grid_in_tdata[47]", "grid_in_tdata[48]", "grid_in_tdata[49]", "grid_in_tdata[50]", "grid_in_tdata[51]", "grid_in_tdata[52]", "grid_in_tdata[53]", "grid_in_tdata[54]", "grid_in_tdata[55]", "grid_in_tdata[56]", "grid_in_tdata[57]", "grid_in_tdata[58]", "grid_in_tdata[59]", "grid_in_tdata[60]", "grid_in_tdata[61]", "grid_in_tdata[62]", "grid_in_tdata[63]", "grid_in_tdata[64]", "grid_in_tdata[65]", "grid_in_tdata[66]", "grid_in_tdata[67]", "grid_in_tdata[68]", "grid_in_tdata[69]", "grid_in_tdata[70]", "grid_in_tdata[71]", "grid_in_tdata[72]", "grid_in_tdata[73]", "grid_in_tdata[74]", "grid_in_tdata[75]", "grid_in_tdata[76]", "grid_in_tdata[77]", "grid_in_tdata[78]", "grid_in_tdata[79]", "grid_in_tdata[80]", "grid_in_tdata[81]", "grid_in_tdata[82]", "grid_in_tdata[83]", "grid_in_tdata[84]", "grid_in_tdata[85]", "grid_in_tdata[86]", "grid_in_tdata[87]", "grid_in_tdata[88]", "grid_in_tdata[89]", "grid_in_tdata[90]", "grid_in_tdata[91]", "grid_in_tdata[92]", "grid_in_tdata[93]", "grid_in_tdata[94]", "grid_in_tdata[95]", "grid_in_tdata[96]", "grid_in_tdata[97]", "grid_in_tdata[98]", "grid_in_tdata[99]", "grid_in_tdata[100]", "grid_in_tdata[101]", "grid_in_tdata[102]", "grid_in_tdata[103]", "grid_in_tdata[104]", "grid_in_tdata[105]", "grid_in_tdata[106]", "grid_in_tdata[107]", "grid_in_tdata[108]", "grid_in_tdata[109]", "grid_in_tdata[110]", "grid_in_tdata[111]", "grid_in_tdata[112]", "grid_in_tdata[113]", "grid_in_tdata[114]", "grid_in_tdata[115]", "grid_in_tdata[116]", "grid_in_tdata[117]", "grid_in_tdata[118]", "grid_in_tdata[119]", "grid_in_tdata[120]", "grid_in_tdata[121]", "grid_in_tdata[122]", "grid_in_tdata[123]", "grid_in_tdata[124]", "grid_in_tdata[125]", "grid_in_tdata[126]", "grid_in_tdata[127]", "meas_tdata[32]", "meas_tdata[33]", "meas_tdata[34]", "meas_tdata[35]", "meas_tdata[36]", "meas_tdata[37]", "meas_tdata[38]", "meas_tdata[39]", "meas_tdata[40]", "meas_tdata[41]", "meas_tdata[42]", "meas_tdata[43]", "meas_tdata[44]", "meas_tdata[45]", "meas_tdata[46]", "meas_tdata[47]", "meas_tdata[48]", "meas_tdata[49]", "meas_tdata[50]", "meas_tdata[51]", "meas_tdata[52]", "meas_tdata[53]", "meas_tdata[54]", "meas_tdata[55]", "meas_tdata[56]", "meas_tdata[57]", "meas_tdata[58]", "meas_tdata[59]", "meas_tdata[60]", "meas_tdata[61]", "meas_tdata[62]", "meas_tdata[63]", "apb_paddr[0]", "apb_paddr[1]"]
reason = "the grid word above bit 39 and the measurement word above bit 31 carry no field; APB addresses are word aligned"

# output bits that the grid word defines as zero
[[allow]]
what = "constant_output"
names = ["grid_out_tdata[40]", "grid_out_tdata[41]", "grid_out_tdata[42]", "grid_out_tdata[43]", "grid_out_tdata[44]", "grid_out_tdata[45]", "grid_out_tdata[46]", "grid_out_tdata[47]", "grid_out_tdata[48]", "grid_out_tdata[49]", "grid_out_tdata[50]", "grid_out_tdata[51]", "grid_out_tdata[52]", "grid_out_tdata[53]", "grid_out_tdata[54]", "grid_out_tdata[55]", "grid_out_tdata[56]", "grid_out_tdata[57]", "grid_out_tdata[58]", "grid_out_tdata[59]", "grid_out_tdata[60]", "grid_out_tdata[61]", "grid_out_tdata[62]", "grid_out_tdata[63]", "grid_out_tdata[64]", "grid_out_tdata[65]", "grid_out_tdata[66]", "grid_out_tdata[67]", "grid_out_tdata[68]", "grid_out_tdata[69]", "grid_out_tdata[70]", "grid_out_tdata[71]", "grid_out_tdata[72]", "grid_out_tdata[73]", "grid_out_tdata[74]", "grid_out_tdata[75]", "grid_out_tdata[76]", "grid_out_tdata[77]", "grid_out_tdata[78]", "grid_out_tdata[79]", "grid_out_tdata[80]", "grid_out_tdata[81]", "grid_out_tdata[82]", "grid_out_tdata[83]", "grid_out_tdata[84]", "grid_out_tdata[85]", "grid_out_tdata[86]", "grid_out_tdata[87]", "grid_out_tdata[88]", "grid_out_tdata[89]", "grid_out_tdata[90]", "grid_out_tdata[91]", "grid_out_tdata[92]", "grid_out_tdata[93]", "grid_out_tdata[94]", "grid_out_tdata[95]", "grid_out_tdata[96]", "grid_out_tdata[97]", "grid_out_tdata[98]", "grid_out_tdata[99]", "grid_out_tdata[100]", "grid_out_tdata[101]", "grid_out_tdata[102]", "grid_out_tdata[103]", "grid_out_tdata[104]", "grid_out_tdata[105]", "grid_out_tdata[106]", "grid_out_tdata[107]", "grid_out_tdata[108]", "grid_out_tdata[109]", "grid_out_tdata[110]", "grid_out_tdata[111]", "grid_out_tdata[112]", "grid_out_tdata[113]", "grid_out_tdata[114]", "grid_out_tdata[115]", "grid_out_tdata[116]", "grid_out_tdata[117]", "grid_out_tdata[118]", "grid_out_tdata[119]", "grid_out_tdata[120]", "grid_out_tdata[121]", "grid_out_tdata[122]", "grid_out_tdata[123]", "grid_out_tdata[124]", "grid_out_tdata[125]", "grid_out_tdata[126]", "grid_out_tdata[127]"]
reason = "bits 127:40 of the output grid word carry no field and are zero by the interface"

# reset synchronizers, and the APB handshake in both directions
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset is asserted asynchronously into the two-flop synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request", "u_regfile.acknowledge", "u_clk_reset_sync.*"]
reason = "four-phase request and acknowledge, and the clk domain's reset state seen from pclk"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.hold_*", "u_regfile.access_data_q*", "u_regfile.response_error*"]
reason = "transfer address, data and response held stable from request to acknowledge"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "test inputs, held for a whole mode"

# the top's feed points on M9, a 50 um lattice a rail with its rows on the
# macro rows, from the integration notes; the power grid stage lists them
[power]
workload = "test=workload"
from_ns = "frame_start_ns"
to_ns = "frame_end_ns"
sources.VDD = [["M9", 27.794, 36.998], ["M9", 27.794, 86.998], ["M9", 27.794, 136.998], ["M9", 77.798, 36.998], ["M9", 77.798, 86.998], ["M9", 77.798, 136.998], ["M9", 127.802, 36.998], ["M9", 127.802, 86.998], ["M9", 127.802, 136.998], ["M9", 177.806, 36.998], ["M9", 177.806, 86.998], ["M9", 177.806, 136.998], ["M9", 227.810, 36.998], ["M9", 227.810, 86.998], ["M9", 227.810, 136.998], ["M9", 277.814, 36.998], ["M9", 277.814, 86.998], ["M9", 277.814, 136.998]]
sources.VSS = [["M9", 8.348, 40.123], ["M9", 8.348, 90.123], ["M9", 8.348, 140.123], ["M9", 52.796, 40.123], ["M9", 52.796, 90.123], ["M9", 52.796, 140.123], ["M9", 102.800, 40.123], ["M9", 102.800, 90.123], ["M9", 102.800, 140.123], ["M9", 152.804, 40.123], ["M9", 152.804, 90.123], ["M9", 152.804, 140.123], ["M9", 202.808, 40.123], ["M9", 202.808, 90.123], ["M9", 202.808, 140.123], ["M9", 252.812, 40.123], ["M9", 252.812, 90.123], ["M9", 252.812, 140.123]]
