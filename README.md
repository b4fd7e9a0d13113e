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
changed (run eco-3). Four further configurations stand beside them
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
| `make signoff` from a fresh clone | SIGNOFF PASS on every revision, every own check passing | SIGNOFF PASS (28 passed) | SIGNOFF PASS (29 passed) | signoff-15, commit 6994d1d |
| Frame, first bin in to last bin out | at most 66,584 cycles | 66,579 cycles | same netlist | signoff-15 (bench) |
| Row latency | at most 1,049 cycles | 1,044 cycles | same | signoff-15 |
| Measurement latency | at most 20 cycles | 20 cycles | same | signoff-15 |
| Column motion at close range (DR-13) | no clip beyond the 7-bin top speed | window exact from row 14 at every speed up to 7 bins a frame; closer in a share that does not fit is dropped and counted (specification, *Self-row window*) | same | window-2 |
| APB master holding `apb_psel` and `apb_penable` after `apb_pready` (DR-18) | stated for each revision in the interface | the transfer is repeated | same | bench-1, bench-2 |
| Back-to-back APB transfers, no idle cycle | the interface's lengths | ID 2, refusal 2, crossing 5 or 6 cycles | same | bench-1 |
| `clk` 1.0 GHz, setup slack `func` SS / TT / FF | at least 0 | +14.7 / +241.2 / +352.6 ps | +14.7 / +193.3 / +258.8 ps | signoff-15 |
| Hold slack `func` SS / TT / FF, 8 ps uncertainty | at least 0 | +20.1 / +14.8 / +8.2 ps | same | signoff-15 |
| Scan shift 100 MHz, setup slack `shift` SS / TT / FF | at least 0 | +234.1 / +492.3 / +635.0 ps | same | signoff-15 |
| Hold slack `shift` SS / TT / FF | at least 0 | +20.1 / +14.8 / +8.2 ps | same | signoff-15 |
| `pclk` 100 MHz asynchronous, 300 ps uncertainty, APB setup slack at SS, in / out | at least 0 at 4.0 ns each way | +5199.7 / +5502.6 ps | same | handoff of signoff-15 |
| `grid_in_*` input delay, setup slack at SS | at least 0 at 400 ps | +239.7 ps | same | handoff of signoff-15 |
| `meas_*` input delay, setup slack at SS | at least 0 at 450 / 550 ps | +171.3 ps at 450 ps | +57.7 ps at 550 ps | eco-3 |
| `grid_out_*` output delay, setup slack at SS | at least 0 at 400 / 500 ps | +299.6 ps at 400 ps | +199.6 ps at 500 ps | eco-3 |
| Clock skew and insertion delay, `clk` at SS / FF | none (the tree builder is held to 30 ps) | skew 21.5 / 16.1 ps, insertion 340.4 to 361.9 / 194.7 to 210.8 ps | unchanged, see below | signoff-15 (clock report) |
| Clock skew and insertion delay, `pclk` at SS / FF | none | skew 0.8 / 0.6 ps, insertion 114.3 to 115.1 / 57.3 to 57.9 ps | unchanged | signoff-15 (clock report) |
| Modes | functional and scan shift | both signed off | both | signoff-15 |
| Full scan and clock gating | every flop on a chain | 19,385 scan flops on 8 chains, the 4 reset synchronizer flops apart, 8 chains shift | same | signoff-15 (scan simulation) |
| Outline | 1.6:1 west to east, die 38,100 to 39,700 um2 and 1.55 to 1.65:1 | die 247.320 x 157.680 um (38,998 um2), 1.57:1, core 243.000 x 153.360 um | same | signoff-15 |
| Starting utilization | 52% | 52.0%, and 54.3% routed in sign-off's count | same | route-5, signoff-15 |
| Routing layers | signals on M1 to M7, M8 and M9 for the top's power | signals on M2 to M7, M8 and M9 only supply | same | signoff-15, check_floorplan |
| SLVT share | at most 35% of cells | 6.5% | same cells | signoff-15 (SLVT script) |
| Static IR drop per rail at the top's feed points | under 2%, the block's share 1.6% | 1.51% VDD (10.6 mV), 1.48% VSS (10.3 mV) | same grid and power | signoff-15 |
| Power on the workload, TT | none | 169.8 mW (131.8 mW macros) | same | signoff-15 |
| Router violations, DRC | none | 0, 0 | 0, 0 | signoff-15 |
| Instances | about 50,000 planned | 87,713 synthesized (synth-5), 98,130 placed cells in sign-off's count, 103,599 routed instances with taps, 748 of them spare cells | same | synth-5, signoff-15, route-5 |
| ECO instances added, resized or moved | at most 1,500 | | 0 | eco-3 |
| ECO clock tree, insertion delay change | within 5 ps at SS and FF | | +0.14 ps (SS), +0.08 ps (FF), 551 tree cells unchanged | eco-3 |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | same | signoff-15 |
| Coverage, lines and branches | sign-off's bars | 100%, 99.4% | same | signoff-15 |

