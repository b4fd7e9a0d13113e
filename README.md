# Jerez-OGF

Jerez-OGF is the dynamic occupancy grid filter of the radar SoC. In each 20 Hz
frame it streams one sensor's polar occupancy grid of 512 range rows by 128
azimuth columns, predicts it forward by one frame with a motion lane and a
bilinear splat into a sixteen-bank accumulation window, fuses that frame's
measurements by a Dempster-Shafer combination with an alpha-beta velocity
update, and sends the updated grid on, one bin per cycle at 1.0 GHz. It is a
flat ASAP7 block with 16 `fakeregfile_128x64` window banks and one
`fakeram7_256x32` sine and cosine table, configured over APB.

![Routed layout, run route-5](doc/images/layout_small.png)

## Release 1.2

Release 1.2 is tagged `v1.2`; releases 1.1 and 1.0 keep their tags `v1.1`
and `v1.0`. It keeps release 1.1's two revisions as they were, and `make`
rebuilds them from the same RTL (commit edfd638) and scripts: the base
(route-5), and the ECO that moves the measurement bus to the north edge
against the revised top-level budget (eco-3). These two are the revisions
that the requirements ask for. Beside them it offers two changed
revisions, `jerez_ogf_m1` and `jerez_ogf_eco_m1`: the same databases with a
metal-only change of the APB bridge that fixes design review DR-18, made of
seven spare gates and routed on M1 to M5 alone. The sign-off command
passes all four (section *Status*). The integration notes (*Jerez-OGF integration notes*)
describe each revision, and `make handoff` builds the views of all four.

Release 1.1 laid the RTL into a core sized for the specification's 52%
starting utilization, 243.000 x 153.360 um inside a die of 247.320 x
157.680 um, with 748 spare cells for metal-only changes.

![The metal-only change, run metal-4: its rerouted nets and spare clusters 0 and 1](doc/images/metal_m1_change.png)

## Release 1.3: the LPDDR5X-8533 grade

Release 1.3 is tagged `v1.3`; releases 1.2, 1.1 and 1.0 keep their tags. It
adds a fifth configuration, `jerez_ogf_8533`, for the LPDDR5X-8533 grade of
the memory fabric: `clk` at 937.5 ps, the RTL of `jerez_ogf_m1` (the frozen
RTL with the bridge change), synthesized and laid out on the base's die,
pins, M8 and M9 mesh and feed points, with a stronger grid below M8
(specification, section *Speed grades*). `make grade` builds it, `make
grade_signoff` runs its sign-off and own checks alone, and `make signoff`
signs it off beside the four configurations of release 1.2, which are
built and signed off as before. The integration notes (section
*LPDDR5X-8533 grade*) give what differs from the base, and `make handoff`
writes its views beside the others.

![Routed layout of the LPDDR5X-8533 grade, run grade-3](doc/images/grade_8533_layout.png)

## Targets and results

Figures come from the runs named in the last column (records in `runs/`),
on the RTL of commit edfd638 and the layout of route-5, and for the changed
revisions on the patched RTL and the layouts of metal-4. Sign-off timing is
at SS 0.63 V 100 C, TT 0.70 V 25 C and FF 0.77 V 0 C with 5% OCV (10% on
the typical-only macros), on extracted wires. The ECO column gives the ECO's
own figure where it differs from the base's, and the last column but one
the changed revisions' (changed base, changed ECO) where they differ from
their start. The grade's column gives `jerez_ogf_8533` at 937.5 ps on the
layout of grade-3, from the clean run signoff-12 and its own checks, where
the column names no other run.

