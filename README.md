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

The block is delivered in the two revisions that the requirements ask for.
The base, `jerez_ogf`, takes the measurements on the west edge. The ECO
revision, `jerez_ogf_eco`, moves the measurement bus to the western quarter
of the north edge and meets the revised top-level budget with no instance
changed (run eco-3). Three further configurations are offered beside them
(section *Further configurations*).

## Targets and results

Figures come from the runs named in the last column (records in `runs/`),
on the RTL of commit edfd638, the base layout of route-5 and the ECO of
eco-3. Sign-off timing is at SS 0.63 V 100 C, TT 0.70 V 25 C and FF 0.77 V
0 C with 5% OCV (10% on the typical-only macros), on extracted wires. The
ECO column gives the ECO's own figure where it differs from the base's.
Power and IR drop take the macros at their Liberty power plus the
specification's rating, so they are estimates.

| Target | Specification | Base | ECO | Run |
|---|---|---|---|---|
| `make signoff` from a fresh clone | SIGNOFF PASS on every revision, every own check passing | SIGNOFF PASS (28 passed) | SIGNOFF PASS (29 passed) | signoff-12, commit 268a857 |
| Frame, first bin in to last bin out | at most 66,584 cycles | 66,579 cycles | same netlist | signoff-12 (bench) |
| Row latency | at most 1,049 cycles | 1,044 cycles | same | signoff-12 |
| Measurement latency | at most 20 cycles | 20 cycles | same | signoff-12 |
| Column motion at close range (DR-13) | no clip beyond the 7-bin top speed | window exact from row 13 at every speed up to 7 bins a frame, closer in see the specification | same | window-1 |
| APB master holding `apb_psel` and `apb_penable` after `apb_pready` (DR-18) | stated for each revision in the interface | the transfer is repeated | same | bench-1, bench-2 |
| Back-to-back APB transfers, no idle cycle | the interface's lengths | ID 2, refusal 2, crossing 5 or 6 cycles | same | bench-1 |
| `clk` 1.0 GHz, setup slack `func` SS / TT / FF | at least 0 | +14.7 / +241.2 / +352.6 ps | +14.7 / +193.3 / +258.8 ps | signoff-12 |
| Hold slack `func` SS / TT / FF, 8 ps uncertainty | at least 0 | +20.1 / +14.8 / +8.2 ps | same | signoff-12 |
| Scan shift 100 MHz, setup slack `shift` SS / TT / FF | at least 0 | +234.1 / +492.3 / +635.0 ps | same | signoff-12 |
| Hold slack `shift` SS / TT / FF | at least 0 | +20.1 / +14.8 / +8.2 ps | same | signoff-12 |
| `pclk` 100 MHz asynchronous, 300 ps uncertainty, APB setup slack at SS, in / out | at least 0 at 4.0 ns each way | +5199.7 / +5502.6 ps | same | handoff of signoff-12 |
| `grid_in_*` input delay, setup slack at SS | at least 0 at 400 ps | +239.7 ps | same | handoff of signoff-12 |
| `meas_*` input delay, setup slack at SS | at least 0 at 450 / 550 ps | +171.3 ps at 450 ps | +57.7 ps at 550 ps | eco-3 |
| `grid_out_*` output delay, setup slack at SS | at least 0 at 400 / 500 ps | +299.6 ps at 400 ps | +199.6 ps at 500 ps | eco-3 |
| Clock skew and insertion delay, `clk` at SS / FF | none (the tree builder is held to 30 ps) | skew 21.5 / 16.1 ps, insertion 340.4 to 361.9 / 194.7 to 210.8 ps | unchanged, see below | signoff-12 (clock report) |
| Clock skew and insertion delay, `pclk` at SS / FF | none | skew 0.8 / 0.6 ps, insertion 114.3 to 115.1 / 57.3 to 57.9 ps | unchanged | signoff-12 (clock report) |
| Modes | functional and scan shift | both signed off | both | signoff-12 |
| Full scan and clock gating | every flop on a chain | 19,385 scan flops on 8 chains, the 4 reset synchronizer flops apart, 8 chains shift | same | signoff-12 (scan simulation) |
| Outline | 1.6:1 west to east, die 38,100 to 39,700 um2 and 1.55 to 1.65:1 | die 247.320 x 157.680 um (38,998 um2), 1.57:1, core 243.000 x 153.360 um | same | signoff-12 |
| Starting utilization | 52% | 52.0%, and 54.3% routed in sign-off's count | same | route-5, signoff-12 |
| Routing layers | signals on M1 to M7, M8 and M9 for the top's power | signals on M2 to M7, M8 and M9 only supply | same | signoff-12, check_floorplan |
| SLVT share | at most 35% of cells | 6.5% | same cells | signoff-12 (SLVT script) |
| Static IR drop per rail at the top's feed points | under 2%, the block's share 1.6% | 1.51% VDD (10.6 mV), 1.48% VSS (10.3 mV) | same grid and power | signoff-12 |
| Power on the workload, TT | none | 169.8 mW (131.8 mW macros) | same | signoff-12 |
| Router violations, DRC | none | 0, 0 | 0, 0 | signoff-12 |
| Instances | about 50,000 planned | 87,713 synthesized (synth-5), 98,130 placed cells in sign-off's count, 103,599 routed instances with taps, 748 of them spare cells | same | synth-5, signoff-12, route-5 |
| ECO instances added, resized or moved | at most 1,500 | | 0 | eco-3 |
| ECO clock tree, insertion delay change | within 5 ps at SS and FF | | +0.14 ps (SS), +0.08 ps (FF), 551 tree cells unchanged | eco-3 |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | same | signoff-12 |
| Coverage, lines and branches | sign-off's bars | 100%, 99.4% | same | signoff-12 |