## Further configurations

The changed revisions `jerez_ogf_m1` and `jerez_ogf_eco_m1` carry a
metal-only change of the APB bridge that fixes design review DR-18. The
LPDDR5X-8533 grade `jerez_ogf_8533` runs `clk` at 937.5 ps on their RTL,
laid out on the base's die, pins and feed points. The low-power revision
`jerez_ogf_lp` is their RTL at 1.0 GHz with 128 clock gates in the window,
each enabled by its registers' exact load condition, on the same slot.
Setup slack is the worst at SS and hold slack the worst at FF, each at the
configuration's own clock.

| Configuration | Built from | Verdict | Setup slack | Hold slack | IR drop VDD / VSS | Power on the workload, TT | Run |
|---|---|---|---|---|---|---|---|
| `jerez_ogf_m1` | the base (route-5) and the change (metal-4) | SIGNOFF PASS (29 passed) | +14.7 ps | +8.2 ps | 1.51% / 1.48% | 169.8 mW | signoff-15 |
| `jerez_ogf_eco_m1` | the ECO (eco-3) and the change (metal-4) | SIGNOFF PASS (29 passed) | +14.7 ps | +8.2 ps | 1.51% / 1.48% | 169.8 mW | signoff-15 |
| `jerez_ogf_8533` | its own layout (grade-3) | SIGNOFF PASS (29 passed) | +20.0 ps at 937.5 ps | +6.0 ps | 1.56% / 1.50% | 180.9 mW | signoff-15 |
| `jerez_ogf_lp` | its own layout (lp-1, threshold recovery) | SIGNOFF PASS (29 passed) | +22.1 ps | +8.9 ps | 1.49% / 1.43% | 155.9 mW (cells 24.12 mW) | signoff-15 |

The low-power revision against its own targets:

| Target | Specification | `jerez_ogf_lp` | Run |
|---|---|---|---|
| Standard-cell burst power, TT, sustained workload | at most 30.4 mW (base 37.94 mW) | 24.12 mW | signoff-15, power-2 |
| Idle power, gates between bursts closed | not above the base's 1.327 mW of cells | 1.309 mW of cells | signoff-15 (idle check) |
| Average power at 0.8% streaming | beside the base's 4.846 mW | 4.718 mW | power-2 |
| Setup slack `func` and `shift`, SS / TT / FF | at least 0 | +22.1 / +225.0 / +336.4 ps and +279.7 / +517.9 / +647.6 ps | signoff-15 |
| Hold slack, SS / TT / FF, both modes | at least 0 | +21.7 / +14.3 / +8.9 ps | signoff-15 |
| Static IR drop per rail | under 1.6% | 1.49% VDD, 1.43% VSS | signoff-15 |
| Starting utilization, SLVT share | at most 53%, at most 35% | 48.41%, 4.4% | lp-1, signoff-15 |
| Frame, row and measurement latency | 66,579, 1,044 and 20 cycles | the same | signoff-15 (bench) |
| Held bench, coverage, mutants | bench unchanged, sign-off's bars | 16 of 16 runs; 100% and 99.5%; 26 of 30 and 18 of 20 | signoff-15 |
| Gated units against their ungated form (LP-1) | proved | both proved | signoff-15, gate-1 |

