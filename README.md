# Jerez-OGF

Jerez-OGF is the dynamic occupancy grid filter of the radar SoC. In each 20 Hz
frame it streams one sensor's polar occupancy grid of 512 range rows by 128
azimuth columns, predicts it forward by one frame with a motion lane and a
bilinear splat into a sixteen-bank accumulation window, fuses that frame's
measurements by a Dempster-Shafer combination with an alpha-beta velocity
update, and sends the updated grid on, one bin per cycle at 1.0 GHz. It is a
flat ASAP7 block with 16 `fakeregfile_128x64` window banks and one
`fakeram7_256x32` sine and cosine table, configured over APB.

![Routed layout, run route-6](doc/images/layout_small.png)

The block is delivered in the two revisions that the requirements ask for.
The base, `jerez_ogf`, takes the measurements on the west edge. The ECO
revision, `jerez_ogf_eco`, moves the measurement bus to the western quarter
of the north edge and meets the revised top-level budget with no instance
changed (run route-6). Four further configurations stand beside them
(section *Further configurations*).

## Targets and results

Figures come from the runs named in the last column (records in `runs/`),
on the RTL of commit 725f4bf, the base layout of route-6 and its ECO.
Sign-off timing is at SS 0.63 V 100 C, TT 0.70 V 25 C and FF 0.77 V 0 C
with 5% OCV (10% on the typical-only macros), on extracted wires. The ECO
column gives the ECO's own figure where it differs from the base's. Power
and IR drop take the macros at their Liberty power plus the
specification's rating, so they are estimates.

| Target | Specification | Base | ECO | Run |
|---|---|---|---|---|
| `make signoff` from a fresh clone | SIGNOFF PASS on every revision, every own check passing | SIGNOFF PASS (28 passed) | SIGNOFF PASS (29 passed) | signoff-16, commit 725f4bf |
| Frame, first bin in to last bin out | at most 66,584 cycles | 66,579 cycles | same netlist | signoff-16 (bench) |
| Row latency | at most 1,049 cycles | 1,044 cycles | same | signoff-16 |
| Measurement latency | at most 20 cycles | 20 cycles | same | signoff-16 |
| Column motion at close range (DR-13) | no clip beyond the 7-bin top speed | window exact from row 14 at every speed up to 7 bins a frame; closer in a share that does not fit is dropped and counted (specification, *Self-row window*) | same | window-2 |
| APB transfers that meet a reset of the `clk` domain | no transfer served at the reset's values or twice | served or refused by the `pclk` edge of the setup phase, as the interface states | same | bench-3 |
| APB master holding `apb_psel` and `apb_penable` after `apb_pready` (DR-18) | stated for each revision in the interface | the transfer is repeated | same | bench-1, bench-2 |
| Back-to-back APB transfers, no idle cycle | the interface's lengths | ID 2, refusal 2, crossing 5 or 6 cycles | same | bench-1 |
| `clk` 1.0 GHz, setup slack `func` SS / TT / FF | at least 0 | +27.0 / +244.0 / +354.2 ps | +27.0 / +230.0 / +285.3 ps | signoff-16 |
| Hold slack `func` SS / TT / FF, 8 ps uncertainty | at least 0 | +20.6 / +13.9 / +10.0 ps | same | signoff-16 |
| Scan shift 100 MHz, setup slack `shift` SS / TT / FF | at least 0 | +188.1 / +464.3 / +615.8 ps | same | signoff-16 |
| Hold slack `shift` SS / TT / FF | at least 0 | +20.6 / +13.9 / +10.0 ps | same | signoff-16 |
| `pclk` 100 MHz asynchronous, 300 ps uncertainty, APB setup slack at SS, in / out | at least 0 at 4.0 ns each way | +5121.3 / +5479.0 ps | same | handoff of signoff-16 |
| `grid_in_*` input delay, setup slack at SS | at least 0 at 400 ps | +279.8 ps | same | handoff of signoff-16 |
| `meas_*` input delay, setup slack at SS | at least 0 at 450 / 550 ps | +235.9 ps at 450 ps | +118.2 ps at 550 ps | handoff of signoff-16 |
| `grid_out_*` output delay, setup slack at SS | at least 0 at 400 / 500 ps | +341.5 ps at 400 ps | +241.5 ps at 500 ps | handoff of signoff-16 |
| Clock skew and insertion delay, `clk` at SS / FF | none (the tree builder is held to 30 ps) | skew 25.3 / 15.0 ps, insertion 324.8 to 350.2 / 185.9 to 200.8 ps | unchanged, see below | signoff-16 (clock report) |
| Clock skew and insertion delay, `pclk` at SS / FF | none | skew 0.9 / 1.2 ps, insertion 114.2 to 115.1 / 57.5 to 58.7 ps | unchanged | signoff-16 (clock report) |
| Modes | functional and scan shift | both signed off | both | signoff-16 |
| Full scan and clock gating | every flop on a chain | 19,316 scan flops on 8 chains, the 4 reset synchronizer flops apart, 8 chains shift | same | signoff-16 (scan simulation) |
| Outline | 1.6:1 west to east, die 38,100 to 39,700 um2 and 1.55 to 1.65:1 | die 247.320 x 157.680 um (38,998 um2), 1.57:1, core 243.000 x 153.360 um, frozen since release 1.1 | same | signoff-16 |
| Starting utilization | 52% | 51.9%, and 54.4% routed in sign-off's count | same | route-6, signoff-16 |
| Routing layers | signals on M1 to M7, M8 and M9 for the top's power | signals on M2 to M7, M8 and M9 only supply | same | signoff-16, check_floorplan |
| SLVT share | at most 35% of cells | 8.5% | same cells | signoff-16 (SLVT script) |
| Static IR drop per rail at the top's feed points | under 2%, the block's share 1.6% | 1.51% VDD (10.6 mV), 1.46% VSS (10.2 mV) | same grid and power | signoff-16 |
| Power on the workload, TT | none | 169.4 mW (131.8 mW macros) | same | signoff-16 |
| Router violations, DRC | none | 0, 0 | 0, 0 | signoff-16 |
| Instances | about 50,000 planned | 87,364 synthesized (synth-6), 98,367 placed cells in sign-off's count, 103,836 routed instances with taps, 748 of them spare cells | same | synth-6, signoff-16, route-6 |
| ECO instances added, resized or moved | at most 1,500 | | 0 | signoff-16 (ECO stage) |
| ECO clock tree, insertion delay change | within 5 ps at SS and FF | | +0.19 ps (SS), +0.10 ps (FF), 653 tree cells unchanged | signoff-16 (clock comparison) |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20 | same | signoff-16 |
| Coverage, lines and branches | sign-off's bars | 100%, 99.4% | same | signoff-16 |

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
| `jerez_ogf_m1` | the base (route-6) and the change | SIGNOFF PASS (29 passed) | +27.0 ps | +10.0 ps | 1.51% / 1.46% | 169.4 mW | signoff-16 |
| `jerez_ogf_eco_m1` | the ECO and the change | SIGNOFF PASS (29 passed) | +27.0 ps | +10.0 ps | 1.51% / 1.46% | 169.4 mW | signoff-16 |
| `jerez_ogf_8533` | its own layout (grade-4) | SIGNOFF PASS (29 passed) | +17.5 ps at 937.5 ps | +8.4 ps | 1.58% / 1.50% | 180.6 mW | signoff-16 |
| `jerez_ogf_lp` | its own layout (lp-2, threshold recovery) | SIGNOFF PASS (29 passed) | +22.1 ps | +8.0 ps | 1.49% / 1.40% | 155.7 mW (cells 23.88 mW) | signoff-16 |

