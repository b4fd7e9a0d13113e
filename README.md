# Jerez-OGF

Jerez-OGF is the dynamic occupancy grid filter of the radar SoC. In each 20 Hz
frame it streams one sensor's polar occupancy grid of 512 range rows by 128
azimuth columns, predicts it forward by one frame with a motion lane and a
bilinear splat into a sixteen-bank accumulation window, fuses that frame's
measurements by a Dempster-Shafer combination with an alpha-beta velocity
update, and sends the updated grid on, one bin per cycle at 1.0 GHz. It is a
flat ASAP7 block with 16 `fakeregfile_128x64` window banks and one
`fakeram7_256x32` sine and cosine table, configured over APB.

![Routed layout, run route-2](doc/images/layout_small.png)

## Targets and results

Figures come from the layout and sign-off runs of commit 92a2d56, named in
the last column (records in `runs/`). Timing is sign-off's: extracted
parasitics, SS 0.63 V 100 C and FF, 5% OCV, 30 ps setup uncertainty, scan
flip-flops and clock gates in, propagated clocks.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Frame, first bin in to last bin out | at most 66,584 cycles | 66,579 cycles | bench `workload` (signoff-1) |
| Row latency | at most 1,049 cycles | 1,044 cycles | bench, every run |
| Measurement latency | at most 20 cycles | 20 cycles | bench, every run |
| Setup WNS on `clk`, `func`, after detailed placement | at least -50 ps | +22.4 ps (place-9: +17.0 ps) | route-2, place-9 |
| Setup WNS, SS, `func` and `shift` | at least 0 | +23.7 ps and +243.9 ps | signoff-1 |
| Hold WNS, FF, `func` and `shift` | at least 0 | +6.9 ps and +6.9 ps | signoff-1 |
| Instances, placed and routed | about 50,000 | 75,096 and 78,079 | route-2 |
| `SPLAT_WEIGHT_BITS` | 6 to 10, nearest 50,000 instances | 8 | size-1 |
| Outline, frozen | 1.6:1 | die 225.504 x 142.560 um, core 221.184 x 138.240 um | route-2 |
| Starting utilization | 52% | 51.5% | route-2 |
| SLVT share of cells | at most 35% | 7.6% | own checks on route-2 |
| Clock skew, insertion delay (SS) | port registers within 30 ps | 18.4 ps, 312.8 ps; ports 6.9 ps | signoff-1 |
| Router and DRC violations | none | 0 and 0 | signoff-1 |
| Power on the workload | | 161.1 mW, 131.8 mW of it in the macros | signoff-1 |
| Static IR drop per rail, top's feed points | under 2% | 2.63% VDD, 2.41% VSS | signoff-1 (ir-2 at default activity: 1.09%, 1.21%) |
| Final netlist equal to the RTL | proved | proved | signoff-1, `make equiv` |
| Coverage of lines and branches | 90% | passes | signoff-1 |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20 | signoff-1 |

## Status

The RTL is frozen at commit 1c75e71. After the freeze, every RTL change needs
a reason from a report, a review or a failing test, and `runs/` records it.

The block is not signed off. The second full sign-off run (signoff-1) passes
27 checks in both modes at every corner and fails the static IR drop at the
workload's power, which stands open; a third whole run recorded the figures
in `runs/signoff.csv`. The block is about 55% larger than the plan's 50,000
instances (size-1), and the six-column azimuth clip (design review DR-13) is
an open limit of the prediction. The abstract and the timing models are not
built yet. `tb/pending` lists every open item with its figure.

## Using the repository

The test command is `make ci`. It runs the sign-off command's function checks
(lock, design, bench, coverage and mutants), the flow through detailed
placement, the
equivalence check of the placed netlist, the early sign-off on the placed DEF,
and the floorplan and scan check, and stops at the first failure.

| Target | Does |
|---|---|
| `make synth` ... `make place` | synthesis, floorplan, scan swap, power grid, first placement, scan stitch, placement, each from the last stage's database in `build/flow` |
| `make check_floorplan` | floorplan and scan targets on the placed design |
| `make equiv` | placed netlist against the RTL |
| `make early` | `signoff run --early` on the placed DEF |
| `make cts`, `make route`, `make finish` | clock tree, routing, fill, final netlist and GDS |
| `make ir` | static IR drop with the top's feed points |
| `make scan_sim`, `make reset_sim` | scan shift through every chain, four-state reset simulation |
| `make slvt_share`, `make clock_report`, `make clock_snapshot`, `make clock_compare` | SLVT share, skew and insertion delay, the clock-tree snapshot and its compare |
| `make signoff` | the level rebuilt to GDS, the sign-off command and every own check |
| `make images`, `make images_route` | layout, density, congestion and clock-tree pictures |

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

The documents are in `doc/`: *Jerez-OGF specification* (the plan, with data
formats, arithmetic, pipeline, clocking, sizes and floorplan), *Jerez-OGF
interface* (ports, streams, registers, resets), *Jerez-OGF design review*,
*Jerez-OGF verification*, *Jerez-OGF reference model*, *Jerez-OGF
floorplan* and *Jerez-OGF integration notes*. Pictures of the routed layout, its clock tree and the
placement's congestion are in `doc/images/`.
