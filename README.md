# Jerez-OGF

Jerez-OGF is the dynamic occupancy grid filter of the radar SoC. In each 20 Hz
frame it streams one sensor's polar occupancy grid of 512 range rows by 128
azimuth columns, predicts it forward by one frame with a motion lane and a
bilinear splat into a sixteen-bank accumulation window, fuses that frame's
measurements by a Dempster-Shafer combination with an alpha-beta velocity
update, and sends the updated grid on, one bin per cycle at 1.0 GHz. It is a
flat ASAP7 block with 16 `fakeregfile_128x64` window banks and one
`fakeram7_256x32` sine and cosine table, configured over APB.

![Placed layout, run place-9](doc/images/layout_small.png)

## Targets and results

Figures come from commit 6df8e41 and the runs named in the last column
(records in `runs/`). Timing is at SS 0.63 V 100 C with 5% OCV and 30 ps
setup uncertainty, scan flip-flops and clock gates in, ideal clocks, on wires
estimated from the placement.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Frame, first bin in to last bin out | at most 66,584 cycles | 66,579 cycles | bench `workload` (sign-off bench check) |
| Row latency | at most 1,049 cycles | 1,044 cycles | bench, every run |
| Measurement latency | at most 20 cycles | 20 cycles | bench, every run |
| Setup WNS on `clk`, `func`, after detailed placement | at least -50 ps | +17.0 ps (TNS 0) | place-9 |
| Instances, placed | about 50,000 | 74,718 | place-9 |
| `SPLAT_WEIGHT_BITS` | 6 to 10, nearest 50,000 instances | 8 | size-1 |
| Outline | 1.6:1 | 221.2 x 138.2 um core | place-9 |
| Starting utilization | 52% | 51.5% | place-9 |
| SLVT share of cells | at most 35% | 6.8% | place-9 |
| Static IR drop per rail | under 2% | 4.66% VDD, 3.69% VSS | ir-1 |
| Netlist equal to the RTL | proved | proved (placed netlist, scan stitched) | equiv-1 |
| Mutants caught | 26 of 30, 14 of 20 in control | 23 of 30 | sign-off mutant check |

## Status

Closed: the specification, the reference model, the RTL of every unit at the
plan's size, the testbench (eleven runs, all passing), the constraints by mode,
and the flow through detailed placement, which meets the placed timing target.
The floorplan and scan check and the equivalence check pass on the placed
design.

Open: the static IR drop with the top's discrete feed points is over the
limit (ir-1); the block is about 50% larger than the plan's 50,000 instances
(size-1); the mutant check catches 23 of 30; the six-column azimuth clip
(design review DR-13) is an open limit of the prediction. No clock tree,
routing or GDS exists yet, so the block is not signed off. `tb/pending` lists
every open item.

## Using the repository

The test command is `make ci`. It runs the sign-off command's function checks
(lock, design, bench and mutants), the flow through detailed placement, the
equivalence check of the placed netlist, the early sign-off on the placed DEF,
and the floorplan and scan check, and stops at the first failure.

| Target | Does |
|---|---|
| `make synth` ... `make place` | synthesis, floorplan, scan swap, power grid, first placement, scan stitch, placement, each from the last stage's database in `build/flow` |
| `make check_floorplan` | floorplan and scan targets on the placed design |
| `make equiv` | placed netlist against the RTL |
| `make early` | `signoff run --early` on the placed DEF |
| `make ir` | static IR drop with the top's feed points |
| `make images` | layout, density and congestion pictures |

The model and its cases: `python3 model/test_model.py` and
`python3 model/gen_cases.py`.

## Tools

The project needs the `signoff` command, which is its sign-off: only SIGNOFF
PASS from `signoff run signoff/jerez_ogf.toml` signs the block off. The
synthesis, layout, simulation and equivalence tools, their versions and the
step that each runs are in `tools/README.rst`; everything that names them
stays in `tools/`. Constraints and layout scripts use SDC and OpenROAD
commands.

## Documents

- `doc/specification.rst`: the plan, with data formats, arithmetic, pipeline,
  clocking, sizes and floorplan.
- `doc/interface.rst`: ports, streams, registers, resets.
- `doc/design_review.rst`: the review findings and what covers each.
- `doc/verification.rst`, `doc/model.rst`, `doc/floorplan.rst`,
  `doc/integration.rst`.