| Target | Specification | Base | ECO | Changed revisions | 8533 grade | Run |
|---|---|---|---|---|---|---|
| `make signoff` from a fresh clone | SIGNOFF PASS on every revision, every own check passing | SIGNOFF PASS (28 passed) | SIGNOFF PASS (29 passed) | SIGNOFF PASS (29 passed) on each; every own check passes | SIGNOFF PASS (29 passed); every own check passes | signoff-12, commit 268a857 |
| Frame, first bin in to last bin out | at most 66,584 cycles | 66,579 cycles | same netlist | same | 66,579 cycles (62.4 us) | signoff-12 (bench) |
| Row latency | at most 1,049 cycles | 1,044 cycles | same | same | 1,044 cycles | signoff-12 |
| Measurement latency | at most 20 cycles | 20 cycles | same | same | 20 cycles | signoff-12 |
| Column motion at close range (DR-13) | no clip beyond the 7-bin top speed | window exact from row 13 at every speed up to 7 bins a frame; closer in see the specification | same | same | same RTL as the changed revisions | window-1 |
| APB master holding `apb_psel` and `apb_penable` after `apb_pready` (DR-18) | stated for each revision in the interface | the transfer is repeated | same | no second transfer | no second transfer | bench-1, bench-2 |
| Back-to-back APB transfers, no idle cycle | the interface's lengths | ID 2, refusal 2, crossing 5 or 6 cycles | same | one cycle more where either transfer is ID or a refusal; crossing after crossing 6 | as the changed revisions | bench-1 |
| `clk` 1.0 GHz, setup slack `func` SS / TT / FF | at least 0 | +14.7 / +241.2 / +352.6 ps | +14.7 / +193.3 / +258.8 ps | same as their start | at 937.5 ps: +20.0 / +204.3 / +301.0 ps | signoff-12 |
| Hold slack `func` SS / TT / FF, 8 ps uncertainty | at least 0 | +20.1 / +14.8 / +8.2 ps | same | same | +22.4 / +15.2 / +6.0 ps | signoff-12 |
| Scan shift 100 MHz, setup slack `shift` SS / TT / FF | at least 0 | +234.1 / +492.3 / +635.0 ps | same | +233.0 / +491.6 / +634.6 ps | +223.0 / +479.4 / +621.5 ps | signoff-12 |
| Hold slack `shift` SS / TT / FF | at least 0 | +20.1 / +14.8 / +8.2 ps | same | same | +22.4 / +15.2 / +6.0 ps | signoff-12 |
| `pclk` 100 MHz asynchronous, 300 ps uncertainty: APB setup slack at SS, in / out | at least 0 at 4.0 ns each way | +5199.7 / +5502.6 ps | same | +5153.9 / +5502.5 ps | +5172.0 / +5471.2 ps (layout tool, grade-3) | handoff of signoff-12 |
| `pclk` paths through the spare gates, setup / hold at SS and at FF | at least 0 | | | SS +5154.1 / +136.7 ps, FF +5443.7 / +62.0 ps (layout tool, extracted wires) | | metal-4 |
| `grid_in_*` input delay, setup slack at SS | at least 0 at 400 ps | +239.7 ps | same | same | +258.9 ps (layout tool, grade-3) | handoff of signoff-12 |
| `meas_*` input delay, setup slack at SS | at least 0 at 450 / 550 ps | +171.3 ps at 450 ps | +57.7 ps at 550 ps | same as its start | +185.4 ps at 450 ps (layout tool, grade-3) | eco-3 |
| `grid_out_*` output delay, setup slack at SS | at least 0 at 400 / 500 ps | +299.6 ps at 400 ps | +199.6 ps at 500 ps | same as its start | +262.6 ps at 400 ps (layout tool, grade-3) | eco-3 |
| Clock skew and insertion delay, `clk` at SS / FF | none (the tree builder is held to 30 ps) | skew 21.5 / 16.1 ps, insertion 340.4 to 361.9 / 194.7 to 210.8 ps | unchanged, see below | unchanged, see below | skew 25.2 / 18.4 ps, insertion 331.0 to 356.2 / 187.3 to 205.6 ps | signoff-12 (clock report) |
| Clock skew and insertion delay, `pclk` at SS / FF | none | skew 0.8 / 0.6 ps, insertion 114.3 to 115.1 / 57.3 to 57.9 ps | unchanged | unchanged | skew 0.8 / 0.6 ps, insertion 116.8 to 117.6 / 58.8 to 59.4 ps | signoff-12 (clock report) |
| Modes | functional and scan shift | both signed off | both | both | both signed off | signoff-12 |
| Full scan and clock gating | every flop on a chain | 19,385 scan flops on 8 chains, the 4 reset synchronizer flops apart; 8 chains shift | same | same, 8 chains shift | 19,385 scan flops, 8 chains shift | signoff-12 (scan simulation) |
| Outline | 1.6:1 west to east; die 38,100 to 39,700 um2, 1.55 to 1.65:1 | die 247.320 x 157.680 um (38,998 um2), 1.57:1; core 243.000 x 153.360 um | same | same | the base's die and core | signoff-12 |
| Starting utilization | 52% | 52.0%; 54.3% routed in sign-off's count | same | same | 51.85%, held to 51% to 53% (check-2); 54.3% routed in sign-off's count | route-5, signoff-12 |
| Routing layers | signals on M1 to M7, M8 and M9 for the top's power | signals on M2 to M7, M8 and M9 only supply | same | same | as the base | signoff-12, check_floorplan |
| SLVT share | at most 35% of cells | 6.5% | same cells | same cells | 11.1% (plan at most 15%; synthesis at 937.5 ps picks more SLVT than at 1.0 GHz, and no SLVT step was needed) | signoff-12 (SLVT script) |
| Static IR drop per rail at the top's feed points | under 2%; the block's share 1.6% | 1.51% VDD (10.6 mV), 1.48% VSS (10.3 mV) | same grid and power | same in sign-off; 1.50% VDD, 1.44% VSS on the routed layout by the IR check | 1.56% VDD (10.9 mV), 1.50% VSS (10.5 mV); 1.55%, 1.46% by the IR check | signoff-12 |
| Power on the workload, TT | none | 169.8 mW (131.8 mW macros) | same | same | 180.9 mW (140.4 mW macros) | signoff-12 |
| Router violations, DRC | none | 0, 0 | 0, 0 | 0, 0 | 0, 0 | signoff-12 |
| Instances | about 50,000 planned | 87,713 synthesized (synth-5); 98,130 placed cells in sign-off's count; 103,599 routed instances with taps, 748 of them spare cells | same | same instances, 7 spare cells taken | 87,342 synthesized cells and 98,377 placed cells in sign-off's count; 103,846 routed instances (grade-3) | synth-5, signoff-12, route-5 |
| ECO instances added, resized or moved | at most 1,500 | | 0 | | | eco-3 |
| ECO clock tree, insertion delay change | within 5 ps at SS and FF | | +0.14 ps (SS), +0.08 ps (FF), 551 tree cells unchanged | | | eco-3 |
| Metal-only change: instances added, removed, resized or moved | 0 | | | 0, 0 | | signoff-12 (frozen, goal) |
| Metal-only change: masks changed | every metal and via layer that the change does not use held | | | M1 to M5 and V1 to V4 (16 nets); M6 to M9 and V5 to V8 unchanged | | metal-4, signoff-12 (frozen) |
| Metal-only change: clock tree against its start | every cell unchanged, each sink within 5 ps at SS and FF | | | 551 tree cells unchanged; largest change +0.11 ps (SS), +0.06 ps (FF) | | signoff-12 (own check) |
| Metal-only change: equivalence | the patched RTL | | | layouts equal to the patched RTL; sign-off's against the base synthesis with the change's gates, proved equal to the patched RTL | | signoff-6, signoff-12 |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | same | 27 of 30, 18 of 20 on the patched RTL, none left in the bridge | 27 of 30, 18 of 20 on the grade's RTL | signoff-12 |
| Coverage, lines and branches | sign-off's bars | 100%, 99.4% | same | 100%, 99.4% on the patched RTL | 100%, 99.4% on the grade's RTL | signoff-12 |

