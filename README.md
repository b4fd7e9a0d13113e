# Jerez-OGF

Jerez-OGF is the dynamic occupancy grid filter of the radar SoC. In each 20 Hz
frame it streams one sensor's polar occupancy grid of 512 range rows by 128
azimuth columns, predicts it forward by one frame with a motion lane and a
bilinear splat into a sixteen-bank accumulation window, fuses that frame's
measurements by a Dempster-Shafer combination with an alpha-beta velocity
update, and sends the updated grid on, one bin per cycle at 1.0 GHz. It is a
flat ASAP7 block with 16 `fakeregfile_128x64` window banks and one
`fakeram7_256x32` sine and cosine table, configured over APB.

![Routed layout, run route-8](doc/images/layout_small.png)

The block is delivered in the two revisions that the requirements ask for.
The base, `jerez_ogf`, takes the measurements on the west edge. The ECO
revision, `jerez_ogf_eco`, moves the measurement bus to the western quarter
of the north edge and meets the revised top-level budget with no instance
changed (run route-8). Four further configurations stand beside them
(section *Further configurations*).

## Targets and results

Figures come from the runs named in the last column (records in `runs/`),
on the RTL of commit c236a15, the base layout of route-8 and its ECO.
signoff-19 is the sign-off run of each configuration on its own, in the
build of route-8, not a clean `make signoff`. Sign-off timing is at SS
0.63 V 100 C, TT 0.70 V 25 C and FF 0.77 V 0 C with 5% OCV (10% on the
typical-only macros), on extracted wires. The ECO column gives the ECO's
own figure where it differs from the base's. Power and IR drop take the
macros at their Liberty power plus the specification's rating, so they are
estimates.

