# Jerez-OGF

Jerez-OGF is the dynamic occupancy grid filter of the radar SoC. In each 20 Hz
frame it streams one sensor's polar occupancy grid of 512 range rows by 128
azimuth columns, predicts it forward by one frame with a motion lane and a
bilinear splat into a sixteen-bank accumulation window, fuses that frame's
measurements by a Dempster-Shafer combination with an alpha-beta velocity
update, and sends the updated grid on, one bin per cycle at 1.0 GHz. It is a
flat ASAP7 block with 16 `fakeregfile_128x64` window banks and one
`fakeram7_256x32` sine and cosine table, configured over APB.

![Routed layout, run route-7](doc/images/layout_small.png)

The block is delivered in the two revisions that the requirements ask for.
The base, `jerez_ogf`, takes the measurements on the west edge. The ECO
revision, `jerez_ogf_eco`, moves the measurement bus to the western quarter
of the north edge and meets the revised top-level budget with no instance
changed (run route-7). Four further configurations stand beside them
(section *Further configurations*).

## Targets and results

Figures come from the runs named in the last column (records in `runs/`),
on the RTL of commit 35860b8, the base layout of route-7 and its ECO, which
the clean `make signoff` of signoff-18 rebuilt unchanged and signed off.
Sign-off timing is at SS 0.63 V 100 C, TT 0.70 V 25 C and FF 0.77 V 0 C
with 5% OCV (10% on the typical-only macros), on extracted wires. The ECO
column gives the ECO's own figure where it differs from the base's. Power
and IR drop take the macros at their Liberty power plus the
specification's rating, so they are estimates.

