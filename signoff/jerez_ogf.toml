include = "signoff/jerez_ogf.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/1_synth.v"
def = "build/flow/3_3_place.def"
gds = "build/flow/6_final.gds"

# functional mode: sign-off reads the base port budgets
[[mode]]
name = "func"
sdc = ["constraints/jerez_ogf_func.sdc"]
vars = { MEAS_INPUT_PS = "450", GRID_OUT_OUTPUT_PS = "400" }

[[mode]]
name = "shift"
sdc = ["constraints/jerez_ogf_shift.sdc"]
vars = { MEAS_INPUT_PS = "450", GRID_OUT_OUTPUT_PS = "400" }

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