| Target | Specification | Base | ECO | Run |
|---|---|---|---|---|
| `make signoff` from a fresh clone | SIGNOFF PASS on every revision, every own check passing | not run on this RTL; sign-off run alone: SIGNOFF PASS, 10 of 10 own checks of the base and its ECO pass | not completed on route-8, see *Status* | signoff-19 |
| Frame, first bin in to last bin out | at most 66,584 cycles | 66,579 cycles | same netlist | signoff-19 (bench) |
| Row latency | at most 1,049 cycles | 1,044 cycles | same | signoff-19 |
| Measurement latency | at most 20 cycles | 20 cycles | same | signoff-19 |
| Column motion at close range (DR-13) | no clip beyond the 7-bin top speed; the window exact inside the specification's bound (*Self-row window*) | exact inside the bound, and from row 8 on at every speed up to 7 bins a frame with yaws of 0 and +-0.043 rad; beyond the bound a share or sum that does not fit is added to another column of its row and counted | same | window-4, bench-5 |
| APB transfers that meet a reset of the `clk` domain | no transfer served at the reset's values or twice | served or refused by the `pclk` edge of the setup phase and the transfer before it, as the interface states | same | bench-4 |
| APB master holding `apb_psel` and `apb_penable` after `apb_pready` (DR-18) | stated for each revision in the interface | the transfer is repeated | same | bench-1, bench-2 |
| Back-to-back APB transfers, no idle cycle | the interface's lengths | ID 2, refusal 2, crossing 5 or 6 cycles | same | bench-1 |
| `clk` 1.0 GHz, setup slack `func` SS / TT / FF | at least 0 | +23.9 / +228.6 / +332.9 ps | sign-off run not completed on route-8 | signoff-19 |
| Hold slack `func` SS / TT / FF, 8 ps uncertainty | at least 0 | +25.6 / +16.0 / +9.6 ps | sign-off run not completed on route-8 | signoff-19 |
| Scan shift 100 MHz, setup slack `shift` SS / TT / FF | at least 0 | +218.8 / +476.0 / +615.2 ps | sign-off run not completed on route-8 | signoff-19 |
| Hold slack `shift` SS / TT / FF | at least 0 | +25.6 / +16.0 / +9.6 ps | sign-off run not completed on route-8 | signoff-19 |
| Port budgets: `pclk` 100 MHz asynchronous with 300 ps uncertainty and APB at 4.0 ns each way; `grid_in_*` 400 ps; `meas_*` 450 / 550 ps; `grid_out_*` 400 / 500 ps | setup slack at least 0 at SS | met in sign-off's timing of every port at its budget; the hand-off views that give each port's slack were not built on route-8 | sign-off run not completed on route-8; the ECO stage's own timing: `meas_*` +54.0 ps at 550 ps, `grid_out_*` +236.4 ps at 500 ps | signoff-19 |
| Clock skew and insertion delay, `clk` at SS / FF | none (the tree builder is held to 30 ps) | register skew 35.8 / 34.9 ps, insertion 369.4 to 405.2 / 208.3 to 243.1 ps | unchanged, see below | clock report of route-8 |
| Clock skew and insertion delay, `pclk` at SS / FF | none | skew 1.1 / 1.3 ps, insertion 116.6 to 117.7 / 58.6 to 59.9 ps | unchanged | clock report of route-8 |
| Modes | functional and scan shift | both pass sign-off's timing | both | signoff-19 |
| Full scan and clock gating | every flop on a chain | 27,348 scan flops on 8 chains, the 4 reset synchronizer flops apart, 8 chains shift | same | scan simulation of route-8 |
| Outline | 1.6:1 west to east, die 38,100 to 54,000 um2 and 1.55 to 1.65:1 | die 280.584 x 177.120 um (49,697 um2), 1.58:1, core 276.264 x 172.800 um | same | signoff-19 |
| Starting utilization | 52% | 52.0%, and 54.4% routed in sign-off's count | same | route-8, signoff-19 |
| Routing layers | signals on M1 to M7, M8 and M9 for the top's power | signals on M2 to M7, M8 and M9 only supply | same | signoff-19, floorplan check |
| SLVT share | at most 35% of cells | 9.1% | same cells | SLVT script of route-8 |
| Static IR drop per rail at the top's feed points | under 2%, the block's share 1.6% | 1.48% VDD (10.4 mV), 1.28% VSS (8.9 mV) | same grid and power | signoff-19 |
| Power on the workload, TT | none | 183.7 mW (131.8 mW macros) | same | signoff-19 |
| Router violations, DRC | none | 0, 0 | sign-off run not completed on route-8 | signoff-19 |
| Instances | about 50,000 planned | 120,760 synthesized, 135,146 placed cells in sign-off's count, 141,558 routed instances with taps | same | signoff-19, route-8 |
| ECO instances added, resized or moved | at most 1,500 | | 0 | route-8 (ECO stage) |
| ECO clock tree, insertion delay change | within 5 ps at SS and FF | | +0.12 ps (SS), +0.06 ps (FF), 726 tree cells unchanged | clock comparison of route-8 |
| ECO netlist against the frozen RTL | proved equal | | equal (36 s) | equivalence check of route-8 |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | same | signoff-19 |
| Coverage, lines and branches | sign-off's bars | 100%, 99.4% | same | signoff-19 |

## Further configurations

The changed revisions `jerez_ogf_m1` and `jerez_ogf_eco_m1` carry a
metal-only change of the APB bridge that fixes design review DR-18. The
LPDDR5X-8533 grade `jerez_ogf_8533` runs `clk` at 937.5 ps on their RTL,
laid out on the base's die, pins and feed points. The low-power revision
`jerez_ogf_lp` is their RTL at 1.0 GHz with 248 clock gates in the window,
each enabled by its registers' exact load condition, on the same slot.
Setup slack is the worst at SS and hold slack the worst at FF, each at the
configuration's own clock.

| Configuration | Built from | Verdict | Setup slack | Hold slack | IR drop VDD / VSS | Power on the workload, TT | Run |
|---|---|---|---|---|---|---|---|
| `jerez_ogf_m1` | the base (route-8) and the change | not run on route-8 | | | | | route-8 (change derived) |
| `jerez_ogf_eco_m1` | the ECO and the change | not run on route-8 | | | | | route-8 (change derived) |
| `jerez_ogf_8533` | its own layout (grade-6) | SIGNOFF PASS | +16.8 ps at 937.5 ps | +8.9 ps | 1.57% / 1.36% | 195.9 mW | signoff-19 |
| `jerez_ogf_lp` | its own layout (lp-4, threshold recovery) | not run on lp-4 | +19.7 ps routed | +6.4 ps routed | | | lp-4 |