| Target | Specification | Base | ECO | Run |
|---|---|---|---|---|
| `make signoff` from a fresh clone | SIGNOFF PASS on every revision, every own check passing | SIGNOFF PASS, 42 of 42 own checks pass | SIGNOFF PASS | signoff-18 |
| Frame, first bin in to last bin out | at most 66,584 cycles | 66,579 cycles | same netlist | signoff-18 (bench) |
| Row latency | at most 1,049 cycles | 1,044 cycles | same | signoff-18 |
| Measurement latency | at most 20 cycles | 20 cycles | same | signoff-18 |
| Column motion at close range (DR-13) | no clip beyond the 7-bin top speed | window exact from row 13 at every speed up to 7 bins a frame; closer in a share or sum that does not fit is added to another column of its row and counted, short of the bound that releases 1.0 to 1.4 stated (specification, *Self-row window*) | same | window-3 |
| APB transfers that meet a reset of the `clk` domain | no transfer served at the reset's values or twice | served or refused by the `pclk` edge of the setup phase and the transfer before it, as the interface states | same | bench-4 |
| APB master holding `apb_psel` and `apb_penable` after `apb_pready` (DR-18) | stated for each revision in the interface | the transfer is repeated | same | bench-1, bench-2 |
| Back-to-back APB transfers, no idle cycle | the interface's lengths | ID 2, refusal 2, crossing 5 or 6 cycles | same | bench-1 |
| `clk` 1.0 GHz, setup slack `func` SS / TT / FF | at least 0 | +20.4 / +227.4 / +332.6 ps | +20.4 / +227.4 / +285.3 ps | signoff-18 |
| Hold slack `func` SS / TT / FF, 8 ps uncertainty | at least 0 | +26.3 / +15.8 / +8.7 ps | same | signoff-18 |
| Scan shift 100 MHz, setup slack `shift` SS / TT / FF | at least 0 | +249.3 / +496.6 / +632.2 ps | same | signoff-18 |
| Hold slack `shift` SS / TT / FF | at least 0 | +26.3 / +15.8 / +8.7 ps | same | signoff-18 |
| `pclk` 100 MHz asynchronous, 300 ps uncertainty, APB setup slack at SS, in / out | at least 0 at 4.0 ns each way | +5168.3 / +5493.1 ps | same | hand-off views of route-7 |
| `grid_in_*` input delay, setup slack at SS | at least 0 at 400 ps | +270.6 ps | same | hand-off views of route-7 |
| `meas_*` input delay, setup slack at SS | at least 0 at 450 / 550 ps | +210.2 ps at 450 ps | +113.0 ps at 550 ps | hand-off views of route-7 |
| `grid_out_*` output delay, setup slack at SS | at least 0 at 400 / 500 ps | +324.2 ps at 400 ps | +224.2 ps at 500 ps | hand-off views of route-7 |
| Clock skew and insertion delay, `clk` at SS / FF | none (the tree builder is held to 30 ps) | skew 16.4 / 14.4 ps, insertion 343.9 to 360.3 / 192.6 to 207.0 ps | unchanged, see below | clock report of route-7 |
| Clock skew and insertion delay, `pclk` at SS / FF | none | skew 0.7 / 0.8 ps, insertion 117.4 to 118.1 / 58.8 to 59.6 ps | unchanged | clock report of route-7 |
| Modes | functional and scan shift | both pass sign-off's timing | both | signoff-18 |
| Full scan and clock gating | every flop on a chain | 19,906 scan flops on 8 chains, the 4 reset synchronizer flops apart, 8 chains shift | same | scan simulation of route-7 |
| Outline | 1.6:1 west to east, die 38,100 to 39,700 um2 and 1.55 to 1.65:1 | die 247.320 x 157.680 um (38,998 um2), 1.57:1, core 243.000 x 153.360 um, frozen since release 1.1 | same | signoff-18 |
| Starting utilization | 52% | 52.9%, and 55.4% routed in sign-off's count | same | route-7, signoff-18 |
| Routing layers | signals on M1 to M7, M8 and M9 for the top's power | signals on M2 to M7, M8 and M9 only supply | same | signoff-18, floorplan check |
| SLVT share | at most 35% of cells | 9.1% | same cells | SLVT script of route-7 |
| Static IR drop per rail at the top's feed points | under 2%, the block's share 1.6% | 1.51% VDD (10.6 mV), 1.46% VSS (10.2 mV) | same grid and power | signoff-18 |
| Power on the workload, TT | none | 170.6 mW (131.8 mW macros) | same | signoff-18 |
| Router violations, DRC | none | 0, 0 | 0, 0 | signoff-18 |
| Instances | about 50,000 planned | 89,484 synthesized, 101,068 placed cells in sign-off's count, 106,537 routed instances with taps | same | signoff-18, route-7 |
| ECO instances added, resized or moved | at most 1,500 | | 0 | route-7 (ECO stage) |
| ECO clock tree, insertion delay change | within 5 ps at SS and FF | | -0.04 ps (SS), -0.03 ps (FF), 559 tree cells unchanged | clock comparison of route-7 |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | same | signoff-18 |
| Coverage, lines and branches | sign-off's bars | 100%, 99.4% | same | signoff-18 |

## Further configurations

The changed revisions `jerez_ogf_m1` and `jerez_ogf_eco_m1` carry a
metal-only change of the APB bridge that fixes design review DR-18. The
LPDDR5X-8533 grade `jerez_ogf_8533` runs `clk` at 937.5 ps on their RTL,
laid out on the base's die, pins and feed points. The low-power revision
`jerez_ogf_lp` is their RTL at 1.0 GHz with 144 clock gates in the window,
each enabled by its registers' exact load condition, on the same slot.
Setup slack is the worst at SS and hold slack the worst at FF, each at the
configuration's own clock.

| Configuration | Built from | Verdict | Setup slack | Hold slack | IR drop VDD / VSS | Power on the workload, TT | Run |
|---|---|---|---|---|---|---|---|
| `jerez_ogf_m1` | the base (route-7) and the change | SIGNOFF PASS | +20.4 ps | +8.7 ps | 1.51% / 1.46% | 170.6 mW | signoff-18 |
| `jerez_ogf_eco_m1` | the ECO and the change | SIGNOFF PASS | +20.4 ps | +8.7 ps | 1.51% / 1.46% | 170.6 mW | signoff-18 |
| `jerez_ogf_8533` | its own layout (grade-5) | SIGNOFF PASS | +18.1 ps at 937.5 ps | +7.8 ps | 1.55% / 1.50% | 182.2 mW | signoff-18 |
| `jerez_ogf_lp` | its own layout (lp-3, threshold recovery) | SIGNOFF PASS | +19.6 ps | +8.4 ps | 1.48% / 1.40% | 157.5 mW (cells 25.64 mW) | signoff-18 |