The integration notes describe each configuration, and *Jerez-OGF
releases* gives the rest of their figures.

## Status

Release 1.4 is signed off. `make signoff SIGNOFF_RECORD=--record` from a
fresh clone of commit 6994d1d into an empty build folder (run signoff-15,
11,667 s) rebuilt the two revisions and the four further configurations
to GDS and ended with SIGNOFF PASS on each of the six and every own check
passing. The sign-off figures in the tables come from that run on that
commit, and the others from the runs that the tables name. Its figures
and layouts are those of signoff-12 (release 1.3) and signoff-14.

The RTL is frozen at commit b449e3e, which mends three faults of
the RTL of releases 1.0 to 1.4 (commit edfd638): APB transfers that meet a
reset of the `clk` domain, a share lost to the drain, and self-row shares
added to another column's sum. Every configuration was laid out again from
it on the released outline (runs route-6, grade-4 and lp-2). The changed
revisions, the grade and the low-power revision carry the patch
`eco/apb_held_access.patch` on top of it, and the low-power revision also
`low_power/clock_gating.patch`; make applies them to copies in `build/`.
Each tagged release (`v1.0` to `v1.4`) still builds from its own commit,
with the faults that *Jerez-OGF releases* describes.

These items stay open, each a row of `tb/pending` with its figure and
cause: `dr13_column_clip` (the lane is first order in the displacement, so
the column probe fails at rows 10 and 20, and the self-row window drops
shares closer in than row 14), `reset_layout_clk_unknown` (a
four-state run outside the interface's power-up rule), the bench
weaknesses `counter_saturation`, `commit_same_cycle`,
`bench_period_rounding`, `pair_exact_period` and `reset_transfer_unseen`, five weaknesses of the
DR-18 cases (`apb_*`), and seven surviving mutants, each analysed in its
row.

## Using the repository

On a machine with the tools that `tools/README.rst` names and the sign-off
command, from a fresh clone:

    git clone <this repository> jerez_ogf && cd jerez_ogf
    make ci          # function, flow through placement, equivalence, early sign-off
    make signoff     # six configurations to GDS, their sign-off runs, own checks, hand-off views
    ls build/handoff/base build/handoff/eco build/handoff/m1 build/handoff/eco_m1 build/handoff/grade_8533 build/handoff/lp

The test command is `make ci`: three lanes side by side (base, grade,
low-power revision), five threads each. The repository must sit beside the
folder that the sign-off command's lock check compares it with. Build
products go to `build/`, which is not in git. *Jerez-OGF build targets*
lists every make target, each configuration's flow stages and own checks
among them.

## Tools

The project needs the `signoff` command, which is its sign-off. Only SIGNOFF
PASS from `signoff run signoff/jerez_ogf.toml` and `signoff run
signoff/jerez_ogf_eco.toml` signs the block off, and for the further
configurations from `signoff/jerez_ogf_m1.toml`,
`signoff/jerez_ogf_eco_m1.toml`, `signoff/jerez_ogf_8533.toml` and
`signoff/jerez_ogf_lp.toml`. The synthesis, layout, simulation and
equivalence tools, their versions and the step that each runs are in
`tools/README.rst`, and everything that names them stays in `tools/`.
Constraints and layout scripts use SDC and OpenROAD commands.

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
  the run that signed it off, the further configurations' full figures and
  the other layout pictures
- [*Jerez-OGF build targets*](doc/build.rst), with the test command and
  every make target
