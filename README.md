# Uzhhorod-BSC

Uzhhorod-BSC is the PRS receive-beam sweep and selection controller of an FR2 handset modem.
It takes the FFT's resource elements of the active panel's two polarization streams, builds
a 4,096-tone channel estimate per stream, transforms it into a delay profile with two radix-2
butterfly engines, finds the first path, keeps a table of 16 TRPs by 64 receive beams with a
hysteresis best-beam decision, and sends beam commands to the RF controller and reports to
the positioning engine. It is one flat block of 47,600 cells and 22 `fakeram_256x64` macros
on ASAP7 cut to seven metals (M1 to M7), at 860.16 MHz. Release 1.1 adds an interrupt when a
TRP's best beam changes (`BEST_CHANGED` at 0x0038, `IRQ_STATUS` bit 5, `ID` version 2), made
as a functional ECO on the routed database of release 1.0. The speed grade runs release 1.1's
function at 983.04 MHz on a layout of its own, with the same die, pins and registers, and
release 1.2 hands off both grades.

![Routed layout](doc/bsc_eco1_layout.png)

The routed block of release 1.1, 305.10 x 152.55 um (run r16; release run r17): row S
(estimate banks 0 to 7 and the tracker macros) along the south edge, row M above the middle
band, and every pin on the north edge. The 751 cells that the ECO added lie along the west
edge of estimate bank 12 and south of it, where they are highlighted in
`doc/bsc_eco1_cells.png`. Release 1.0's layout is `doc/bsc_layout.png`.

## Targets

Figures come from the release run r18 of release 1.1 (`signoff run signoff/bsc_eco1.toml
--release`, inside `make signoff SIGNOFF_FLAGS=--release` in a fresh clone of commit 850cb97),
unless the row names another run. Release 1.0's figures are in `doc/release.rst`. The runs are recorded in
`runs/`.

| target | specification | measured | source |
|---|---|---|---|
| core clock | 860.16 MHz, setup at SS, hold at SS and FF | setup +74.2 ps at SS, hold +5.1 ps (worst, FF) | r18, slack |
| control clock | 430.08 MHz, divided and synchronous | timed as a generated clock, no exception | r18, sdc |
| uncertainty | 35 ps setup, 8 ps hold | 35 / 8 ps, 55 / 28 ps between the clocks | r18, sdc |
| `s_*` budget 465 ps | setup at SS, hold at FF | inputs +172.4 / +11.1 ps, `s_ready` +437.5 / +87.6 ps | r18, worst paths |
| `rpt_*` budget 580 ps | setup at SS, hold at FF | `rpt_ready` +110.9 / +31.9 ps, outputs +273.4 / +51.7 ps | r18, worst paths |
| `beam_*` budget 630 ps | setup at SS, hold at FF | `beam_ready` +256.1 / +21.2 ps, outputs +227.8 / +68.2 ps | r18, worst paths |
| `ctrl_*` budget 1,050 ps | setup at SS, hold at FF | inputs +898.0 / +5.1 ps, outputs +982.2 / +54.6 ps | r18, worst paths |
| modes | functional and scan shift at 100 MHz | both timed at SS, TT and FF | r18, slack |
| starting utilization | 52% | 51.9% at the floorplan, 53.9% routed | r02, r18 |
| outline | die at most 46,550 um2 | 305.10 x 152.55 um = 46,543 um2, kept by the ECO | r18, placement, frozen |
| SLVT share | at most 28% of cells | 3.9% | r18, `make eco-checks` |
| layers | nothing above M7 | DEF and GDS on M1 to M7 only | r18, `make eco-checks` |
| power grid | M7 at most 25%, M6 at most 15% of tracks | M7 9.5%, M6 9.0% | r18, `make eco-checks` |
| static IR drop | at most 3% per rail, 1.5 mW per SRAM | 1.11% VDD, 1.08% VSS, 107.8 mW (estimate, see Status) | r18, ir, power |
| measurement time | `measurement_cycles x engines <= 64,000` | 26,934 x 2 = 53,868 | r18, bench |
| size | about 48,000 instances | 47,673 cells and 22 macros at synthesis of the changed copy | r18, size |
| DRC, LVS, routing | no marker | 0 router violations, lvs passes, drc clean on 13 draws of 100 windows: 312 of 496, and 163 of the 205 windows with an ECO cell or a rerouted net (release 1.0: 308, r15) | r18 |
| ECO | no cell of 1.0 moved, at most 1,200 added, slack within 5 ps of 1.0 | 751 added, 428 removed, 0 moved; ports, pins, pin order, outline and clock tree kept | r18, frozen, goals |