## Further configurations

The changed revisions carry a metal-only change of the APB bridge that
fixes design review DR-18, made of seven spare gates and routed on M1 to M5
alone. The LPDDR5X-8533 grade runs `clk` at 937.5 ps on the RTL of
`jerez_ogf_m1`, with its own layout on the base's die, pins and feed
points. The low-power revision is the RTL of `jerez_ogf_m1` at 1.0 GHz with
136 clock gates in the window, each enabled by its registers' exact load
condition, laid out on the same slot; its standard cells draw 24.12 mW in
burst against the goal of 30.4 mW and the base's 37.94 mW, 1.309 mW
between frames against the base's 1.327 mW, and 1.491 mW on average at
0.8% streaming against 1.620 mW (power-2). It starts at 48.41% of the
core, has 4.4% SLVT cells, passes the held bench (16 of 16 runs, frame
66,579, row 1,044 and measurement 20 cycles), and its gated units are
proved against their ungated form (gate-1, signoff-14). Setup slack is the worst at SS and hold slack the worst at FF, each
at the configuration's own clock. The integration notes describe each
configuration, and *Jerez-OGF releases* gives the rest of their figures.

| Configuration | Built from | Verdict | Setup slack | Hold slack | IR drop VDD / VSS | Power on the workload, TT | Run |
|---|---|---|---|---|---|---|---|
| `jerez_ogf_m1` | the base (route-5) and the change (metal-4) | SIGNOFF PASS (29 passed) | +14.7 ps | +8.2 ps | 1.51% / 1.48% | 169.8 mW | signoff-12 |
| `jerez_ogf_eco_m1` | the ECO (eco-3) and the change (metal-4) | SIGNOFF PASS (29 passed) | +14.7 ps | +8.2 ps | 1.51% / 1.48% | 169.8 mW | signoff-12 |
| `jerez_ogf_8533` | its own layout (grade-3) | SIGNOFF PASS (29 passed) | +20.0 ps at 937.5 ps | +6.0 ps | 1.56% / 1.50% | 180.9 mW | signoff-12 |
| `jerez_ogf_lp` | its own layout (lp-1, threshold recovery) | SIGNOFF PASS (29 passed), own target | +22.1 ps | +8.9 ps | 1.49% / 1.43% | 155.9 mW (cells 24.12 mW) | signoff-14 |

## Status

Release 1.3 is signed off. `make signoff SIGNOFF_RECORD=--record` from a
fresh clone of commit 268a857 into an empty build folder (run signoff-12,
9,580 s) rebuilt the two revisions and the three further configurations to
GDS and ended with SIGNOFF PASS on each of the five and every own check
passing. The sign-off figures in both tables come from that run on that
commit, and the others from the runs that the tables name.

