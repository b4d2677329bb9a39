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
own with the same die, pins and registers. Release 1.4, the low-power implementation with spare cells, was the tape-out base, and release
1.5 changed it in metal alone (ECO 2): the control port takes a waiting write and a waiting read
in turn, and `ID` reads version 3. Release 1.6 is the delivered design. It mends five function
faults of release 1.5 (a strong path's sidelobe taken as its first path, the next repetition's
intake held by a held beam command, a twiddle write answered SLVERR after the memory took it,
control readys high in a core reset, and `TRP_CFG0` taking comb 4 with 6 symbols), and is laid
out again with the low-power flow, floorplan, pins and spare cells, since the mends add flops
that no metal change could carry.

![Routed layout of release 1.6](doc/bsc_r16_layout.png)

The layout of release 1.6, 305.10 x 152.55 um (run r31). Estimate banks 0 to 7 and the tracker
macros sit in row S along the south edge, row M lies above the middle band, and every pin is on
the north edge. Its 56 groups of spare cells are highlighted in `doc/bsc_r16_spares.png`.

## Targets

Targets of the delivered design, release 1.6 (`signoff/bsc_r16.toml`, which includes the
low-power limits), measured on its layout in run r31 (final DEF 3c9212a0..., with the ctrl_clk
trim). The last column gives release 1.5's figures (runs r29 and r30) where they differ.

| target | specification | measured | source | release 1.5 |
|---|---|---|---|---|
| core clock | 860.16 MHz, setup at SS, hold at SS and FF | setup +90.1 ps at SS, hold +6.5 ps (worst, FF), clock gating checks in both modes | r31, slack | +85.5 / +5.8 ps |
| control clock | 430.08 MHz, divided and synchronous | timed as a generated clock, no exception | r31, sdc | |
| uncertainty | 35 ps setup, 8 ps hold | 35 / 8 ps, 55 / 28 ps between the clocks | r31, sdc | |
| `s_*` budget 465 ps | setup at SS, hold at FF | inputs +143.8 / +35.4 ps, `s_ready` +317.5 / +112.1 ps | r31, worst paths | |
| `rpt_*` budget 580 ps | setup at SS, hold at FF | `rpt_ready` +148.8 / +42.1 ps, outputs +304.2 / +41.6 ps | r31, worst paths | |
| `beam_*` budget 630 ps | setup at SS, hold at FF | `beam_ready` +277.3 / +18.7 ps, outputs +215.4 / +58.0 ps | r31, worst paths | |
| `ctrl_*` budget 1,050 ps | setup at SS, hold at FF | inputs +893.2 / +7.7 ps, outputs +982.7 / +56.9 ps | r31, worst paths | |
| modes | functional and scan shift at 100 MHz | both timed at SS, TT and FF | r31, slack | |
| outline and pins | die at most 46,550 um2, release 1.1's pins | 305.10 x 152.55 um = 46,543 um2; abstract pins equal to release 1.4's (297 in name, order, direction, layer and shape) | r31, `make r16-lef-pins` | |
| SLVT share | at most 28% of cells | 4.4% of 53,182, spares apart | r31, `make r16-checks` | 5.2% |
| layers and grid | nothing above M7; M7 at most 25%, M6 at most 15% of tracks | M1 to M7 only; M7 9.5%, M6 9.0% | r31, `make r16-checks` | |
| static IR drop | at most 3% per rail, 1.5 mW per SRAM | 0.36% VDD, 0.32% VSS (estimate) | r31, ir | 0.55% / 0.57% |
| total power | `power_mw` at most 65.0 mW on the workload at TT | 56.72 mW (estimate, SRAM model) | r31, power, goals | 56.42 mW |
| logic power | all but the 22 macros at most 15.0 mW | 12.65 mW, the 840 spares 0.00 mW | r31, `make r16-power-split` | 12.40 mW |
| clock insertion | the two clocks' flops within 15 ps at SS after routing | `core_clk` 265.8 ps, `ctrl_clk` 270.0 ps, 4.2 ps apart | r31, `make r16-clock-insertion` | 277.3 / 281.8 ps, 4.5 ps apart |
| measurement time | `measurement_cycles x engines <= 64,000` | 26,986 x 2 = 53,972 | r31, bench | 26,934 x 2 = 53,868 |
| size | about 48,000 instances | 42,078 cells and 22 macros at synthesis, 53,182 routed, spares apart | r31, size | 41,086 at synthesis, 52,014 routed |
| spare cells | 56 groups, every function cell within 25 um of a spare of each kind | 840 unused; worst distance 24.03 um | r31, `make r16-spare-check-final` | 8 of 840 used |
| scan | 8 chains, flush passes | 1,533 to 1,534 flops in the core chains, 267 in chain 7; flush passes | r31, `make r16-checks`, scan flush | 1,484 to 1,485 |
| DRC, LVS, routing | no marker | 0 router violations, lvs passes, drc clean on sign-off's draw of 100 windows | r31 | 15 draws |
| function | release 1.5's with the five mends | bench 12 of 12 runs with the five new tests, on RTL and netlists; each new test fails on release 1.5's RTL; coverage 99.5% of lines, 98.7% of branches; mutants within the bar (survivors 7, 16, 107) | r31, bench, gatesim, equiv, rtl, coverage, mutants | |

