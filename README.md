# Uzhhorod-BSC

Uzhhorod-BSC is the PRS receive-beam sweep and selection controller of an FR2 handset modem.
It builds a 4,096-tone channel estimate for each of the active panel's two polarization
streams from the FFT's resource elements, turns it into a delay profile with two radix-2
butterfly engines and finds the first path. A hysteresis best-beam decision keeps a table of
16 TRPs by 64 receive beams, and the block sends beam commands to the RF controller and reports
to the positioning engine. Release 1.0 is one flat block of about 47,600 cells and 22
`fakeram_256x64` macros on ASAP7 cut to seven metals (M1 to M7), at 860.16 MHz. Release 1.1 adds an interrupt
when a TRP's best beam changes (`BEST_CHANGED` at 0x0038, `IRQ_STATUS` bit 5, `ID` version 2),
as a functional ECO on release 1.0's routed database. The speed grade (983.04 MHz) and the
low-power implementation (860.16 MHz with clock gates) run that function on layouts of their
own with the same die, pins and registers. The low-power implementation is the tape-out base.
Release 1.5 is made on it in metal alone (ECO 2): the control port takes a waiting write and a
waiting read in turn, and `ID` reads version 3. Every cell stays where it is, spare cells take
the new logic, and the shapes on V5 to M7 are release 1.4's.

![Routed layout of the low-power implementation](doc/bsc_lp_layout.png)

The low-power layout of release 1.4, 305.10 x 152.55 um (run r26). Estimate banks 0 to 7 and
the tracker macros sit in row S along the south edge, row M lies above the middle band, and
every pin is on the north edge. Its 56 groups of spare cells are highlighted in
`doc/bsc_lp_spares.png`, and ECO 2's used spares and changed nets in `doc/bsc_eco2_change.png`.

## Targets

Targets of the tape-out product, release 1.5 (`signoff/bsc_eco2.toml`, which includes the
low-power limits), measured on the ECO 2 layout in run r29; release run r30 rebuilt the same
final DEF and signed it off again. The last column gives release 1.4's figures (run r26) where
they differ.

| target | specification | measured | source | release 1.4 |
|---|---|---|---|---|
| core clock | 860.16 MHz, setup at SS, hold at SS and FF | setup +85.5 ps at SS, hold +5.8 ps (worst, FF), clock gating checks in both modes | r29, slack | hold +5.7 ps |
| control clock | 430.08 MHz, divided and synchronous | timed as a generated clock, no exception | r29, sdc | |
| uncertainty | 35 ps setup, 8 ps hold | 35 / 8 ps, 55 / 28 ps between the clocks | r29, sdc | |
| `s_*` budget 465 ps | setup at SS, hold at FF | inputs +179.7 / +11.3 ps, `s_ready` +386.9 / +108.0 ps | r29, worst paths | |
| `rpt_*` budget 580 ps | setup at SS, hold at FF | `rpt_ready` +175.2 / +32.8 ps, outputs +300.9 / +53.5 ps | r29, worst paths | |
| `beam_*` budget 630 ps | setup at SS, hold at FF | `beam_ready` +216.6 / +30.1 ps, outputs +204.7 / +65.7 ps | r29, worst paths | |
| `ctrl_*` budget 1,050 ps | setup at SS, hold at FF | inputs +819.7 / +5.8 ps, outputs +950.6 / +56.6 ps | r29, worst paths | inputs +900.4 / +5.7 ps, outputs +950.2 ps |
| modes | functional and scan shift at 100 MHz | both timed at SS, TT and FF | r29, slack | |
| metal-only change | no cell added, removed, moved or resized; V5, M6, V6 and M7 as release 1.4's | 0 / 0 / 0 / 0; 21 nets rerouted, all of them nets whose pins changed; V5 to M7 equal shape by shape | r29, frozen, goals, `make eco2-layers` | |
| outline and pins | die at most 46,550 um2, release 1.1's pins | 305.10 x 152.55 um = 46,543 um2; pins as release 1.4's | r29, frozen | |
| SLVT share | at most 28% of cells | 5.2% of 52,014, spares apart | r29, `make eco2-checks` | |
| layers and grid | nothing above M7; M7 at most 25%, M6 at most 15% of tracks | M1 to M7 only, grid as release 1.0's | r29, `make eco2-checks` | |
| static IR drop | at most 3% per rail, 1.5 mW per SRAM | 0.55% VDD, 0.57% VSS (estimate) | r29, ir | |
| total power | `power_mw` at most 65.0 mW on the workload at TT | 56.42 mW (estimate, SRAM model) | r29, power, goals | |
| logic power | all but the 22 macros at most 15.0 mW | 12.40 mW with the 8 used spares counted as function cells, the 832 unused 0.00 mW | r30, `make eco2-power-split` | |
| clock insertion | the two clocks' flops within 15 ps at SS after routing | `core_clk` 277.3 ps, `ctrl_clk` 281.8 ps, 4.5 ps apart | r29, `make eco2-clock-insertion` | `ctrl_clk` 281.7 ps, 4.4 ps apart |
| measurement time | `measurement_cycles x engines <= 64,000` | 26,934 x 2 = 53,868 | r29, bench | |
| size | about 48,000 instances | 41,086 cells and 22 macros at synthesis of the patched copy, 52,014 routed, spares apart | r29, size | 41,154 at synthesis |
| spare cells | every unused spare as in release 1.4; the distance figure reported | 8 of 840 used (groups 7, 8 and 52); worst distance to an unused spare 43.98 um (reported, not held) | r29, `make eco2-spare-check` | none used, worst 23.87 um |
| scan | 8 chains, each at its base length plus its stitched spares | 1,484 to 1,485 in the core chains, 267 in chain 7 (266 + `spare_8_dff0`); flush passes | r29, `make eco2-check-floorplan`, scan flush | 266 in chain 7 |
| DRC, LVS, routing | no marker | 0 router violations, lvs passes, drc clean on 15 draws, which cover all 18 windows that hold a changed shape | r29 | |
| function | release 1.4's, with the control port's alternation and `ID` version 3 | bench 12 of 12 runs (with the six ECO 2 cases) on RTL and netlists; final netlist equal to the patched RTL's synthesis | r29, bench, gatesim, equiv, rtl | write first at every meeting, `ID` version 2 |