The low-power revision `jerez_ogf_lp` passed its own sign-off
(`make lp_signoff`, run signoff-14 on commit af63bcd) with every own check,
and has joined `make signoff`. It is not part of a release yet: release 1.4
waits for a clean `make signoff` in which all six configurations pass,
which has not been run. The commits after 268a857 leave the five released
configurations' layouts unchanged: their RTL and limits are as released,
and with the changed placement and finishing scripts the base's and the
grade's placement and final DEF rebuilt byte for byte (signoff-14).

The RTL is frozen at commit edfd638, after the self-row window change of
design review DR-13. The changed revisions carry the patch
`eco/apb_held_access.patch` on top of it, which `make m1_rtl` applies to a
copy in `build/rtl_m1`.

These items stay open, each a row of `tb/pending` with its figure:

- `dr13_column_clip`, because the lane is first order in the displacement.
  The column probe fails at row 10 (4.98 columns) and row 20 (0.81). The
  self-row window is exact from row 13 at every speed up to 7 bins a frame,
  and closer in only below 2.5 to 0.25 bins a frame.
- `reset_layout_clk_unknown`, the four-state run of `rst_n` alone from the
  unknown state, which fails on the final netlist of every revision. It is
  outside the interface's power-up rule (reset-2, reset-3, signoff-7).
- `counter_saturation` and `commit_same_cycle`, weaknesses of the bench,
  with what limits them.
- `apb_presetn_by_bus_phase`, `apb_cut_write_never_dropped`,
  `apb_repeat_edges_unchecked`, `apb_port_check_relaxed` and
  `apb_wait_ack_second_cycle`, weaknesses of the DR-18 cases (bench-1).
- Seven surviving mutants, each analysed in its row, one of them
  (`mutant_window_gate_open`) drawn only on the low-power revision's RTL.
- `bench_period_rounding` and `pair_exact_period`, weaknesses of the bench
  at the grade's period. It clocks at 0.938 ns at the bench's 1 ps
  precision, and at 10 fs one pair case fails because the bench counts its
  offsets from a pclk edge whose phase differs between its two sweeps; the
  design does what the interface states.

## Using the repository

On a machine with the tools that `tools/README.rst` names and the sign-off
command, from a fresh clone:

    git clone <this repository> jerez_ogf && cd jerez_ogf
    make ci          # function, flow through placement, equivalence, early sign-off
    make signoff     # six configurations to GDS, their sign-off runs, own checks, hand-off views
    ls build/handoff/base build/handoff/eco build/handoff/m1 build/handoff/eco_m1 build/handoff/grade_8533 build/handoff/lp

The repository must sit beside the folder that the sign-off command's lock
check compares it with. `make signoff` ends with one line per sign-off run
and per own check, in `build/ci/signoff_results.txt`, and fails if any of
them is not PASS. Build products go to `build/`, which is not in git. A
link from `build/` to a larger disk serves.

The test command is `make ci`. It runs three lanes side by side, five
threads each, and fails if any lane fails; each lane stops at its first
failure. The base's lane runs the sign-off command's function checks (lock,
design, bench, coverage and mutants), the flow through detailed placement,
the equivalence check of the placed netlist, the early sign-off on the
placed DEF and the floorplan and scan check. The grade's lane runs the
bench on the patched RTL with the changed revisions' outcome, then the
bench on the grade's RTL and the grade's flow, equivalence, early sign-off
and floorplan check. The low-power revision's lane runs the same five steps
for that revision.