The low-power revision against its own targets:

| Target | Specification | `jerez_ogf_lp` | Run |
|---|---|---|---|
| Standard-cell burst power, TT, sustained workload | at most 30.4 mW (base of release 1.3 37.94 mW) | 23.88 mW (base 37.57 mW) | signoff-16 |
| Idle power, gates between bursts closed | not above the base's cells | 1.286 mW of cells, base 1.388 mW | signoff-16 (idle check) |
| Average power at 0.8% streaming | beside the base's | 4.695 mW, base 4.905 mW | signoff-16 |
| Setup slack `func` and `shift`, SS / TT / FF | at least 0 | +22.1 / +235.6 / +347.9 ps and +298.0 / +533.4 / +657.9 ps | signoff-16 |
| Hold slack, SS / TT / FF, both modes | at least 0 | +20.7 / +14.1 / +8.0 ps | signoff-16 |
| Static IR drop per rail | under 1.6% | 1.49% VDD, 1.40% VSS | signoff-16 |
| Starting utilization, SLVT share | at most 53%, at most 35% | 48.3%, 3.8% | lp-2, signoff-16 |
| Frame, row and measurement latency | 66,579, 1,044 and 20 cycles | the same | signoff-16 (bench) |
| Bench, coverage, mutants | sign-off's bars | 16 of 16 items; 100% and 99.5%; 26 of 30 and 18 of 20 | signoff-16 |
| Gated units against their ungated form (LP-1) | proved | both proved (128 gates) | signoff-16, gate-1 |

The integration notes describe each configuration, and *Jerez-OGF
releases* gives the figures of each tagged release.

## Status

The mended RTL is signed off in every configuration, with one caveat on
how the run went. `make signoff SIGNOFF_RECORD=--record` from a fresh clone
of commit 725f4bf into an empty build folder (run signoff-16) rebuilt the
two revisions and the four further configurations to GDS and ended with
SIGNOFF PASS on each of the six and every own check passing. Two of its
sign-off runs, the base's and `jerez_ogf_eco_m1`'s, were killed by the
kernel for lack of memory and were repeated in the same build with
`make signoff_base` and `make signoff_eco_m1` while the make was held; the
record gives the times. The sign-off figures in the tables come from that
run on that build, and the others from the runs that the tables name.

The RTL is frozen at commit 725f4bf, which mends three faults of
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