The figures come from run r31 ([record](runs/r31-release-1.6.rst)). The targets of the other
implementations and of release 1.5 are in [Uzhhorod-BSC releases](doc/release.rst).

## Implementations

| implementation | configuration | release | last release run | layout picture |
|---|---|---|---|---|
| release 1.0 | `signoff/bsc.toml` | 1.0 (run r11) | r30, SIGNOFF PASS, final DEF unchanged | `doc/bsc_layout.png` |
| release 1.1, ECO 1 on 1.0 | `signoff/bsc_eco1.toml` | 1.1 (runs r17, r18) | r30, SIGNOFF PASS, final DEF unchanged | `doc/bsc_eco1_layout.png` |
| speed grade 983.04 MHz | `signoff/bsc_983.toml` | 1.2 (run r21) | r30, SIGNOFF PASS, final DEF unchanged | `doc/bsc_983_layout.png` |
| low-power, tape-out base of 1.5 | `signoff/bsc_lp.toml` | 1.3 (runs r24, r25); 1.4 with spare cells (run r27) | r30, SIGNOFF PASS; final DEF rebuilt unchanged in r31 | `doc/bsc_lp_layout.png`, `doc/bsc_lp_spares.png` |
| release 1.5, ECO 2 on 1.4 (metal only) | `signoff/bsc_eco2.toml` | 1.5 (runs r29, r30) | r30, SIGNOFF PASS; its layout targets run at commit 2006718 | `doc/bsc_eco2_layout.png`, `doc/bsc_eco2_change.png` |
| release 1.6, the delivered design | `signoff/bsc_r16.toml` | 1.6 (run r31) | r31, SIGNOFF PASS with the release bars (29 checks), own scripts pass | `doc/bsc_r16_layout.png`, `doc/bsc_r16_spares.png` |

ECO 2's synthesis, net list, route, sign-off, checks and hand-off targets were taken out of the
Makefile when release 1.6 got a layout of its own. Its scripts and `signoff/bsc_eco2.toml` stay
in the tree, and they run at commit 2006718 (`make eco2-signoff` there).

## Open items

The full text of each item is in [Uzhhorod-BSC releases, section "Open items"](doc/release.rst).

- CI runs release 1.6's coverage and mutants on every landing, but a fresh clone took 57 min 39 s on a machine shared with a layout and check run (run r31), against the aim of about 20 minutes. Most of it is the simulator's compile of the grown bench, once each for the bench, coverage and mutants.
- Release 1.6's first-path rule reports no path more than 9 dB below the peak, can take sidelobes of several strong paths that add up, can stop its climb a bin early at a dip, and merges paths closer than a main lobe.
- Release 1.6's `s_ready` bound holds by 7 to 9 cycles when a beam command is held (run r31); a core reset with both waiting records full, a report drop for a waiting record's report and one engine are not tested.
- A core reset is seen two core cycles later than in release 1.5 at every core port, and the control readys are low in the two core cycles before the core flag falls.
- `ID` still reads version 3 in release 1.6, so software cannot tell it from release 1.5 by `ID`.
- The twiddle write mend relies on the register file deciding on a control edge and the twiddle memory's reset trailing the core flag by a cycle; a cut tracker write is argued, not tested.
- Release 1.6's ctrl_clk delay chain is trimmed on the routed database (three buffers on SLVT); the chain itself is still sized on placement estimates.
- DRC runs on samples of 100 of the 496 windows; only sign-off's default draw ran on release 1.6's layout.
- The SRAM macro has a typical-only Liberty view, so its paths, the power and the IR drop are estimates.
- The IR figure holds only if the top level ties all 26 M7 straps of each rail along the strap.
- Glitch power is left out.
- The netlist equivalence proofs compare at ports and macro pins, not register by register.
- Mutant survivor 107 (bank 7's `rd_pending` reset to 1) is unproven, 16 is explained by reading, and 7 is the slave's `kept_addr` mutant proved equivalent in run r13.
- Global route ends with 9 gcell edges one track over the derated capacity on release 1.6's layout (run r31).
- Release 1.6's clock insertion at SS differs from release 1.4's (core_clk about 29 ps earlier in flat timing), which the top level must balance to.
- `ctrl_irq` under a core reset alone is checked only where a run has an interrupt enabled.

## Building and testing

`make ci` is the test command, and `.ci/run` calls it. `make signoff SIGNOFF_FLAGS=--release`
is the release run, which builds and signs off all five layouts with the release bars and runs
the project's own checks on each. `build/` may be a link to a folder under `/var/cache`.
CI runs the function groups of release 1.6 with coverage and mutants on every landing; its time
is an open item above.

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
| `signoff/` | the sign-off configurations of release 1.0, ECO 1, the speed grade, the low-power implementation, ECO 2 and release 1.6, and the locked limits |
| `g983/` | the speed grade's RTL patch, its design description, the even-distance patch and its check |
| `lp/` | the low-power implementation's RTL patch, its design description and the clock gate's simulation model |
| `eco/` | the patches of ECO 1 (release 1.1) and ECO 2 (release 1.5, with its net list of spare connections), their design descriptions and the scripts that write the patches |
| `r16/` | release 1.6's RTL, bench, model and cases patch, its design description and the script that writes the patch |
| `runs/` | the run table and a record of each run that decided something |
| `tools/` | everything that names a particular tool |