The figures come from run r29 on the ECO 2 layout and from run r26 for release 1.4. Release run
r30, a fresh clone of commit 5b484be, gave the same five final DEFs; ECO 2's sign-off there
passed at commit a5bc88f, which builds its patched copy first (Uzhhorod-BSC releases, section
"Release 1.5"). The targets of the other implementations and
release 1.3's are in [Uzhhorod-BSC releases](doc/release.rst).

## Implementations

| implementation | configuration | release | last release run | layout picture |
|---|---|---|---|---|
| release 1.0 | `signoff/bsc.toml` | 1.0 (run r11) | r30, SIGNOFF PASS, final DEF unchanged | `doc/bsc_layout.png` |
| release 1.1, ECO 1 on 1.0 | `signoff/bsc_eco1.toml` | 1.1 (runs r17, r18) | r30, SIGNOFF PASS, final DEF unchanged | `doc/bsc_eco1_layout.png` |
| speed grade 983.04 MHz | `signoff/bsc_983.toml` | 1.2 (run r21) | r30, SIGNOFF PASS, final DEF unchanged | `doc/bsc_983_layout.png` |
| low-power, tape-out base | `signoff/bsc_lp.toml` | 1.3 (runs r24, r25); 1.4 with spare cells (run r27) | r30, SIGNOFF PASS, final DEF unchanged; views checked in r27 | `doc/bsc_lp_layout.png`, `doc/bsc_lp_spares.png` |
| release 1.5, ECO 2 on 1.4 (metal only) | `signoff/bsc_eco2.toml` | 1.5 (runs r29, r30) | r30, SIGNOFF PASS after the prerequisite fix; views checked | `doc/bsc_eco2_layout.png`, `doc/bsc_eco2_change.png` |

## Open items

The full text of each item is in [Uzhhorod-BSC releases, section "Open items"](doc/release.rst).

- DRC runs on samples of 100 of the 496 windows; five draws cover 237 of them on release 1.4's layout (run r28).
- The SRAM macro has a typical-only Liberty view, so its paths, the power and the IR drop are estimates.
- The IR figure holds only if the top level ties all 26 M7 straps of each rail along the strap.
- Glitch power is left out.
- The netlist equivalence proofs compare at ports and macro pins, not register by register.
- Mutant survivor 107 (bank 7's `rd_pending` reset to 1) is unproven, and `tb/pending` explains the others.
- Global route ends with 7 gcell edges one track over the derated capacity (run r26).
- The low-power top is compared with release 1.1's in lockstep, not proved.
- Clock insertion is about 40 ps longer than release 1.1's, which the top level must balance.
- Release run r30 signed off ECO 2 in its clone after a prerequisite fix, not in a second fresh clone.
- The equivalence checker gives no answer on ECO 2's final netlist against the patched RTL directly; the proof is made in two checker runs (RTL to its synthesis, then the final netlist to that synthesis).
- With ECO 2's spares used, 1,790 function cells lie over 25 um from an unused spare of some kind (worst 43.98 um).
- `ctrl_irq` under a core reset alone is checked only where a run has an interrupt enabled.
- The ECO stage pairs registers by name and stops on a change that renames or moves one.

## Building and testing

`make ci` is the test command, and `.ci/run` calls it. `make signoff SIGNOFF_FLAGS=--release`
is the release run, which builds and signs off all five layouts with the release bars and runs
the project's own checks on each. `build/` may be a link to a folder under `/var/cache`.

The project needs the machine's `signoff` command, which is its sign-off. Only SIGNOFF PASS is
signed off. The make targets and the contents of CI are in
[Uzhhorod-BSC building and testing](doc/build.rst). The synthesis, layout, simulation and
equivalence tools, their versions and the step that each runs are listed in
[`tools/`](tools/README.rst).

## Contents

| folder | contents |
|---|---|
| `doc/` | the plan (specification, floorplan, clocking), the interface note, integration notes, the design review, the release notes, building and testing |
| `rtl/` | the SystemVerilog RTL, one module per file |
| `model/` | the bit-exact reference model, its checks and the case generator |
| `tb/`, `tests/` | the testbench, its macro model, the cases and the bad inputs of the own checks |
| `constraints/` | the SDC for the functional and shift modes |
| `flow/` | floorplan, pins, grid, scan, clock tree, routing hooks and the own checks |
| `signoff/` | the sign-off configurations of release 1.0, ECO 1, the speed grade, the low-power implementation and ECO 2, and the locked limits |
| `g983/` | the speed grade's RTL patch, its design description, the even-distance patch and its check |
| `lp/` | the low-power implementation's RTL patch, its design description and the clock gate's simulation model |
| `eco/` | the patches of ECO 1 (release 1.1) and ECO 2 (release 1.5, with its net list of spare connections), their design descriptions and the scripts that write the patches |
| `runs/` | the run table and a record of each run that decided something |
| `tools/` | everything that names a particular tool |