| Target | Does |
|---|---|
| `make synth` ... `make place` | synthesis, floorplan, scan swap, power grid, first placement, scan stitch, spare cells, placement, each from the last stage's database in `build/flow` |
| `make check_floorplan` | floorplan and scan targets on the placed design |
| `make equiv` | placed netlist against the RTL |
| `make early` | `signoff run --early` on the placed DEF |
| `make cts`, `make route`, `make finish` | clock tree, routing, fill, final netlist and GDS |
| `make ir` | static IR drop with the top's feed points |
| `make scan_sim`, `make reset_sim` | scan shift through every chain, four-state reset simulation |
| `make reset_sim_layout` | four-state reset simulation of the netlist that the scan simulation last traced |
| `make slvt_share`, `make clock_report`, `make clock_snapshot`, `make clock_compare` | SLVT share, skew and insertion delay, the clock-tree snapshot and its compare |
| `make images`, `make images_route` | layout, density, congestion and clock-tree pictures |
| `make eco`, `make eco_equiv`, `make eco_clock` | the ECO of the measurement bus on the final database, its equivalence check and its clock-tree comparison |
| `make m1_rtl`, `make m1_synth`, `make m1_synth_equiv` | the patched RTL of the APB bridge (DR-18), the base's synthesized netlist with the change's gates, and its proof against the patched RTL |
| `make m1`, `make eco_m1` | the metal-only change on the base's and on the ECO's final database, in `build/m1` and `build/eco_m1` |
| `make m1_equiv` ... `make m1_slvt`, `make eco_m1_equiv` ... `make eco_m1_slvt` | each changed revision's equivalence with the patched RTL, scan shift, reset runs, clock tree against its start, IR drop and SLVT share |
| `make images_m1` | picture of the change's nets and spare cluster |
| `make grade`, `make grade_signoff`, `make grade_ir` ... `make grade_clock_report`, `make grade_failing`, `make grade_images`, `make grade_handoff` | the LPDDR5X-8533 grade: its flow (each stage as `make grade_STAGE`), its sign-off run with its own checks, each own check alone, failing endpoints by unit, its pictures and its hand-off views alone |
| `make lp`, `make lp_signoff`, `make lp_gate_proofs`, `make lp_idle`, `make lp_ir` ... `make lp_clock_report`, `make lp_failing`, `make lp_images` | the low-power revision: its flow (each stage as `make lp_STAGE`, threshold recovery as `make lp_recover`), its sign-off run with its own checks, the proofs of its gated units, its idle power against the base's, each own check alone, failing endpoints by unit and its pictures |
| `make power_burst`, `make power_idle`, `make power_split`, `make load_rates` | power by group and unit of a sign-off run's layout on its activity, the same between frames, on any database and activity, and each register group's load rate on the workload |
| `make signoff` | the four revisions, the grade and the low-power revision rebuilt to GDS, the four revisions' sign-off runs two side by side, every own check (the changed layouts' equivalence proofs next, alone, 6 threads each), the grade's and then the low-power revision's sign-off run with its own checks, and the hand-off views |
| `make handoff` | GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF, SDC by mode, pin order and reports of the four revisions, the grade and the low-power revision, in `build/handoff/` |

The model and its cases: `python3 model/test_model.py` and
`python3 model/gen_cases.py`. The self-row window study and the column
probe: `python3 model/window_study.py` and
`python3 model/probe_column_clip.py` (which fails at rows 10 and 20, a
listed miss).

## Tools

The project needs the `signoff` command, which is its sign-off. Only SIGNOFF
PASS from `signoff run signoff/jerez_ogf.toml` and `signoff run
signoff/jerez_ogf_eco.toml` signs the block off, and for the further
configurations from `signoff/jerez_ogf_m1.toml`,
`signoff/jerez_ogf_eco_m1.toml`, `signoff/jerez_ogf_8533.toml` and
`signoff/jerez_ogf_lp.toml`. The
synthesis, layout, simulation and equivalence tools, their versions and the
step that each runs are in `tools/README.rst`, and everything that names
them stays in `tools/`. Constraints and layout scripts use SDC and OpenROAD
commands.

## Documents

The documents are in `doc/`:

- [*Jerez-OGF specification*](doc/specification.rst), the plan, with data
  formats, arithmetic, pipeline, clocking, sizes and floorplan
- [*Jerez-OGF interface*](doc/interface.rst), with ports, streams,
  registers and resets
- [*Jerez-OGF design review*](doc/design_review.rst)
- [*Jerez-OGF verification*](doc/verification.rst)
- [*Jerez-OGF reference model*](doc/model.rst)
- [*Jerez-OGF floorplan*](doc/floorplan.rst)
- [*Jerez-OGF integration notes*](doc/integration.rst)
- [*Jerez-OGF releases*](doc/releases.rst), with what each release added,
  the run that signed it off and the further configurations' full figures

Pictures of the routed layout, its clock tree and the placement's
congestion are in `doc/images/`.