## Status

Release 1.3 is signed off. `make signoff SIGNOFF_RECORD=--record` from a
fresh clone of commit 268a857 into an empty build folder (run signoff-12,
9,580 s) rebuilt the four revisions and the LPDDR5X-8533 grade to GDS and
ended with SIGNOFF PASS on each of the five and every own check passing,
the changed layouts' equivalence proofs and the grade's own checks among
them. The figures that it wrote to `runs/signoff.csv` are the same, figure
for figure, as those of signoff-9 for the four revisions and of signoff-11
for the grade, and its base and grade layouts are the same DEF as those
runs'; the table above names signoff-12 for the figures of sign-off. The
commits after 268a857 change only the run records, the documents, the
grade's layout picture and this file.

Release 1.2 was signed off by signoff-9 (commit fc90bd6, 5,726 s), with
four SIGNOFF PASS and every own check passing. The two clean runs before it
(signoff-7, signoff-8) also gave four SIGNOFF PASS, but the two equivalence
proofs of the changed layouts ended without an answer: first for want of
hints from a synthesis of the patched RTL, then for want of threads beside
the sign-off runs (`runs/signoff-8.rst`).

The grade's first own sign-off (signoff-10, on grade-2's grid) failed the
frozen check on M8: the core M7 straps at half the base's pitch added two
M7 to M8 vias under the base's M8 straps. Its grid since grade-3 keeps the
base's M7 pitch and widens the core M5 straps instead; `make
grade_signoff` then passed (signoff-11), and the grade joined `make
signoff`. It closed timing at 937.5 ps with the flow's own repair: the
released placement timed at 937.5 ps had 165 failing endpoints (grade-1);
the placement's own timing repair took the grade's placement from 1,044
failing endpoints to none (grade-1), and grade-3's placement has none, so
no SLVT step, resizing, placement change, RTL split or timing exception
was added.

The RTL is frozen at commit edfd638, after the self-row window change of
design review DR-13; the changed revisions carry the patch
`eco/apb_held_access.patch` on top of it, which `make m1_rtl` applies to a
copy in `build/rtl_m1`.

Open, each a row of `tb/pending` with its figure:

- `dr13_column_clip`: the lane is first order in the displacement, so the
  column probe fails at row 10 (4.98 columns) and row 20 (0.81); the
  self-row window is exact from row 13 at every speed up to 7 bins a frame,
  and closer in only below 2.5 to 0.25 bins a frame.
- `reset_layout_clk_unknown`: the four-state run of `rst_n` alone from the
  unknown state fails on the final netlist of every revision; it is outside
  the interface's power-up rule (reset-2, reset-3, signoff-7).
- `counter_saturation`, `commit_same_cycle`: weaknesses of the bench, with
  what limits them.
- `apb_presetn_by_bus_phase`, `apb_cut_write_never_dropped`,
  `apb_repeat_edges_unchecked`, `apb_port_check_relaxed`,
  `apb_wait_ack_second_cycle`: weaknesses of the DR-18 cases (bench-1).
- six surviving mutants, each analysed in its row.
- `bench_period_rounding`, `pair_exact_period`: weaknesses of the bench at
  the grade's period, which clocks at 0.938 ns at the bench's 1 ps
  precision and fails one pair case at 10 fs.

## Using the repository

On a machine with the tools that `tools/README.rst` names and the sign-off
command, from a fresh clone:

    git clone <this repository> jerez_ogf && cd jerez_ogf
    make ci          # function, flow through placement, equivalence, early sign-off
    make signoff     # five configurations to GDS, their sign-off runs, own checks, hand-off views
    ls build/handoff/base build/handoff/eco build/handoff/m1 build/handoff/eco_m1 build/handoff/grade_8533

The repository must sit beside the folder that the sign-off command's lock
check compares it with. `make signoff` ends with one line per sign-off run
and per own check, in `build/ci/signoff_results.txt`, and fails if any of
them is not PASS. Build products go to `build/`, which is not in git; a
link from `build/` to a larger disk serves.

The test command is `make ci`. It runs the sign-off command's function checks
(lock, design, bench, coverage and mutants), the bench on the patched RTL
with the changed revisions' outcome, the flow through detailed
placement, the
equivalence check of the placed netlist, the early sign-off on the placed DEF,
and the floorplan and scan check, then the bench on the grade's RTL and
the grade's flow, equivalence, early sign-off and floorplan check, and
stops at the first failure.

| Target | Does |
|---|---|---|---|---|---|---|
| `make synth` ... `make place` | synthesis, floorplan, scan swap, power grid, first placement, scan stitch, spare cells, placement, each from the last stage's database in `build/flow` |
| `make check_floorplan` | floorplan and scan targets on the placed design |
| `make equiv` | placed netlist against the RTL |
| `make early` | `signoff run --early` on the placed DEF |
| `make cts`, `make route`, `make finish` | clock tree, routing, fill, final netlist and GDS |
| `make ir` | static IR drop with the top's feed points |
| `make scan_sim`, `make reset_sim` | scan shift through every chain, four-state reset simulation |
| `make slvt_share`, `make clock_report`, `make clock_snapshot`, `make clock_compare` | SLVT share, skew and insertion delay, the clock-tree snapshot and its compare |
| `make grade`, `make grade_signoff`, `make grade_ir` ... `make grade_clock_report`, `make grade_failing`, `make grade_images`, `make grade_handoff` | the LPDDR5X-8533 grade: its flow (each stage as `make grade_STAGE`), its sign-off run with its own checks, each own check alone, failing endpoints by unit, its pictures and its hand-off views alone |
| `make signoff` | the four revisions and the grade rebuilt to GDS, the four revisions' sign-off runs two side by side, every own check (the changed layouts' equivalence proofs next, alone, 6 threads each), the grade's sign-off run with its own checks last, and the hand-off views |
| `make reset_sim_layout` | four-state reset simulation of the netlist that the scan simulation last traced |
| `make handoff` | GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF, SDC by mode, pin order and reports of the four revisions and the grade, in `build/handoff/` |
| `make images`, `make images_route` | layout, density, congestion and clock-tree pictures |
| `make eco`, `make eco_equiv`, `make eco_clock` | the ECO of the measurement bus on the final database, its equivalence check and its clock-tree comparison |
| `make m1_rtl`, `make m1_synth`, `make m1_synth_equiv` | the patched RTL of the APB bridge (DR-18), the base's synthesized netlist with the change's gates, and its proof against the patched RTL |
| `make m1`, `make eco_m1` | the metal-only change on the base's and on the ECO's final database, in `build/m1` and `build/eco_m1` |
| `make m1_equiv` ... `make m1_slvt`, `make eco_m1_equiv` ... `make eco_m1_slvt` | each changed revision's equivalence with the patched RTL, scan shift, reset runs, clock tree against its start, IR drop and SLVT share |
| `make images_m1` | picture of the change's nets and spare cluster |

The model and its cases: `python3 model/test_model.py` and
`python3 model/gen_cases.py`. The self-row window study and the column
probe: `python3 model/window_study.py` and
`python3 model/probe_column_clip.py` (which fails at rows 10 and 20, a
listed miss).

## Tools

The project needs the `signoff` command, which is its sign-off: only SIGNOFF
PASS from `signoff run signoff/jerez_ogf.toml` and `signoff run
signoff/jerez_ogf_eco.toml` signs the block off, and for the changed
revisions from `signoff/jerez_ogf_m1.toml` and `signoff/jerez_ogf_eco_m1.toml`. The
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
