# Jerez-OGF

Jerez-OGF is the dynamic occupancy grid filter of the radar SoC. In each 20 Hz
frame it streams one sensor's polar occupancy grid of 512 range rows by 128
azimuth columns, predicts it forward by one frame with a motion lane and a
bilinear splat into a sixteen-bank accumulation window, fuses that frame's
measurements by a Dempster-Shafer combination with an alpha-beta velocity
update, and sends the updated grid on, one bin per cycle at 1.0 GHz. It is a
flat ASAP7 block with 16 `fakeregfile_128x64` window banks and one
`fakeram7_256x32` sine and cosine table, configured over APB.

![Routed layout, run route-3](doc/images/layout_small.png)

## Targets and results

Figures come from the runs named in the last column (records in `runs/`),
on the RTL of commit edfd638 unless the run says otherwise. Layout timing is
the flow's: SS 0.63 V 100 C for setup, FF for hold, 5% OCV, on extracted
wires after routing. Sign-off figures (signoff-1, ir-4) come from the layouts
named there, built before the self-row window changed.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Frame, first bin in to last bin out | at most 66,584 cycles | 66,579 cycles | bench `workload` (mut3) |
| Row latency | at most 1,049 cycles | 1,044 cycles | bench, every run |
| Measurement latency | at most 20 cycles | 20 cycles | bench, every run |
| Column motion at close range (DR-13) | no clip beyond the 7-bin top speed | window exact from row 13 at every speed up to 7 bins a frame; closer in see the specification | window-1 |
| Setup WNS, routed, `func` | at least 0 | +15.4 ps | route-3 |
| Hold WNS, routed | at least 0 | +8.8 ps | route-3 |
| Router violations | none | 0 | route-3 |
| Instances, synthesized, placed and routed | about 50,000 planned | 87,713 cells; 98,682 and 101,866 | synth-5, place-10, route-3 |
| `SPLAT_WEIGHT_BITS` | 6 to 10, nearest 50,000 instances | 8 | size-1 |
| Outline, frozen | 1.6:1, die area at most 32,150 um2 | die 225.504 x 142.560 um (32,148 um2) | place-10 |
| Starting utilization | 52% | 63.2% (51.5% at the outline's freeze) | place-10 |
| Static IR drop per rail, top's feed points | under 2% | sign-off 1.56% VDD, 1.60% VSS on the route-2 netlist (ir-4); IR stage 1.54% and 1.57% on the changed RTL (place-10) | ir-4, place-10 |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | mut3 |
| Setup and hold WNS at sign-off, SS and FF | at least 0 | +23.7 ps and +6.9 ps before the window change | signoff-1 |
| SLVT share of cells | at most 35% | 7.6% before the window change | own checks on route-2 |

## Status

The RTL is frozen again at commit edfd638, after the self-row window change
of design review DR-13, for which the freeze was reopened. Every later RTL
change needs a reason from a report, a review or a failing test.

The block is not signed off. `make signoff` on the changed RTL (signoff-2)
passed every check it reached, but was stopped when the static IR check
found the feed points off the grid of a die that the floorplan stage had
sized from the larger netlist. The floorplan stage now lays the frozen
outline, where the changed RTL places at 63.2% starting utilization and
routes clean (place-10, route-3), and the project's IR stage reads 1.54%
and 1.57% there; a whole sign-off run on that layout is next. The lane's first-order geometry
and the self-row window's limit below row 13 remain (DR-13). The ECO of the
measurement bus is built and was tried on the route-2 base (eco-1); it must
be rerun on the new base. `tb/pending` lists every open item with its figure.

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
| `make eco`, `make eco_equiv`, `make eco_clock` | the ECO of the measurement bus on the final database, its equivalence check and its clock-tree comparison |

The model and its cases: `python3 model/test_model.py` and
`python3 model/gen_cases.py`. The self-row window study and the column
probe: `python3 model/window_study.py` and
`python3 model/probe_column_clip.py` (which fails at rows 10 and 20, a
listed miss).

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
