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

![Routed layout of the low-power implementation](doc/bsc_lp_layout.png)

The low-power layout of release 1.4, 305.10 x 152.55 um (run r26). Estimate banks 0 to 7 and
the tracker macros sit in row S along the south edge, row M lies above the middle band, and
every pin is on the north edge. Its 56 groups of spare cells are highlighted in
`doc/bsc_lp_spares.png`.

## Targets

Targets of the tape-out base, the low-power implementation (`signoff/bsc_lp.toml`), measured on
release 1.4's layout. The last column gives release 1.1's figures (run r18, unless it names
another run) where they differ.

| target | specification | measured | source | release 1.1 |
|---|---|---|---|---|
| core clock | 860.16 MHz, setup at SS, hold at SS and FF | setup +85.5 ps at SS, hold +5.7 ps (worst, FF), clock gating checks in both modes | r26, slack | setup +74.2 ps, hold +5.1 ps |
| control clock | 430.08 MHz, divided and synchronous | timed as a generated clock, no exception | r26, sdc | |
| uncertainty | 35 ps setup, 8 ps hold | 35 / 8 ps, 55 / 28 ps between the clocks | r26, sdc | |
| `s_*` budget 465 ps | setup at SS, hold at FF | inputs +179.7 / +11.3 ps, `s_ready` +386.9 / +108.0 ps | r26, worst paths | inputs +172.4 / +11.1 ps, `s_ready` +437.5 / +87.6 ps |
| `rpt_*` budget 580 ps | setup at SS, hold at FF | `rpt_ready` +175.2 / +32.8 ps, outputs +300.9 / +53.5 ps | r26, worst paths | `rpt_ready` +110.9 / +31.9 ps, outputs +273.4 / +51.7 ps |
| `beam_*` budget 630 ps | setup at SS, hold at FF | `beam_ready` +216.6 / +30.1 ps, outputs +204.7 / +65.7 ps | r26, worst paths | `beam_ready` +256.1 / +21.2 ps, outputs +227.8 / +68.2 ps |
| `ctrl_*` budget 1,050 ps | setup at SS, hold at FF | inputs +900.4 / +5.7 ps, outputs +950.2 / +56.6 ps | r26, worst paths | inputs +898.0 / +5.1 ps, outputs +982.2 / +54.6 ps |
| modes | functional and scan shift at 100 MHz | both timed at SS, TT and FF | r26, slack | |
| starting utilization | 52% | 53.0% routed by sign-off's cell area (8,192 um2 and the macros), within the floorplan check's 50 to 56% | r26 | 51.9% at the floorplan (r02), 53.9% routed |
| outline and pins | die at most 46,550 um2, release 1.1's pins | 305.10 x 152.55 um = 46,543 um2; abstract pins equal to release 1.1's in name, order, layer and shape | r26, r27, `make lp-lef-pins` | |
| SLVT share | at most 28% of cells | 5.2% of 52,014, spares apart | r26, `make lp-checks` | 3.9% |
| layers and grid | nothing above M7; M7 at most 25%, M6 at most 15% of tracks | M1 to M7 only, grid as release 1.0's | r26, `make lp-checks` | |
| static IR drop | at most 3% per rail, 1.5 mW per SRAM | 0.55% VDD, 0.57% VSS (estimate) | r26, ir | 1.11% VDD, 1.08% VSS |
| total power | `power_mw` at most 65.0 mW on the workload at TT | 56.42 mW, of which 44.0 mW rest on the SRAM model (estimate) | r26, power, goals | 107.8 mW |
| logic power | all but the 22 macros at most 15.0 mW | 12.40 mW, spares 0.00 mW | r26, `make lp-power-split` | 20.43 mW (r22) |
| clock insertion | the two clocks' flops within 15 ps at SS after routing | `core_clk` 277.3 ps, `ctrl_clk` 281.7 ps, 4.4 ps apart; gated flops 278.7 ps, free 275.4 ps | r26, `make lp-clock-insertion` | |
| measurement time | `measurement_cycles x engines <= 64,000` | 26,934 x 2 = 53,868 | r26, bench | |
| size | about 48,000 instances | 41,154 cells and 22 macros at synthesis, 52,014 routed, spares apart | r26, size | 47,673 cells and 22 macros at synthesis of the changed copy |
| spare cells | a spare of each kind within 25 um of wire of every function cell, every channel with its group | 56 groups of 15 cells (840, 104.5 um2, 0.23% of the core), worst 23.87 um placed and final, one group in each of the 15 channel fences | r26, `make lp-spare-check-placed lp-spare-check-final` | none |
| DRC, LVS, routing | no marker | 0 router violations, lvs passes, drc clean on five draws covering 237 of 496 windows | r26, r28 | drc clean on 13 draws, 312 of 496 windows |
| hand-off | views checked as release 1.0's | SDC read back within 0.29 ps of sign-off in both modes at SS, TT and FF; timing views within -1.2 to +6.6 ps of flat timing | r27, `make lp-handoff lp-views` | |
| function | release 1.1's at every port, cycle for cycle | every unit proved against 1.1's, the top compared in lockstep; bench 12 of 12 on RTL and netlists | r26, `make lp-units`, bench, gatesim | |

The layout and sign-off figures come from run r26 and the release run r27, a fresh clone of
commit 2c2dff6, which gave the same low-power DEF.The targets of the other implementations and
release 1.3's are in [Uzhhorod-BSC releases](doc/release.rst).

## Implementations

| implementation | configuration | release | last release run | layout picture |
|---|---|---|---|---|
| release 1.0 | `signoff/bsc.toml` | 1.0 (run r11) | r27, SIGNOFF PASS, final DEF unchanged | `doc/bsc_layout.png` |
| release 1.1, ECO 1 on 1.0 | `signoff/bsc_eco1.toml` | 1.1 (runs r17, r18) | r27, SIGNOFF PASS, final DEF unchanged | `doc/bsc_eco1_layout.png` |
| speed grade 983.04 MHz | `signoff/bsc_983.toml` | 1.2 (run r21) | r27, SIGNOFF PASS, final DEF unchanged | `doc/bsc_983_layout.png` |
| low-power, tape-out base | `signoff/bsc_lp.toml` | 1.3 (runs r24, r25); 1.4 with spare cells (run r27) | r27, SIGNOFF PASS; views checked | `doc/bsc_lp_layout.png`, `doc/bsc_lp_spares.png` |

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
- The chain-balance rule for a fix that stitches spare flops has no test until the first metal-only fix.
- `ctrl_irq` under a core reset alone is checked only where a run has an interrupt enabled.
- The ECO stage pairs registers by name and stops on a change that renames or moves one.

## Building and testing

`make ci` is the test command, and `.ci/run` calls it. `make signoff SIGNOFF_FLAGS=--release`
is the release run, which builds and signs off all four layouts with the release bars and runs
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
| `signoff/` | the sign-off configurations of release 1.0, the ECO, the speed grade and the low-power implementation, and the locked limits |
| `g983/` | the speed grade's RTL patch, its design description, the even-distance patch and its check |
| `lp/` | the low-power implementation's RTL patch, its design description and the clock gate's simulation model |
| `eco/` | the ECO patch of release 1.1 (RTL, bench, model and cases), its design description and the script that writes the patch |
| `runs/` | the run table and a record of each run that decided something |
| `tools/` | everything that names a particular tool |
