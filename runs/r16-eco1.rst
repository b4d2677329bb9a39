r16: ECO 1 on the routed database of release 1.0
=================================================

The best-beam change interrupt of release 1.1 (``BEST_CHANGED`` at 0x0038, ``IRQ_STATUS`` and
``IRQ_ENABLE`` bit 5, ``ID`` version 2; Uzhhorod-BSC interface, section "Register map") went
into the routed database of release 1.0 as a functional ECO. The RTL, bench and model changes
are ``eco/eco1.patch``, applied by ``make eco-src`` to a copy under ``build/eco1/src``; the
RTL of release 1.0 stays as it is, and ``make final`` still builds the 1.0 database from it.
The layout was built in ``/work/main`` at commit 4b7fc45 (the bench and model of the patch
landed after it and change no netlist), on 6 threads.

How the ECO stage works
-----------------------

``make eco`` runs four steps after the 1.0 route stage:

.. list-table::
   :header-rows: 1

   * - step
     - what it does
     - wall time
   * - ``eco-synth``
     - the changed copy through the project's synthesis script
     - 5 s
   * - ``eco-diff`` (``flow/eco_diff.py``)
     - the registers whose next state changed, and the netlist patch
     - 1 min 53 s
   * - ``eco-route`` (``flow/eco.tcl``)
     - the patch on ``5_route.odb``, placement, scan and clock, repair, incremental routing, fill
     - 38 s
   * - ``eco-final``
     - the flow's final stage, the extracted timing report and the pictures
     - 3 min 50 s

The query pairs registers, output ports and macro input pins of the routed 1.0 netlist and
the changed synthesis by name and writes both as combinational BLIF, cut at the registers.
ABC's fraig on their multi-output miter proved 12,381 of the 12,399 pairs equal. The other 18
differ, 6 shown by bit-parallel simulation and 12 by a SAT counterexample from z3, none
undecided:

- ``u_regs.ctl_rdata[15:0]``: the read data of 0x0038, bit 5 of ``IRQ_STATUS`` and
  ``IRQ_ENABLE``, and the version in ``ID``;
- ``u_regs.ctl_err``: 0x0038 no longer answers SLVERR;
- ``u_regs.irq``: bit 5 enters the interrupt.

The 18 new registers are ``u_regs.best_changed[15:0]``, ``u_regs.irq_status[5]`` and
``u_regs.irq_enable[5]``. The tracker's ``best_change`` is combinational, so no tracker
register changed. Each new cone comes from the changed synthesis, and each of its nets that
a net of the 1.0 database carries too, proved by structure or by z3, is taken from the
database instead. A database net is taken only if it arrives no later than the net it stands
for, by a delay model of 20 ps per gate and 4 ps per load; without that rule, the first
layout reused a late decode of the 1.0 read mux and missed setup by 286.8 ps. The patch holds
601 gates (7 of them inverters of a database net) and taps 799 nets of the database. The
sweep then removed the 428 gates of the old cones of the 18 changed registers that drove
nothing any more. Every other register's cone kept its gates.

Placement, scan and clock
-------------------------

Every cell of the database was set FIRM, and the new cells, started at the mean place of the
placed cells on their nets, were legalized into free sites. ``eco: 0 cells of the routed
database moved``. Each new register became an ``SDFHx1`` just before its nearest scan flop
on the shortest core chain, with that flop's scan enable, and took the nearest
``core_clk`` leaf buffer. The chains grew from 1,482 to 1,484 or 1,485 flops (chain 7 on
``ctrl_clk`` keeps 266); the chain file in ``build/eco1/final/scan_chains.txt`` carries the
new order. A first version put all 18 on the two nearest chains (1,482 to 1,495 flops), which
the floorplan check failed, since it holds the core chains within one flop of each other.

Repair and routing
------------------

Repair ran twice on the touched nets alone, every other net and cell marked dont_touch:
once on placement parasitics, and once more on the global routes, since the first pass
missed the detours of the new wires (it left +62.4 ps, then +61.8 ps at SS in the extracted
timing). Each pass repairs slew, then setup with a margin of 80 ps, so that the 1.0 paths
through tapped nets keep the release's +73.8 ps, then hold with 5 and 10 ps of margin. A net
of the database under 120 ps of setup slack that a new cone taps took its new loads behind a
buffer at its driver (111 nets); the setup repair took 99 of those buffers out again where
timing allowed. Before that rule, the path from ``u_est_mem.rd_data[1]`` into
``u_detect.square[28]`` lost 11 ps to the new stub on its net.