The port rows give the worst slack of each group at SS (setup) and FF (hold) from
`flow/report_worst_paths.tcl` on the ECO layout with sign-off's parasitics (`make
eco-worst-paths`, `runs/excerpts/r18-worst-paths.txt`). Release 1.0's, from run r10, differ by
0.5 ps at most.

## Speed grade 983.04 MHz

![Routed layout of the speed grade](doc/bsc_983_layout.png)

The speed grade's routed block (run r20), 305.10 x 152.55 um, from release 1.0's floorplan,
grid and clock scripts unchanged. Its RTL is release 1.1's with `g983/g983.patch`, which
splits the butterfly products and the detector's squares, sum and threshold product into two
stages each and makes `rpt_ready` reach only flop selects (Uzhhorod-BSC plan, section "Speed
grade 983.04 MHz"). The sign-off configuration is `signoff/bsc_983.toml` with the locked
`signoff/bsc_983.limits.toml`.

| target | specification | measured | source |
|---|---|---|---|
| core clock | 983.04 MHz, setup at SS, hold at SS and FF | setup +43.8 ps at SS, hold +3.6 ps (worst, FF) | r20, slack |
| control clock | 491.52 MHz, divided and synchronous | timed as a generated clock, no exception | r20, sdc |
| uncertainty | 35 ps setup, 8 ps hold | 35 / 8 ps, 55 / 28 ps between the clocks | r20, sdc |
| `s_*` budget 465 ps | setup at SS, hold at FF | inputs +107.9 / +25.7 ps, `s_ready` +241.2 / +111.6 ps | r20, worst paths |
| `rpt_*` budget 580 ps | setup at SS, hold at FF | `rpt_ready` +129.4 / +34.2 ps, outputs +146.9 / +53.5 ps | r20, worst paths |
| `beam_*` budget 630 ps | setup at SS, hold at FF | `beam_ready` +43.8 / +47.6 ps, outputs +132.4 / +57.6 ps | r20, worst paths |
| `ctrl_*` budget 1,050 ps | setup at SS, hold at FF | inputs +604.8 / +3.6 ps, outputs +705.8 / +55.3 ps | r20, worst paths |
| outline and pins | release 1.1's | 305.10 x 152.55 um; abstract pins equal to release 1.1's in name, order, layer and shape | r20, `make g983-lef-pins` |
| SLVT share | at most 28% of cells | 4.4% | r20, `make g983-checks` |
| layers | nothing above M7 | DEF and GDS on M1 to M7 only | r20, `make g983-checks` |
| power grid | M7 at most 25%, M6 at most 15% of tracks | M7 9.5%, M6 9.0% | r20, `make g983-checks` |
| static IR drop | at most 3% per rail, 1.72 mW per SRAM | 1.40% VDD, 1.38% VSS, 125.5 mW (estimate) | r20, ir, power |
| measurement time | `measurement_cycles x engines <= 64,000` | 26,962 x 2 = 53,924 | r20, bench |
| size | about 48,000 instances | 51,289 cells and 22 macros at synthesis | r20, size |
| DRC, LVS, routing | no marker | 0 router violations, lvs passes, drc clean on sign-off's draw | r20 |

## Low-power implementation (release 1.3)

![Routed layout of the low-power implementation](doc/bsc_lp_layout.png)

Release 1.1's function at 860.16 MHz with clock gates, on a layout of its own (run r23),
305.10 x 152.55 um, from release 1.0's floorplan, grid and clock scripts. Its RTL is release
1.1's with `lp/lp.patch`, which adds `bsc_clock_gate` around the kit's integrated clock gate:
84 register gates over 5,913 flops (the SRAM wrappers' input and output registers, the report
FIFO words and results, the register file's configuration, the tracker's best-beam table and
its update and window registers) and 22 macro gates, each opened by the chip enable that drives
its macro's `ce_in` (Uzhhorod-BSC plan, section "Low-power implementation (release 1.3)"). The
sign-off configuration is `signoff/bsc_lp.toml` with the locked `signoff/bsc_lp.limits.toml`.

| target | specification | measured | source |
|---|---|---|---|
| core clock | 860.16 MHz, setup at SS, hold at SS and FF | setup +64.0 ps at SS, hold +6.5 ps (worst, FF), clock gating checks in both modes | r23, slack |
| `s_*` budget 465 ps | setup at SS, hold at FF | inputs +162.9 / +27.9 ps, `s_ready` +397.7 / +102.9 ps | r23, worst paths |
| `rpt_*` budget 580 ps | setup at SS, hold at FF | `rpt_ready` +214.5 / +23.9 ps, outputs +277.0 / +47.4 ps | r23, worst paths |
| `beam_*` budget 630 ps | setup at SS, hold at FF | `beam_ready` +207.6 / +27.1 ps, outputs +201.7 / +69.4 ps | r23, worst paths |
| `ctrl_*` budget 1,050 ps | setup at SS, hold at FF | inputs +898.4 / +6.5 ps, outputs +948.4 / +57.4 ps | r23, worst paths |
| total power | `power_mw` at most 65.0 mW on the workload at TT | 56.46 mW, of which 44.0 mW rest on the SRAM model (estimate) | r23, power, goals |
| logic power | all but the 22 macros at most 15.0 mW | 12.45 mW (release 1.1: 20.43 mW) | r23, `make lp-power-split` |
| gates | each gate's clock toggles as its enable's duty | 106 gates, rate equal to duty to the fourth decimal | r23, `make lp-gate-list` |
| clock insertion | the two clocks' flops within 15 ps at SS after routing | `core_clk` 295.2 ps, `ctrl_clk` 300.7 ps, 5.5 ps apart; gated flops 295.8 ps, free 294.4 ps | r23, `make lp-clock-insertion` |
| function | release 1.1's at every port, cycle for cycle | every unit proved against 1.1's, the top compared in lockstep; bench 12 of 12 on RTL and netlists | r23, `make lp-units`, bench, gatesim |
| outline and pins | release 1.1's | abstract pins equal to release 1.1's in name, order, layer and shape | r23, `make lp-lef-pins` |
| SLVT share | at most 28% of cells | 4.2% of 51,732 | r23, `make lp-checks` |
| layers and grid | nothing above M7; M7 at most 25%, M6 at most 15% of tracks | M1 to M7 only, grid as release 1.0's | r23, `make lp-checks` |
| static IR drop | at most 3% per rail, 1.5 mW per SRAM | 0.55% VDD, 0.47% VSS (estimate) | r23, ir |
| measurement time | `measurement_cycles x engines <= 64,000` | 26,934 x 2 = 53,868 | r23, bench |
| size | about 48,000 instances | 41,154 cells and 22 macros at synthesis, 51,732 placed | r23, size |
| DRC, LVS, routing | no marker | 0 router violations, lvs passes, drc clean on sign-off's draw; nine draws cover 286 of 496 windows, none judged | r23, r25 |
| hand-off | views checked as release 1.0's | SDC read back within 0.67 ps of sign-off in both modes at SS, TT and FF; timing views within -1.3 to +6.1 ps of flat timing | r25, `make lp-handoff lp-views` |

Power on the workload at TT, split by `flow/power_split.py` from sign-off's instance powers.
The logic part is the saving that does not depend on the SRAM model; the SRAM rows rest on the
fakeram's Liberty, whose clock-pin energy is charged on every edge it sees.

| part | release 1.1 (r22), mW | release 1.3 (r23), mW |
|---|---|---|
| flops (10,663) | 11.97 | 6.09 |
| clock gates (106) | 0.00 | 0.10 |
| clock tree | 4.96 | 2.88 |
| other logic | 3.50 | 3.37 |
| logic, all but the SRAMs | 20.43 | 12.45 |
| SRAMs, Liberty clock pin (estimate) | 50.89 | 7.79 |
| SRAMs, Liberty leakage and other pins (estimate) | 3.51 | 3.23 |
| SRAMs, stated 1.5 mW each (estimate) | 33.00 | 33.00 |
| total | 107.82 | 56.46 |

## Status

Release 1.3 adds the low-power implementation. In a fresh clone of commit b8b1e2e, `make
signoff SIGNOFF_FLAGS=--release` gave SIGNOFF PASS with the release bars for `bsc`, `bsc_eco1`,
`bsc_983` and `bsc_lp`, the own scripts passed on all four layouts, and the DEFs of releases
1.0, 1.1 and the speed grade came out unchanged (run r24). The low-power hand-off views were
built and checked on that layout afterwards, once the hand-off SDC's writer and read-back check
read the clock gates' sequential views as sign-off does (run r25: SDC read back within 0.67 ps,
views within -1.3 to +6.1 ps of flat timing).

Release 1.2 hands off both grades. In a fresh clone of commit d083974 with an empty build
folder, `make signoff SIGNOFF_FLAGS=--release` gave SIGNOFF PASS with the release bars for
release 1.0 (`signoff/bsc.toml`, 29 checks), release 1.1 (`signoff/bsc_eco1.toml`, 30 checks)
and the speed grade (`signoff/bsc_983.toml`, 29 checks), and the project's own scripts passed
on all three layouts (run r21). The final DEFs of releases 1.0 and 1.1 came out as before
(sha256 6007f70020725177... and 28451dbe54f28a57...), and the grade's as in run r20. The hand-off
views of release 1.1 and of the grade were built and checked in that clone. The release notes
are in `doc/release.rst`; the trial that chose the grade's RTL changes is run r19.

Release 1.1 is signed off: in a fresh clone with an empty build folder, `make signoff
SIGNOFF_FLAGS=--release` gave SIGNOFF PASS with the release bars for release 1.0
(`signoff/bsc.toml`) and for the ECO (`signoff/bsc_eco1.toml`), and the project's own
scripts passed on both layouts (run r17). Release 1.1 is commit 356eded, which adds the
release notes and the run record r17 to the built commit 2f0d483, and the release notes are in
`doc/release.rst`. The hand-off update of release 1.1 (run r18) adds the interface's rule for
`ctrl_irq` across a control reset, bench checks of that rule and of every interrupt bit, the
ECO layout's own port groups and integration figures, and 13 DRC draws on the ECO layout,
with both layouts unchanged. A fresh clone of commit 850cb97 signed both off again with the
release bars, and the figures above come from that run.

Release 1.1 is ECO 1 on the routed database of release 1.0 (run r16). The RTL, bench and model
of release 1.0 stay in `rtl/`, `tb/`, `model/` and `tests/cases/` unchanged, and `make final`
still builds the 1.0 database from them (the same final DEF, sha256 6007f70020725177..., in
runs r14 and r17). The change is `eco/eco1.patch`, which `make eco-src` applies to a copy in
`build/eco1/src`. The ECO stage (`flow/eco_diff.py`, `flow/eco.tcl`) finds the 18 registers
whose next state changed by a proof between the routed netlist and the synthesis of the
changed copy, brings in their new cones and the 18 new registers, removes the 428 gates that
drove nothing any more, and places, repairs and routes the change with every cell of the 1.0
database held in place: 751 cells added, none moved, setup +74.2 ps and hold +5.1 ps against
1.0's +73.8 and +5.1 ps. Release 1.0 is commit cc4f6f5, which adds notes, run records and the
mutant proofs to the built commit f7b3407 (run r11); a fresh clone of commit 209e22d, whose
build inputs cc4f6f5 carries unchanged, rebuilt the same final DEF (run r14). The RTL of 1.0
is frozen at commit e3f011e with a core of 300.78 x 148.23 um and a die of 305.10 x 152.55 um.

Open, and not checked or resting on an estimate:

- DRC: sign-off's deck runs on a sample of 100 of the die's 496 windows. The default draw and
  seeds 1 to 12 covered 308 windows together on release 1.0's layout, all clean (run r15;
  236 with seeds 1 to 4 in run r10), and 312 on the ECO layout, all clean (run r18). Of the
  205 windows that hold an ECO cell, a removed cell or a rerouted net, 163 were drawn and 42
  were not, two of them with ECO cells (`runs/excerpts/r18-drc-windows.txt`). The windows
  that no draw reached were not checked, and the last draws added only 4 to 8 new windows
  each.
- The SRAM macro has a typical-only Liberty view with a 10% derate at every corner, so every
  path through it is an estimate, and its power is only its Liberty power and the stated
  1.5 mW, so the power and the IR drop are estimates too.
- The IR figure holds only when the top level ties every one of the 26 M7 straps of each
  rail to its grid along the strap (run r09; the IR report of the hand-off lists them).
- Glitch power is left out: the activity comes from a simulation without cell delays.
- Equivalence: sign-off's rtl check rests 383 of its 33,711 compare points
  (`u_detect.square`) on 20,000 random cycles. The project's own equivalence of the final
  netlist with the RTL (`make equiv`, inside `make signoff` of release run r11;
  `tools/logs/r11-eqcheck.txt`) is a proof, EQUIVALENT with its certificate checked, over
  the 126 compared outputs and the 1,650 macro pins, with registers free, `scan_en` held at
  0 and `scan_out` left out. It compares at the ports and macro pins, not register by
  register, so the `u_detect.square` registers are proven only as far as a port or a macro
  sees them. The same holds for the ECO netlist against the changed RTL (`make eco-checks`,
  runs r16 and r17; `tools/logs/r16-eqcheck.txt`).
- Surviving mutants: sign-off's draw leaves three (survivors 1, 5 and 107), which no bench
  run within the interface can catch. `make mutant-proofs` proves survivors 1 and 5 equal to
  the RTL at every port and macro pin, in the clock and reset environment of the plan (control
  clock divided by 2, resets of 16 core cycles or more, power-up at 0, `scan_en` at 0), by a
  bounded search and an induction, and two bad mutants fail it (run r13). Survivor 107 (bank
  7's `rd_pending` resets to 1) is not proven: the induction over 12 cycles had not ended after
  4 hours, over 4 cycles it left 749 signal bits unproven (the lanes' write data, the control
  read data, the detector's powers), and ABC's pdr, signal correspondence and dprove gave no
  answer (run r13). It rests on the argument of run r03 alone, and `make mutant-proofs`,
  which includes it, does not pass. The ECO configuration's draw leaves the same three, the
  third numbered 108 there (run r16); `make mutant-proofs` runs on release 1.0's RTL only.
- Global route ends with 7 gcell edges one track over the derated capacity, all with free
  tracks, and detailed routing is clean. They lie on the gcell column of one M5 strap pair
  under bank 12, where the strap's via stacks take horizontal tracks and the write gates of
  banks 12 to 15 crowd. No placement or grid change tried in runs r07 and r12 removed them
  without giving up setup (the nearest, an 8.1 um M5 pitch, left 2 edges for 12.9 ps of
  setup), so the aim of no edge over capacity is not reached. The ECO's cells lie next to
  that column, and its incremental global route also rerouted 201 nets whose pins did not
  change, so sign-off counts 2,781 nets rerouted by the ECO (run r17).
- `ctrl_irq` is compared with the reset rule at every edge in the control reset and both-reset
  cases that run r18 sets up. A core reset alone with an interrupt enabled is only checked
  where a run happens to have one enabled. The interrupt sweeps raised sign-off's bench time
  from 7.0 s to 12.8 s for release 1.0 and from 10.0 s to 14.3 s for release 1.1.
- Speed grade: sign-off's draw leaves five survivors, listed in `tb/pending` with their reasons.
  Survivors 1, 5 and 108 are those of releases 1.0 and 1.1 in files that the grade leaves
  unchanged. Survivors 21 (noise floor bit 11 stuck at 0 in the low half of the threshold
  product) and 92 (the high half loaded in every cycle) are in the grade's new logic. The
  locked bench cannot be given a better test for them: 92 differs at the detector's ports,
  and the unit proof of 21 gave no answer in 900 s (run r20).
- Speed grade: global route ends with 14 gcell edges one track over the derated capacity
  (release 1.0: 7), and detailed routing is clean. After routing, `ctrl_clk`'s mean insertion
  at SS is 46.5 ps later than `core_clk`'s, because the tree's balancing stage works on
  placement estimates; the crossings pass at every corner (run r20).
- Speed grade: only sign-off's own DRC draw of 100 windows ran on its layout.
- Low-power implementation: sign-off's draw leaves four survivors, listed in `tb/pending`:
  0 (TRP 14's best beam bit 0 stuck, no bench run gives TRP 14 an odd beam), 6 and 107 (those
  of release 1.0), and 16 (the settings gate's clock inverted, explained by reading the unit,
  not proved) (run r23).
- Low-power implementation: the top is compared with release 1.1's in lockstep, not proved,
  because the equivalence tool passes no clock tick through the reset synchronizers; every
  unit below it is proved. The random stimulus never completes a report, so the report
  handshake with a full FIFO rests on the report unit's proof (run r23).
- Low-power implementation: its total power and IR drop rest on the fakeram model, whose
  clock-pin term the macro gates cut by 43.1 mW; only the logic part (12.45 mW) is independent
  of it. Clock insertion is about 60 ps longer than release 1.1's, which the top level must
  balance (integration notes). Sign-off's DRC draws (default and seeds 1 to 8) covered 286
  of its 496 windows with no judged marker, the others are unchecked (run r25); global
  route ends with 8 gcell edges one track over, and its gate-level runs take four times the
  speed grade's time in sign-off's simulator (run r23).
- The ECO stage pairs registers by name. A change that renames a register, moves logic across
  a register, or changes a port or a macro pin stops the stage rather than being patched.

## Building

Every result rebuilds from this checkout and the installed tools. A stage is redone when the
content of one of its inputs changes (hash stamps in `build/stamps/`), not its date:

| target | result |
|---|---|
| `make model` | model checks (bank map, 16-bit bound) and the cases in `tests/cases/` |
| `make synth` | `build/bsc/synth/bsc.v` and the cell count by unit |
| `make place`, `make cts`, `make route`, `make final` | the stages, each saved in `build/bsc/<stage>/` |
| `make groute` | global route alone after the tree, to judge a floorplan or tree change |
| `make signoff` | the whole flow to GDS, the ECO on it, the speed grade's and the low-power layouts, the sign-off command on all four (`SIGNOFF_FLAGS=--release` for the release bars, `SIGNOFF_JOBS` for its jobs), and the project's own scripts; `make signoff-base` stops after release 1.0 |
| `make drc-seeds`, `make drc-windows` | the sign-off DRC with seeds 1 to 4 (one target a draw, so `make -j` runs them side by side), and the windows that the draws covered together |
| `make worst-paths` | worst paths by unit and port group at SS and FF with a sign-off run's parasitics |
| `make ir` | the flow's static IR drop of the final layout, fed at the M7 pins and on the sign-off run's power when it is there, in `build/bsc/ir/` |
| `make handoff` | GDS, DEF, LEF abstract, Liberty at SS, TT and FF, netlist, SPEF, SDC that reads alone, pin order, the seven-metal script and the IR report, in `build/bsc/handoff/` |
| `make check-handoff-sdc`, `make check-views`, `make integration-figures`, `make icg-views-bad` | the hand-off SDC read back against the sign-off slacks (with the ICG views of `flow/icg_views.py`), the timing views against flat timing, the integration figures, the ICG view script on three bad inputs |
| `make picture` | `doc/bsc_layout.png`, scaled from the final stage's picture |
| `make mutant-proofs`, `make mutant-proofs-bad` | equivalence proofs of the sign-off's surviving mutants with the RTL, and the two bad mutants that must fail |
| `make eco-src`, `make eco` | release 1.1: the ECO patch applied to a copy of the sources, and the ECO on 1.0's routed database, in `build/eco1/` |
| `make eco-signoff`, `make eco-checks` | the sign-off command on `signoff/bsc_eco1.toml`, and the project's own scripts on the ECO layout |
| `make eco-handoff`, `make eco-views` | the hand-off views of the ECO layout, and its timing views against flat timing |
| `make eco-frozen`, `make eco-frozen-bad`, `make eco-picture` | the frozen table of the ECO configuration, its bad input, the ECO pictures in `doc/` |
| `make eco-worst-paths`, `make eco-integration-figures` | the port groups and the integration figures of the ECO layout |
| `make eco-drc-seeds`, `make eco-drc-windows`, `make eco-drc-windows-bad` | sign-off's DRC draws on the ECO layout (default and seeds 1 to 12), the windows of its changed area that they reached, and the four bad inputs of that count |
| `make g983-src`, `make g983-<target>` | the speed grade: release 1.1's source with `g983/g983.patch` in `build/g983/src`, and any target of the flow above on it in `build/g983/` (`g983-place`, `g983-final`) |
| `make g983-signoff`, `make g983-checks` | the sign-off command on `signoff/bsc_983.toml`, and the project's own scripts on the grade's layout, its unit proofs, the schedule check and the abstract pin comparison |
| `make g983-units`, `make g983-units-bad`, `make g983-even-distance` | the report link and estimate memory proved equal to release 1.1's at their ports, the registered take that must fail, the schedule check firing on an even write-back distance |
| `make g983-handoff`, `make g983-views`, `make g983-worst-paths`, `make g983-integration-figures`, `make g983-picture` | the grade's hand-off views, checked, its port groups, integration figures and picture |
| `make g983-lef-pins`, `make g983-lef-pins-bad` | the grade's abstract pins against release 1.1's, and the moved and renamed pins that must fail |
| `make lp-src`, `make lp-<target>` | the low-power implementation: release 1.1's source with `lp/lp.patch` in `build/lp/src`, and any target of the flow above on it in `build/lp/` (`lp-place`, `lp-final`) |
| `make lp-signoff`, `make lp-checks` | the sign-off command on `signoff/bsc_lp.toml`, and the project's own scripts on its layout: unit proofs, scan flush, four-state, equivalence, grid, layers, SLVT, floorplan and scan, abstract pins, power split, gate list, clock insertion and the macro clock check, each with its bad input |
| `make lp-units`, `make lp-units-bad` | the SRAM wrapper and every unit against release 1.1's at their ports, the top in lockstep, and the four variants that must be rejected |
| `make lp-power-split`, `make power-split-1.1` | the power split of a sign-off run (logic part at most 15.0 mW for the low-power run) |
| `make lp-gate-list`, `make lp-clock-insertion`, `make lp-macro-clock-bad` | every gate with its duty and toggle rate, insertion by clock and gate level, and the wrapper's macro clock check firing on macro gates tied open |
| `make -j 4 lp-drc-seeds`, `make lp-drc-windows` | sign-off's DRC draws on the low-power layout (seeds in `LP_DRC_SEEDS`, 1 to 4 unless set) and the windows they cover with the sign-off run's draw |
| `make lp-handoff`, `make lp-views`, `make lp-worst-paths`, `make lp-integration-figures`, `make lp-picture` | the low-power implementation's hand-off views, checked, its port groups, integration figures and picture |
| `make ci` | the landing check (the test command) |

`build/` may be a link to a folder under `/var/cache`. The test command is `make ci`, which
`.ci/run` calls. After the platform and the patched copies, it runs two streams side by side.
The first runs the sign-off command's lock, design, bench and coverage checks, the flow through
placement, the placed-design and floorplan checks, equivalence of the placed netlist with the
RTL, the scan shift and after-reset simulations, and the early sign-off run on the placed DEF,
then the design and bench checks of the ECO configuration on the patched copy and the speed
grade's lock, design and bench checks. The second runs the low-power implementation's lock,
design, bench and mutant checks, its flow through placement with the same placed and floorplan
checks, its early sign-off run, equivalence of its placed netlist, its unit proofs and the ICG
view script's bad inputs; its log is printed after the first stream's. Release 1.0's mutants
and the speed grade's mutants, flow, unit proofs and even-distance check run in `make signoff`
only, since their RTL no longer changes. Every CI run starts in an emptied build folder
(`/var/cache/bsc-ci`). A fresh clone of commit 50cfc99 with an empty `HOME` on 8 threads took
15 min 22 s (run r25); the same checks one after another took about 25 minutes.

The project needs the machine's `signoff` command, which is its sign-off; only SIGNOFF PASS
is signed off. The synthesis, layout, simulation and equivalence tools, their versions and
which one runs each step are listed in `tools/README.rst`. The layout flow is
OpenROAD-flow-scripts with the ASAP7 platform, made into seven metals at build time by
`flow/make_platform.py`.

## Contents

| folder | contents |
|---|---|
| `doc/` | the plan (specification, floorplan, clocking), the interface note, integration notes, the design review, the release notes |
| `rtl/` | the SystemVerilog RTL, one module per file |
| `model/` | the bit-exact reference model, its checks and the case generator |
| `tb/`, `tests/` | the testbench, its macro model, the cases and the bad inputs of the own checks |
| `constraints/` | the SDC for the functional and shift modes |
| `flow/` | floorplan, pins, grid, scan, clock tree, routing hooks and the own checks |
| `signoff/` | the sign-off configurations of release 1.0, the ECO, the speed grade and the low-power implementation, and the locked limits |
| `g983/` | the speed grade's RTL patch, its design description, the even-distance patch and its check |
| `lp/` | the low-power implementation's RTL patch, its design description and the clock gate's simulation model |
| `eco/` | the ECO patch of release 1.1 (RTL, bench, model and cases), its design description and the script that writes the patch |
| `runs/` | the run table and a record of each run that decided something |
| `tools/` | everything that names a particular tool |