The low-power revision against its own targets:

| Target | Specification | `jerez_ogf_lp` | Run |
|---|---|---|---|
| Standard-cell burst power, TT, sustained workload | at most 30.4 mW (base of release 1.3 37.94 mW) | 25.64 mW (base 38.79 mW) | signoff-18 |
| Idle power, gates between bursts closed | not above the base's cells | 1.288 mW of cells, base 1.355 mW | signoff-18 (idle check) |
| Average power at 0.8% streaming | beside the base's | 4.711 mW, base 4.883 mW | signoff-18 |
| Setup slack `func` and `shift`, SS / TT / FF | at least 0 | +19.6 / +232.2 / +339.2 ps and +201.1 / +471.6 / +618.6 ps | signoff-18 |
| Hold slack, SS / TT / FF, both modes | at least 0 | +23.9 / +14.3 / +8.4 ps | signoff-18 |
| Static IR drop per rail | under 1.6% | 1.48% VDD, 1.40% VSS | signoff-18 |
| Starting utilization, SLVT share | at most 53%, at most 35% | 49.2%, 4.6% | lp-3, signoff-18 |
| Frame, row and measurement latency | 66,579, 1,044 and 20 cycles | the same | signoff-18 (bench) |
| Bench, coverage, mutants | sign-off's bars | 16 of 16 items; 99.6% and 99.2%; 26 of 30 and 18 of 20 | signoff-18 |
| Gated units against their ungated form (LP-1) | proved | both proved (144 gates) | signoff-18 |

The integration notes describe each configuration, and *Jerez-OGF
releases* gives the figures of each tagged release.

## Status

The RTL of commit 35860b8 is signed off. The clean `make signoff
SIGNOFF_RECORD=--record` from a fresh clone of commit f39c71e gave SIGNOFF
PASS on all six configurations, and all 42 own checks passed (signoff-18).
That RTL mends two faults of the RTL that signoff-16 signed off (commit
725f4bf): an APB transfer that followed another without an idle cycle and
was set up while `rst_n` was low could be served after the release at the
reset's values (commit 90abd3c), and the self-row window dropped the mass
of its fallbacks, which now go to another column's sum of the same row,
with a thirteenth tail entry that makes the window exact from row 13 on
(commit 35860b8). The clean run's layouts at 8 threads are the same, DEF
for DEF, as those of route-7, grade-5 and lp-3 at 4 threads.

The self-row window still falls back below the bound that releases 1.0 to
1.4 stated, at rows 0, 1, 3, 5 and 10 to 12 (from 0.065 bins a frame at row
0), with the mass kept. Meeting that bound needs up to 37 tail entries and
slots keyed by column mod 64 at row 0, and 15 entries with mod-32 slots at
rows 1 to 12 (window-3). That roughly doubles the 9,664 flip-flops of the
slots and the tail store, about 3,500 um2 of scan flip-flops alone, while
the frozen outline allows a die of at most 39,700 um2 at a start of 51% to
53% (the grade starts at 52.97%). It stays open until the outline or the
bound is changed.

The RTL is frozen at commit 35860b8. The changed revisions, the grade and
the low-power revision carry the patch `eco/apb_held_access.patch` on top
of it, and the low-power revision also `low_power/clock_gating.patch`;
make applies them to copies in `build/`. Each tagged release (`v1.0` to
`v1.4`) still builds from its own commit, with the faults that *Jerez-OGF
releases* describes.

These items stay open, each a row of `tb/pending` with its figure and
cause: `dr13_column_clip` (the lane is first order in the displacement, so
the column probe fails at rows 10 and 20, and the self-row window falls
back closer in than row 13, below that bound), `reset_layout_clk_unknown`
(a four-state run outside the interface's power-up rule), the bench weaknesses `counter_saturation`,
`commit_same_cycle`, `bench_period_rounding`, `pair_exact_period`,
`reset_transfer_unseen` and `reset_transfer_back_to_back`, six weaknesses
of the APB cases (`apb_*`), and seven surviving mutants, each analysed in
its row.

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