The ECO added 751 cells, fillers aside:

.. list-table::
   :header-rows: 1

   * - cells
     - count
     - why
   * - cone gates (``eco1_cell_*``, ``eco1_inv_*``)
     - 599
     - the new next-state cones; 2 of the 601 were taken out by the setup repair
   * - new registers
     - 18
     - ``best_changed[15:0]``, ``irq_status[5]``, ``irq_enable[5]``, as scan flops
   * - tap buffers (``eco1_tap_*``)
     - 12
     - the new loads of critical database nets, those that the setup repair kept
   * - setup buffers (``rebuffer*``)
     - 106
     - the repair on the new cones
   * - slew and hold buffers
     - 8 and 8
     - the repair on the new cones and scan links

Sign-off counts 751 added, 428 removed, 0 resized and 0 moved cells. The incremental global
route of the changed nets ended with an overflow of 102 tracks before its own reroute of the
nets around the congestion; that reroute also took the detailed wires off 201 nets whose
pins did not change, so sign-off counts 2,781 nets rerouted (run r17) rather than the 1,530
nets whose pins changed. Detailed routing ended with no violation. The new cells sit along the west edge
of estimate bank 12 and south of it (``doc/bsc_eco1_cells.png``), near the read mux of
``u_regs`` and next to the gcell column whose 7 edges stayed over capacity in release 1.0.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (r11)
     - ECO 1 (this run)
   * - setup slack, worst (func, SS)
     - +73.8 ps
     - +74.2 ps
   * - hold slack, worst (func, FF)
     - +5.1 ps
     - +5.1 ps
   * - components in the DEF, fillers aside
     - 62,420
     - 62,743 (+751, -428)
   * - scan chains
     - 7 x 1,482 to 1,483, 266
     - 1,484 to 1,485, 266
   * - SLVT share
     - 3.9%
     - 3.9%

The timing comes from ``flow/report_layout.tcl`` on the final ECO layout with extracted
parasitics (``build/eco1/final/timing.rpt``); sign-off's own figures are those of the record run
below. The project's own scripts passed on this layout (``make eco-checks``): the scan flush
through all 8 chains at their new lengths (1,549 cycles), the four-state check after reset on
the changed RTL and on the ECO netlist, equivalence of the ECO netlist with the changed RTL
(EQUIVALENT, proof checked, registers free, ``scan_en`` at 0), grid share, layers,
SLVT share and the floorplan check. ``make eco-frozen-bad`` leaves one removed cell out of
its list, and the frozen table check fails as it should.

What failed on the way
----------------------

- Random simulation alone, as the first query, found 3 of the 18 changed registers: reads
  of 0x0038 are too rare in random stimulus. It was replaced by the ABC proof.
- Structural hashing pairs few cones across two syntheses: the synthesis restructures every
  unit when any RTL changes, so 90% of the registers differ in structure. ABC does the pairing.
- The first layouts missed setup by 286.8 ps, then kept +62.4 and +61.8 ps (arrival rule,
  tap buffers and the second repair, above).
- The sign-off grid check failed on 1,210,830 filler supply pins: the repair's dont_touch
  covered VDD and VSS, so ``global_connect`` skipped the new fillers. dont_touch is now
  cleared after the repair and ``global_connect`` runs after the fill.
- The first chain file lost the escapes of the database names, and the floorplan check
  failed it.

Record run
----------

``signoff run signoff/bsc_eco1.toml --record -j 8`` on this layout, after the bench and model
of the patch landed, took 22 min 50 s: 27 checks passed, among them bench, coverage, mutants
(28 of 30 and 19 of 20, the same survivors as release 1.0), gatesim, frozen (428 removed cells
and 18 new clock sinks allowed, as listed), equiv, rtl, slack, drc and goals. Power and IR
failed to run: the workload named in the configuration (``test=workload``) no longer matched
the bench run, which the patch's design description now calls ``test=workload,cases=cases``.
With the name mended, ``--record --only power,ir`` added their figures. Sign-off's lines are in
``runs/excerpts/r16-signoff.txt``, the ECO stage's own lines in
``runs/excerpts/r16-eco-stage.txt`` and those of the own scripts in
``runs/excerpts/r16-own-checks.txt``.
