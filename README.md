# Uzhhorod-BSC

Uzhhorod-BSC is the PRS receive-beam sweep and selection controller of an FR2 handset modem.
It takes the FFT's resource elements of the active panel's two polarization streams, builds
a 4,096-tone channel estimate per stream, transforms it into a delay profile with two radix-2
butterfly engines, finds the first path, keeps a table of 16 TRPs by 64 receive beams with a
hysteresis best-beam decision, and sends beam commands to the RF controller and reports to
the positioning engine. It is one flat block of 47,500 cells and 22 `fakeram_256x64` macros
on ASAP7 cut to seven metals (M1 to M7), at 860.16 MHz.

![Routed layout](doc/bsc_layout.png)

The routed block, 305.10 x 152.55 um, from `make final` at commit d777e73 (run r05): row S
(estimate banks 0 to 7 and the tracker macros) along the south edge, row M above the middle
band, and every pin on the north edge.

## Targets

Figures come from the sign-off run r05 (`signoff run signoff/bsc.toml`) on the layout of
commit d777e73, unless the row names another run. The runs are recorded in `runs/`.

| target | specification | measured | source |
|---|---|---|---|
| core clock | 860.16 MHz, setup at SS, hold at SS and FF | setup +84.5 ps at SS, hold +6.1 ps (worst, FF) | r05, slack |
| control clock | 430.08 MHz, divided and synchronous | timed as a generated clock, no exception | r05, sdc |
| uncertainty | 35 ps setup, 8 ps hold | 35 / 8 ps, 55 / 28 ps between the clocks | r05, sdc |
| port budgets | 465 / 580 / 630 / 1,050 ps | every port register within 9.6 ps of the mean arrival | r05, clocks |
| modes | functional and scan shift at 100 MHz | both timed at SS, TT and FF | r05, slack |
| starting utilization | 52% | 51.9% at the floorplan, 54% routed | r02, r05 |
| SLVT share | at most 28% of cells | 4.1% | r05, `make checks` |
| layers | nothing above M7 | DEF and GDS on M1 to M7 only | r05, `make checks` |
| power grid | M7 at most 25%, M6 at most 15% of tracks | M7 9.5%, M6 9.0% | r05, `make checks` |
| static IR drop | at most 3% per rail, 1.5 mW per SRAM | 1.12% VDD, 1.09% VSS (estimate: SRAM power as stated) | r05, ir |
| measurement time | `measurement_cycles x engines <= 64,000` | 26,934 x 2 = 53,868 | r05, bench |
| size | about 48,000 instances | 47,567 cells and 22 macros at synthesis | r05, size |
| DRC, LVS, routing | no marker | 0 router violations, drc and lvs pass | r05 |

## Status

The block is signed off: run r05 gave SIGNOFF PASS on the seven-metal stack, and the
project's own scripts (scan flush, X check after reset, equivalence of the final netlist,
grid share, layers, SLVT share, floorplan) passed on the same layout. The RTL is frozen at
commit e3f011e with a core of 300.78 x 148.23 um and a die of 305.10 x 152.55 um.

Known limits of these figures: the SRAM has a typical-only Liberty and no power model
beyond the stated 1.5 mW, so paths through it and the IR drop are estimates. Three mutants
survive, each argued in `runs/r03-mutants.rst` to change nothing a port can show.

## Building

Every result rebuilds from this checkout and the installed tools. A stage is redone when the
content of one of its inputs changes (hash stamps in `build/stamps/`), not its date:

| target | result |
|---|---|
| `make model` | model checks (bank map, 16-bit bound) and the cases in `tests/cases/` |
| `make synth` | `build/bsc/synth/bsc.v` and the cell count by unit |
| `make place`, `make cts`, `make route`, `make final` | the stages, each saved in `build/bsc/<stage>/` |
| `make signoff` | the whole flow to GDS, the sign-off command, and the project's own scripts |
| `make ir` | the flow's static IR drop of the final layout, fed at the M7 pins and on the sign-off run's power when it is there, in `build/bsc/ir/` |
| `make handoff` | GDS, DEF, LEF abstract, Liberty at SS, TT and FF, netlist, SPEF, SDC, pin order, the seven-metal script and the IR report, in `build/bsc/handoff/` |
| `make ci` | the landing check (the test command) |

`build/` may be a link to a folder under `/var/cache`. The test command is `make ci`, which
`.ci/run` calls. It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the flow through placement, the placed-design and floorplan checks, equivalence of
the placed netlist with the RTL, the scan shift and after-reset simulations, and the early
sign-off run on the placed DEF.

The project needs the machine's `signoff` command, which is its sign-off; only SIGNOFF PASS
is signed off. The synthesis, layout, simulation and equivalence tools, their versions and
which one runs each step are listed in `tools/README.rst`. The layout flow is
OpenROAD-flow-scripts with the ASAP7 platform, made into seven metals at build time by
`flow/make_platform.py`.

## Contents

| folder | contents |
|---|---|
| `doc/` | the plan (specification, floorplan, clocking), the interface note, integration notes, the design review |
| `rtl/` | the SystemVerilog RTL, one module per file |
| `model/` | the bit-exact reference model, its checks and the case generator |
| `tb/`, `tests/` | the testbench, its macro model, the cases and the bad inputs of the own checks |
| `constraints/` | the SDC for the functional and shift modes |
| `flow/` | floorplan, pins, grid, scan, clock tree, routing hooks and the own checks |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `runs/` | the run table and a record of each run that decided something |
| `tools/` | everything that names a particular tool |