The low-power revision against its own targets, as far as they were
measured on lp-4:

| Target | Specification | `jerez_ogf_lp` | Run |
|---|---|---|---|
| Standard-cell burst power, TT, sustained workload | at most 30.4 mW (base of release 1.3 37.94 mW) | not measured on lp-4 (sign-off not run) | |
| Idle power, gates between bursts closed | not above the base's cells | 1.467 mW of cells, base 1.540 mW | idle check of lp-4 and route-8 |
| Setup and hold slack at SS and FF, routed | at least 0 | +19.7 ps and +6.4 ps in the layout's own timing | lp-4 |
| Starting utilization | at most 53% | 46.7% | lp-4 |
| Bench with the gate assertions | every run passes | 16 of 16 (CI lane on a fresh clone) | lp-4 |
| Gated units against their ungated form (LP-1) | proved | both proved (248 gates) | lp-4 |

The integration notes describe each configuration, and *Jerez-OGF
releases* gives the figures of each tagged release.

## Status

The RTL of commit c236a15 makes the self-row window exact inside the bound
that the specification states: 64 slots keyed by column mod 64 in even
rows, 32 keyed by column mod 32 in odd rows, and tail stores of 37 entries
in pair 0, 17 in pair 1 and 15 in the others, sized by a count of every
integer ego motion below the bound (window-4). Its netlist has 27,352
flip-flops, so the outline is sized again for 52% on it, with the macro
rows set so that the top's feed rows run through the banks and a stronger
grid below M8 (route-8). The die of 280.584 x 177.120 um does not fit the
slot of releases 1.0 to 1.4.

The base layout of route-8 passes sign-off on its own (signoff-19: SIGNOFF
PASS with the bench, coverage and mutants, equivalence, timing in both
modes at SS, TT and FF, IR drop, DRC and LVS), and all ten own checks of
the base and its ECO pass, the ECO's equivalence to the frozen RTL and its
clock comparison among them. The grade's layout of grade-6 gives SIGNOFF PASS on its own run (signoff-19, +16.8 ps at 937.5 ps, +8.9 ps hold, IR 1.57% and 1.36% against its 1.6% bar); its own checks were not run. The ECO's sign-off run was
killed once for lack of memory beside two others and could not be
repeated to its end in the session, and the sign-off runs of
`jerez_ogf_m1`, `jerez_ogf_eco_m1` and `jerez_ogf_lp`, their own checks
and the hand-off views were not run on these layouts. No clean `make
signoff` has run on this RTL, so it is not yet signed off. The last
finished and signed-off layouts are those of commit c15e22d (the RTL of
commit 35860b8 on the outline of release 1.1), which the clean `make
signoff` of signoff-18 signed off in all six configurations.

The RTL is frozen at commit c236a15. The changed revisions, the grade and
the low-power revision carry the patch `eco/apb_held_access.patch` on top
of it, and the low-power revision also `low_power/clock_gating.patch`;
make applies them to copies in `build/`. Each tagged release (`v1.0` to
`v1.4`) still builds from its own commit, with the faults that *Jerez-OGF
releases* describes.

These items stay open, each a row of `tb/pending` with its figure and
cause: `dr13_column_clip` (the lane is first order in the displacement, so
the column probe fails at rows 10 and 20, and the self-row window falls
back beyond the bound, with the mass kept), `reset_layout_clk_unknown`
(a four-state run outside the interface's power-up rule), the bench
weaknesses `counter_saturation`, `commit_same_cycle`,
`bench_period_rounding`, `pair_exact_period`, `reset_transfer_unseen` and
`reset_transfer_back_to_back`, six weaknesses of the APB cases (`apb_*`),
the low-power revision's assertions read at the enable net rather than the
gate's pin (`lp_gate_assertion_at_net`), and seven surviving mutants, each
analysed in its row.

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
