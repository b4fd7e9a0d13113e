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

## Release 1.0

Release 1.0 is tagged `v1.0`. It ships two revisions of the same netlist:
the base, and the ECO that moves the measurement bus to the north edge
against the revised top-level budget. Both are signed off: the sign-off
command gives SIGNOFF PASS on each (run signoff-3), and `make signoff`
rebuilds both from a clean checkout and runs every own check (section
*Status*). The hand-off views are built by `make handoff`; the integration
notes (*Jerez-OGF integration notes*) describe both revisions.

## Targets and results

Figures come from the runs named in the last column (records in `runs/`),
on the RTL of commit edfd638 and the layout scripts of commit 2b4c8dc,
which every later commit keeps. Sign-off timing is at SS 0.63 V 100 C,
TT 0.70 V 25 C and FF 0.77 V 0 C with 5% OCV (10% on the typical-only
macros), on extracted wires.

| Target | Specification | Base | ECO | Run |
|---|---|---|---|---|
| Release 1.0, `make signoff` from a fresh clone | SIGNOFF PASS on both | SIGNOFF PASS (29 passed) | SIGNOFF PASS (30 passed) | signoff-3, commit 16e1f58 |
| Frame, first bin in to last bin out | at most 66,584 cycles | 66,579 cycles | same netlist | signoff-3 (bench) |
| Row latency | at most 1,049 cycles | 1,044 cycles | same | signoff-3 |
| Measurement latency | at most 20 cycles | 20 cycles | same | signoff-3 |
| Column motion at close range (DR-13) | no clip beyond the 7-bin top speed | window exact from row 13 at every speed up to 7 bins a frame; closer in see the specification | same | window-1 |
| Setup slack, `func`, SS / TT / FF | at least 0 | +20.8 / +234.6 / +348.5 ps | +20.8 / +234.6 / +296.0 ps | signoff-3 |
| Hold slack, `func`, SS / TT / FF | at least 0 | +21.8 / +14.5 / +8.7 ps | same | signoff-3 |
| Setup slack, `shift`, SS / TT / FF | at least 0 | +265.9 / +505.0 / +634.7 ps | same | signoff-3 |
| Hold slack, `shift`, SS / TT / FF | at least 0 | +21.8 / +14.5 / +8.7 ps | same | signoff-3 |
| `meas_*` setup slack, SS | at least 0 at 450 / 550 ps | +250.4 ps at 450 ps | +145.7 ps at 550 ps | eco-2 |
| `grid_out_*` setup slack, SS | at least 0 at 400 / 500 ps | +325.9 ps at 400 ps | +225.9 ps at 500 ps | eco-2 |
| Router violations, DRC | none | 0, 0 | 0, 0 | signoff-3 |
| Static IR drop per rail, top's feed points | under 2% | 1.58% VDD, 1.63% VSS | same | signoff-3 |
| Power on the workload, TT | none | 169.8 mW (131.8 mW macros) | same | signoff-3 |
| Instances, synthesized and placed | about 50,000 planned | 87,713 synthesized (synth-5); 96,957 placed cells in sign-off's count, 101,866 routed instances with taps | same | synth-5, signoff-3, route-3 |
| Outline, frozen | 1.6:1, die area at most 32,150 um2 | die 225.504 x 142.560 um (32,148 um2) | same | signoff-3 |
| Starting utilization | 52% | 63.2% (51.5% at the outline's freeze); 65.8% routed | same | place-10, signoff-3 |
| ECO instances added, resized or moved | at most 1,500 | | 0 | eco-2 |
| ECO clock tree, insertion delay change | within 5 ps | | 0.09 ps (SS), 550 cells unchanged | eco-2 |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | same | signoff-3 |
| Coverage, lines and branches | sign-off's bars | 99.4%, 98.6% | same | signoff-3 |

## Status

Signed off: both revisions give SIGNOFF PASS. `make signoff` from a fresh
clone of commit 16e1f58 rebuilt both to GDS and ended with SIGNOFF PASS on
each and every own check passing (run signoff-3); the commits after it
change only documents and run records. The RTL is frozen at commit edfd638,
after the self-row window change of design review DR-13, for which the
freeze was reopened; every later RTL change needs a reason from a report,
a review or a failing test.

Open, each a row of `tb/pending` with its figure:

- `dr13_column_clip`: the lane is first order in the displacement, so the
  column probe fails at row 10 (4.98 columns) and row 20 (0.81); the
  self-row window is exact from row 13 at every speed up to 7 bins a frame,
  and closer in only below 2.5 to 0.25 bins a frame.
- `starting_utilization`: 63.2% at the start against the requirements' 52%,
  inside the frozen outline.
- `reset_layout_clk_unknown`: the four-state run of `rst_n` alone from the
  unknown state fails on the final netlist; it is outside the interface's
  power-up rule (reset-2).
- `counter_saturation`, `commit_same_cycle`: weaknesses of the bench, with
  what limits them.
- six surviving mutants, each analysed in its row.

## Using the repository

On a machine with the tools that `tools/README.rst` names and the sign-off
command, from a fresh clone:

    git clone <this repository> jerez_ogf && cd jerez_ogf
    make ci          # function, flow through placement, equivalence, early sign-off
    make signoff     # both revisions to GDS, both sign-off runs, own checks, hand-off views
    ls build/handoff/base build/handoff/eco

The repository must sit beside the folder that the sign-off command's lock
check compares it with. `make signoff` ends with one line per sign-off run
and per own check, in `build/ci/signoff_results.txt`, and fails if any of
them is not PASS. Build products go to `build/`, which is not in git; a
link from `build/` to a larger disk serves.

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
| `make signoff` | both revisions rebuilt to GDS, both sign-off runs side by side, every own check and the hand-off views |
| `make reset_sim_layout` | four-state reset simulation of the netlist that the scan simulation last traced |
| `make handoff` | GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF, SDC by mode, pin order and reports of both revisions, in `build/handoff/` |
| `make images`, `make images_route` | layout, density, congestion and clock-tree pictures |
| `make eco`, `make eco_equiv`, `make eco_clock` | the ECO of the measurement bus on the final database, its equivalence check and its clock-tree comparison |

The model and its cases: `python3 model/test_model.py` and
`python3 model/gen_cases.py`. The self-row window study and the column
probe: `python3 model/window_study.py` and
`python3 model/probe_column_clip.py` (which fails at rows 10 and 20, a
listed miss).

## Tools

The project needs the `signoff` command, which is its sign-off: only SIGNOFF
PASS from `signoff run signoff/jerez_ogf.toml` and `signoff run
signoff/jerez_ogf_eco.toml` signs the block off. The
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
