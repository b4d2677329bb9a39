Uzhhorod-BSC releases
=====================

Open items
----------

These items are open for the implementations that are handed off. Each is either not checked
or rests on an estimate.

- DRC: sign-off's deck runs on a sample of 100 of the die's 496 windows. The default draw and
  seeds 1 to 12 covered 308 windows together on release 1.0's layout, all clean (run r15;
  236 with seeds 1 to 4 in run r10), and 312 on the ECO layout, all clean (run r18). Of the
  205 windows that hold an ECO cell, a removed cell or a rerouted net, 163 were drawn and 42
  were not, two of them with ECO cells (``runs/excerpts/r18-drc-windows.txt``). The windows
  that no draw reached were not checked, and the last draws added only 4 to 8 new windows
  each.
- The SRAM macro has a typical-only Liberty view with a 10% derate at every corner, so every
  path through it is an estimate. Its power is only its Liberty power and the stated 1.5 mW,
  so the power and the IR drop are estimates too.
- The IR figure holds only when the top level ties every one of the 26 M7 straps of each
  rail to its grid along the strap (run r09). The IR report of the hand-off lists them.
- Glitch power is left out, because the activity comes from a simulation without cell delays.
- Equivalence: sign-off's rtl check rests 383 of its 33,711 compare points
  (``u_detect.square``) on 20,000 random cycles. The project's own equivalence check of the
  final netlist with the RTL (``make equiv``, inside ``make signoff`` of release run r11,
  tool log in ``tools/logs/r11-eqcheck.txt``) is a checked proof (EQUIVALENT)
  over the 126 compared outputs and the 1,650 macro pins, with registers free, ``scan_en``
  held at 0 and ``scan_out`` left out. It compares at the ports and macro pins, not register
  by register, so the ``u_detect.square`` registers are proven only as far as a port or a
  macro sees them. The same holds for the ECO netlist against the changed RTL (``make
  eco-checks``, runs r16 and r17, tool log in ``tools/logs/r16-eqcheck.txt``).
- Surviving mutants: sign-off's draw leaves three (survivors 1, 5 and 107), which no bench run
  within the interface can catch. ``make mutant-proofs`` proves survivors 1 and 5 equal to the
  RTL at every port and macro pin, in the clock and reset environment of the plan (control
  clock divided by 2, resets of 16 core cycles or more, power-up at 0, ``scan_en`` at 0), by a
  bounded search and an induction, and two bad mutants fail it (run r13). Survivor 107 (bank
  7's ``rd_pending`` resets to 1) is not proven. The induction over 12 cycles had not ended
  after 4 hours, over 4 cycles it left 749 signal bits unproven (the lanes' write data, the
  control read data, the detector's powers), and ABC's pdr, signal correspondence and dprove
  gave no answer (run r13). It rests on the argument of run r03 alone, and ``make
  mutant-proofs``, which includes it, does not pass. The ECO configuration's draw leaves the
  same three, the third numbered 108 there (run r16). ``make mutant-proofs`` runs on release
  1.0's RTL only.
- Global route ends with 7 gcell edges one track over the derated capacity, all with free
  tracks, and detailed routing is clean. They lie on the gcell column of one M5 strap pair
  under bank 12, where the strap's via stacks take horizontal tracks and the write gates of
  banks 12 to 15 crowd. No placement or grid change tried in runs r07 and r12 removed them
  without giving up setup (the nearest, an 8.1 um M5 pitch, left 2 edges for 12.9 ps of
  setup), so the aim of no edge over capacity is not reached. The ECO's cells lie next to that
  column, and its incremental global route also rerouted 201 nets whose pins did not change,
  so sign-off counts 2,781 nets rerouted by the ECO (run r17).
- ``ctrl_irq`` is compared with the reset rule at every edge in the control reset and
  both-reset cases that run r18 sets up. A core reset alone with an interrupt enabled is only
  checked where a run happens to have one enabled. The interrupt sweeps raised sign-off's bench
  time from 7.0 s to 12.8 s for release 1.0 and from 10.0 s to 14.3 s for release 1.1.
- The ECO stage pairs registers by name. A change that renames a register, moves logic across
  a register, or changes a port or a macro pin stops the stage rather than being patched.
- Speed grade: sign-off's draw leaves five survivors, listed in ``tb/pending`` with their
  reasons. Survivors 1, 5 and 108 are those of releases 1.0 and 1.1 in files that the grade
  leaves unchanged. Survivors 21 (noise floor bit 11 stuck at 0 in the low half of the
  threshold product) and 92 (the high half loaded in every cycle) are in the grade's new logic.
  The locked bench cannot be given a better test for them, since 92 differs at the detector's
  ports and the unit proof of 21 gave no answer in 900 s (run r20).
- Speed grade: global route ends with 14 gcell edges one track over the derated capacity
  (release 1.0: 7), and detailed routing is clean. After routing, ``ctrl_clk``'s mean
  insertion at SS is 46.5 ps later than ``core_clk``'s, because the tree's balancing stage
  works on placement estimates. The crossings pass at every corner (run r20).
- Speed grade: only sign-off's own DRC draw of 100 windows ran on its layout.
- Low-power implementation: sign-off's draw leaves four survivors (run r23), listed in
  ``tb/pending``. They are 0 (TRP 14's best beam bit 0 stuck, no bench run gives TRP 14 an odd
  beam), 6 and 107 (those of release 1.0), and 16 (the settings gate's clock inverted,
  explained by reading the unit, not proved).
- Low-power implementation: the top is compared with release 1.1's in lockstep, not proved,
  because the equivalence check passes no clock tick through the reset synchronizers. Every
  unit below it is proved. The random stimulus never completes a report, so the report
  handshake with a full FIFO rests on the report unit's proof (run r23).
- Low-power implementation: its total power and IR drop rest on the fakeram model, whose
  clock-pin term the macro gates cut by 43.1 mW. Only the logic part (12.40 mW in run r26) is
  independent of it. Clock insertion is about 40 ps longer than release 1.1's, which the top
  level must balance (Uzhhorod-BSC integration notes, section "Low-power implementation
  (releases 1.3 and 1.4)"). On release 1.4's layout sign-off's DRC draws (default and seeds 1
  to 4) covered 237 of its 496 windows with no judged marker, and the others are unchecked (run
  r28); the draws of run r25 (286 windows) were on release 1.3's layout. Global route ends with 7 gcell edges one track over (run r26), and its
  gate-level runs take four times the speed grade's time in sign-off's simulator (run r23).
- Low-power implementation, release 1.4: the spare check's worst figure (23.87 um) leaves 1.1
  um to the 25 um limit at the seam between a row S channel group and the band row above it (run
  r26). The chain rule for a fix that stitches spare flops is tested on ECO 2 (run r29).
- Release 1.6: the items of section "Known limits of 1.6" below, chiefly the first-path rule's
  limits, the 7 to 9 cycles of margin in the ``s_ready`` bound with a held beam command, the
  cases left untested, and CI's time.
- ECO 2 (release 1.5): ``make signoff`` from a fresh clone (run r30) passed the four other
  configurations and failed ``bsc_eco2`` on a missing prerequisite. ECO 2's sign-off passed
  in the same clone once ``eco2-signoff`` built the patched copy and its synthesis first; a
  second fresh clone of the fixed commit has not been run.
- ECO 2: the project's equivalence checker gives no answer on the final netlist against the
  patched RTL directly (tool log ``tools/logs/r29-eqcheck.txt``). The own proof is made in two
  steps, both in the checker (``make eco2-equiv``, ``make eco2-equiv-final``, run r30): the
  patched RTL against its synthesis, then the final netlist against that synthesis. Sign-off's
  equiv and rtl checks pass on the final netlist.
- ECO 2: the used spares leave the nearby cells up to 43.98 um of wire from an unused spare of
  some kind (1,790 cells beyond 25 um), which limits the next fix around groups 7, 8 and 52.
- ECO 2: sign-off's DRC runs on samples of windows, so covering the 18 windows that hold a
  shape of a changed net took the default draw and seeds 1 to 14 (all clean, run r29). The
  ECO layout's other windows are checked only as far as those draws reached.

Release 1.6
-----------

Release 1.6 is the delivered design. It is release 1.5's function with five faults mended
(Uzhhorod-BSC plan, section "Release 1.6: mends of release 1.5 on a layout of its own"), laid
out again with the low-power flow, floorplan, pins, grid, tree rules, clock gates and spare
groups. The source is ECO 2's patched copy with ``r16/r16.patch`` on top (``build/r16/src``),
and ``signoff/bsc_r16.toml`` signs it off with the low-power limits.

.. list-table::
   :header-rows: 1

   * - fault of release 1.5
     - what release 1.6 does
     - bench test, first error line on release 1.5's RTL
   * - a strong path's sidelobe is reported as its first path, with about the threshold's power
     - a bin must also be above the peak power less 9 dB, and the first path climbs its lobe
     - ``first_path``: strong beam first path at bin 590, outside the main lobe 700 +- 7
   * - a held beam command holds the next repetition's clear past the ``s_ready`` bound
     - the measured repetition waits for its command in one of two waiting records
     - ``held_beam``: s_ready still low 27155 cycles after the last beat of held repetition 1
       with beam_ready low, the bound is measurement_cycles 26898 plus 256
   * - a twiddle write cut by a core reset is answered SLVERR but written
     - a window write is acknowledged in the cycle in which it is issued
     - ``twiddle_reset_cut``: high half taken 3 cycles before the pin fell, answered SLVERR, word
       reads the new value
   * - the control port takes an access in the first cycles of a core reset
     - the core flag trails its synchronizer by two flops, and the slave raises a ready only
       with no core reset due
     - ``ready_core_reset``: control ready high in a core cycle after s_ready fell to the core
       reset
   * - ``TRP_CFG0`` takes comb 4 with 6 symbols
     - the pair is refused
     - ``cfg0_pairs``: write 0648d081 to 0130 with strobe f answered 0, expected 2

Visible changes for software and the top level: a core reset is seen two core cycles later at
every core port, the first-path fields follow the new rule, ``TRP_CFG0`` refuses one more pair,
and a held beam command no longer holds the next intake. ``ID`` still reads version 3.

Layout run
~~~~~~~~~~

``make r16-final THREADS=8`` and ``make r16-signoff`` ran in the working tree (run r31). Three
layouts were made. The first, with the control readys gated by the core flag, missed setup by
67.0 ps on the core flag to ``ctrl_awready``, which led to the mend above. The second passed
sign-off (28 checks) and stopped the own checks at clock insertion, 15.2 ps apart. Its sign-off
also found ``ctrl_awaddr[3]`` without a port buffer in the layout before, which
``flow/port_buffers.tcl`` now restores after the resizer. The delivered layout is the second
with three buffers of the ctrl_clk delay chain turned into the SLVT flavour in the final stage
(``CTRL_CLOCK_TRIM``), which leaves every wire as routed. Its sign-off with the release bars
(``make r16-signoff SIGNOFF_FLAGS=--release``) gave SIGNOFF PASS with 29 checks, the record check
finding the 19 recorded figures of the untrimmed run again, and every own script passed.
Release 1.4's final DEF rebuilt unchanged (113b66f8...) under the new port buffer step.

Figures of release 1.6
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.6 (r31)
     - release 1.5 (r29, r30)
   * - setup at SS / hold, worst (sign-off)
     - +90.1 / +6.5 ps
     - +85.5 / +5.8 ps
   * - power on the workload at TT, logic part
     - 56.72 mW, 12.65 mW
     - 56.42 mW, 12.40 mW
   * - clock insertion at SS, ``core_clk`` / ``ctrl_clk``
     - 265.8 / 270.0 ps, 4.2 ps apart
     - 277.3 / 281.8 ps, 4.5 ps apart
   * - static IR drop, VDD / VSS
     - 0.36% VDD, 0.32% VSS
     - 0.55% / 0.57%
   * - cells at synthesis, flops
     - 42,078, 11,008
     - 41,086 (release 1.4: 41,154 and 10,663)
   * - measurement cycles at 2 engines
     - 26,986 (53,972 with the engines)
     - 26,934 (53,868)
   * - spares used / unused, worst distance
     - 0 / 840, 24.03 um
     - 8 / 832, 43.98 um
   * - scan chains
     - 1,533 to 1,534 flops, 267 in chain 7
     - 1,484 to 1,485, 267 in chain 7
   * - global route, edges over the derated capacity
     - 9
     - 7
   * - coverage, lines / branches
     - 99.5% / 98.7%
     - 
   * - sign-off mutant survivors
     - 7, 16, 107
     - 0, 6, 16, 107

Hand-off
~~~~~~~~

``make r16-handoff`` writes release 1.6's views into ``build/r16/bsc/handoff/`` from its sign-off
run (GDS, DEF, LEF abstract, Liberty at SS, TT and FF, netlist, SPEF, SDC of each mode, pin order,
the seven-metal script and the IR report), and ``make r16-views`` compares the timing views with
flat timing. In run r31 the SDC read back within -1.41 to +1.37 ps of sign-off in both modes at
SS, TT and FF, the abstract has 295 signal pins on M5 and 2 supply pins on M7, equal to release
1.4's in name, order, direction, use, layer and shape, and the timing views lie within -0.9 to
+0.9 ps of flat timing at every corner. The chain file of release 1.6 has 1,533 or 1,534 flops
in chains 0 to 6 and 267 in chain 7.

Known limits of 1.6
~~~~~~~~~~~~~~~~~~~

- The first-path rule reports no path more than 9 dB below the peak, can take sidelobes of
  several strong paths that add up above the floor, can stop its climb a bin early at a dip in
  the lobe (``close`` descriptor 3 stops at bin 191 against a channel at 194), and climbs two
  paths closer than a main lobe as one. A tie ends the climb.
- The ``close`` case keeps its samples byte-identical by lighting descriptors 2 and 3 as beam 1
  while their command now says beam 0, and the workload check allows one bin more (1,079
  against 1,078).
- The ``s_ready`` bound with a held beam command holds by 7 to 9 cycles, since it rests on the
  detection-to-report path being a few cycles longer than the clear's start. ``held_beam``
  uses the late case's TRP 9 configuration and slot on TRP 3, so that its first path and peak
  differ, rather than the fault's own scene (nid 9, slot 1, symbol 1); the bound does not
  depend on them.
- Not tested: a core reset with both waiting records full, a record whose command is accepted
  while older ones still wait, a report drop or ``rpt_ready`` held low for a waiting record's
  report, tracker window accesses during such updates, seven live descriptors, and one engine.
  The model refuses scenes with waiting records, so no model case covers them.
- The twiddle write mend relies on the register file deciding on a control edge and the
  twiddle memory's reset trailing the core flag by a cycle; ``twiddle_reset_cut`` would catch a
  change of either. A tracker write cut by a core reset is argued, not tested, and so is a
  twiddle cut with a slow ``bready``.
- A core reset is seen two core cycles later than in release 1.5, and the control readys are
  low in the two core cycles before the core flag falls. Both resets together inside that
  window are not tested.
- ``ID`` reads version 3 as in release 1.5.
- At 4 engines the checked-in cases (made for 2 engines) fail ``late``, ``windows`` and
  ``ctrl_reset`` in release 1.5 and 1.6 alike, and ``id_version`` expects two engines. The five
  new tests pass at 4 engines.
- The ctrl_clk delay chain is still sized on placement estimates; the trim of three buffers is
  set for this layout from its own routed parasitics.
- Only sign-off's default DRC draw of 100 windows ran on this layout.
- CI took 57 min 39 s from a fresh clone on a shared machine (run r31), far above the aim of
  about 20 minutes; the simulator's compile of the grown bench, made once each for the bench,
  coverage and mutants, takes most of it. A run on an idle machine was not made.

Release 1.5
-----------

Release 1.5 is the tape-out product: release 1.4's low-power layout changed in metal alone by
ECO 2 (Uzhhorod-BSC plan, section "Metal-only ECO 2 on the tape-out base (release 1.5)"). The
control port takes a write and a read that wait in the same idle cycle in turn, and ``ID``
reads version 3 (Uzhhorod-BSC interface, section "Control port"). Eight spare cells of groups 7,
8 and 52 carry the change and one spare flop joins chain 7. No cell was added, removed, moved
or resized, 21 nets were rerouted on M2 to M5, and V5, M6, V6 and M7 are release 1.4's shape by
shape. The patch ``eco/eco2.patch`` applies to the low-power copy in ``build/eco2/src``, and
releases 1.0, 1.1, the speed grade and 1.4 build as before. ``make signoff`` signs off all five
configurations, ECO 2 with ``signoff/bsc_eco2.toml``.

Release run
~~~~~~~~~~~

Release 1.5 was built in a fresh clone of commit 5b484be with ``build/`` a link to an empty
folder (run r30). ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12 THREADS=8`` gave
SIGNOFF PASS with the release bars for ``bsc`` (29 checks), ``bsc_eco1`` (30), ``bsc_983`` (29)
and ``bsc_lp`` (29), each followed by the project's own scripts, and then SIGNOFF FAIL for
``bsc_eco2``, in 10,615 s (177 min): its design, bench and netlist checks found no patched copy
and no synthesis in the build folder, because ``eco2-signoff`` depended on the ECO layout alone,
which needs neither. In the working tree both had been built before. Commit a5bc88f makes
``eco2-signoff`` build them first. The clone was brought to that commit and ``make eco2-signoff
SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12 THREADS=8`` ran on the same build folder: it built the
patched copy and its synthesis, redid no layout stage, and gave SIGNOFF PASS with the
release bars (30 checks; the record check found all 18 recorded figures of run r29 again), with
the own scripts passing, in 3,556 s.

The final DEFs came out as before: release 1.0 (6007f70020725177...), release 1.1
(28451dbe54f28a57...), the speed grade (ad7b4fe8c8c39429...), release 1.4
(113b66f8b7388a24...) and ECO 2 (c524671fc8e0b2d4..., as in run r29).

The commits between 5b484be and a5bc88f change checks and hand-off, not the layout: the
timing views are written with the router's joint-input timing off (``tools/view_options.tcl``),
the final netlist is proved against the patched synthesis in the equivalence checker as well
(``make eco2-equiv-final`` and its bad candidate), and the power split counts the used spares
as function cells. The ECO 2 run above ran these as part of ``eco2-checks``.

Figures of release 1.5
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5 (r29, r30)
     - release 1.4 (r26, r27)
   * - setup at SS / hold, worst (sign-off)
     - +85.5 / +5.8 ps
     - +85.5 / +5.7 ps
   * - ``ctrl_*`` inputs, setup at SS
     - +819.7 ps
     - +900.4 ps
   * - power on the workload at TT, logic part
     - 56.42 mW, 12.40 mW (used spares in it, unused 0.00 mW)
     - 56.42 mW, 12.40 mW (spares 0.00 mW)
   * - clock insertion at SS, ``core_clk`` / ``ctrl_clk``
     - 277.3 / 281.8 ps, 4.5 ps apart
     - 277.3 / 281.7 ps, 4.4 ps apart
   * - static IR drop, VDD / VSS
     - 0.55% / 0.57%
     - 0.55% / 0.57%
   * - cells added, removed, moved, resized; nets rerouted
     - 0, 0, 0, 0; 21
     - (base)
   * - spares used / unused
     - 8 / 832
     - 0 / 840
   * - scan chain 7
     - 267 flops (``spare_8_dff0`` stitched in)
     - 266 flops
   * - spare distance, worst (reported, not held)
     - 43.98 um, 1,790 cells beyond 25 um
     - 23.87 um
   * - abstract pins
     - equal to release 1.4's (297 in name, order, layer and shape)
     - equal to release 1.1's
   * - timing views against flat timing, SS, TT and FF
     - -1.1 to +1.0 ps
     - -1.2 to +6.6 ps

Hand-off
~~~~~~~~

``make eco2-handoff`` writes ECO 2's views into ``build/eco2/handoff/`` from its sign-off run
(GDS, DEF, LEF abstract, Liberty at SS, TT and FF, netlist, SPEF, SDC of each mode, pin order,
the seven-metal script and the IR report), and ``make eco2-views`` compares the timing views
with flat timing. In the release clone (run r30, 594 s with ``make eco2-lef-pins``) the SDC
read back within -0.29 to +0.07 ps of sign-off in both modes at SS, TT and FF, the abstract has
295 signal pins on M5 and 2 supply pins on M7, equal to release 1.4's in name, order,
direction, use, layer and shape, and the timing views lie within -1.1 to +1.0 ps of flat timing
at every corner. The views time each input of a gate on its own, as sign-off does (Uzhhorod-BSC
integration notes, section "Release 1.5 (ECO 2 on release 1.4)"). The chain file of release 1.5
has 267 flops in chain 7.

Known limits of 1.5
~~~~~~~~~~~~~~~~~~~

- The equivalence checker gives no answer on the final netlist against the patched RTL
  directly (run r29). The proof is made in two steps, both in the checker: the patched RTL
  against its synthesis, and the final netlist against that synthesis with ``spare_8_dff0``
  under ``last_write``'s name (``make eco2-equiv``, ``make eco2-equiv-final``, run r30). A
  candidate whose spare flop reads its own output is found different.
- The used spares leave nearby cells up to 43.98 um of wire from an unused spare of some kind
  (1,790 cells beyond 25 um around groups 7, 8 and 52), which limits the next fix there.
- Sign-off's DRC draws windows at random: the default draw and seeds 1 to 14 cover all 18
  windows that hold a changed shape, all clean (run r29). The other windows are checked only as
  far as those draws reached.
- The router's own timer counts the inputs of a gate that carry one net as switching together,
  and sign-off's timer does not. The views are written without that correction. The layout's
  repairs and the own leaf table and tap screen were made with it, so their figures can be a
  few ps more pessimistic for hold than sign-off's at such gates.
- The release run of ``make signoff`` failed at ``bsc_eco2`` for the missing prerequisite, and
  ECO 2's sign-off passed in the same clone at the fixed commit, not in a second fresh clone.

Release 1.4
-----------

Release 1.4 makes the low-power implementation the tape-out base by adding 56 groups of spare
cells to its layout, so that a fault found after the base layers are made can be fixed in metal
alone (Uzhhorod-BSC plan, section "Spare cells for metal-only fixes (release 1.4)"). Its RTL,
function, floorplan, pins, grid, gates and tree rules are release 1.3's, and every target of
release 1.3 holds again. The spare stage (``flow/spare_cells.tcl``) runs only where the
low-power make passes ``SPARE_CELLS``, so releases 1.0, 1.1 and the speed grade keep their flow
and their final DEFs. It hands off release 1.1, the speed grade and the low-power
implementation, whose layout and views are new.

Release 1.4 was built in a fresh clone of commit 2c2dff6 with an empty build folder (run r27).
``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=10 THREADS=8`` gave SIGNOFF PASS with the
release bars for ``bsc`` (29 checks), ``bsc_eco1`` (30), ``bsc_983`` (29) and ``bsc_lp`` (29),
and the project's own scripts passed on all four layouts, in 188 minutes. The final DEFs of
release 1.0 (6007f70020725177...), release 1.1 (28451dbe54f28a57...) and the speed grade
(ad7b4fe8c8c39429...) came out unchanged, and the low-power layout (113b66f8b7388a24...) as in
run r26. Later commits add the records, documents, the picture target and the tool log, and
change no build input of ``make signoff``. The hand-off views of the low-power layout were built
and checked in the same clone (SDC read back within 0.29 ps of sign-off in both modes at SS, TT and FF, abstract with 295 signal
pins, three timing views within -1.2 to +6.6 ps of flat timing, the bad views rejected).

Release 1.3's own layout (final DEF 64c8cffdf425ea72...) is rebuilt by ``make lp-final`` in a
clone of its release commit b8b1e2e (run r24). From commit 53154e3 on, ``make lp-final`` builds
release 1.4's layout with the spare cells.

Figures of release 1.4
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (r26, r27)
     - release 1.3 (r23, r24)
   * - setup at SS / hold, worst (sign-off)
     - +85.5 / +5.7 ps
     - +64.0 / +6.5 ps
   * - power on the workload at TT, logic part
     - 56.42 mW, 12.40 mW (spares 0.00 mW)
     - 56.46 mW, 12.45 mW
   * - clock insertion at SS, ``core_clk`` / ``ctrl_clk``
     - 277.3 / 281.7 ps, 4.4 ps apart
     - 295.2 / 300.7 ps, 5.5 ps apart
   * - static IR drop, VDD / VSS
     - 0.55% / 0.57%
     - 0.55% / 0.47%
   * - function cells routed, spare cells
     - 52,014, 840 in 56 groups (104.5 um2)
     - 51,732, none
   * - SLVT share
     - 5.2%, spares apart
     - 4.2%
   * - hold buffers on SRAM inputs after routing
     - 1,269
     - 798
   * - global route overflow
     - 7 gcell edges one track over
     - 8
   * - spare distance, worst (limit 25 um)
     - 23.87 um placed and final
     - none
   * - abstract pins
     - equal to release 1.1's (297 in name, order, layer and shape)
     - equal to release 1.1's

The mutant draw leaves the same four survivors as release 1.3 (0, 6, 16 and 107). The tree
builder drew eight levels for ``core_clk`` where release 1.3 had seven, so the macros tap the
tree one level lower and hold at their inputs costs 471 more buffers (run r26).

Known limits of 1.4
~~~~~~~~~~~~~~~~~~~

- Five DRC draws (default and seeds 1 to 4) covered 237 of the new layout's 496 windows with no
  judged marker (run r28). The other windows are unchecked. The nine draws of run r25 covered
  release 1.3's layout, whose cells and wires differ.
- The chain-balance rule for a fix that stitches spare flops is planned (plan, "Using a spare")
  but has no test yet, since no metal-only fix exists.
- The hand-off of release 1.1 and the speed grade was not rebuilt, since their layouts and
  sign-off runs are unchanged since run r24.

Release 1.3
-----------

Release 1.3 adds a third implementation of release 1.1's function: the low-power
implementation at 860.16 MHz, with clock gates, on a layout of its own in the same die and with
the same pins, registers and cycle rules (Uzhhorod-BSC plan, section "Low-power implementation
(release 1.3)"). It hands off release 1.1, the speed grade and the low-power implementation.

The low-power RTL is release 1.1's with ``lp/lp.patch``, applied after ``eco/eco1.patch`` to a
copy under ``build/lp/src``. It adds ``bsc_clock_gate`` around the kit's integrated clock gate,
84 register gates over 5,913 flops and 22 macro gates, each opened by the chip enable that
drives its macro's ``ce_in``. The register gates hold the SRAM wrappers' input and output
registers, the report FIFO words and results, the register file's configuration, and the
tracker's best-beam table with its update and window registers. Groups whose enable comes from
a port in the same cycle keep their mux. The layout comes from release 1.0's floorplan, grid
and clock scripts (run r23, ``doc/bsc_lp_layout.png``), and the sign-off configuration
``signoff/bsc_lp.toml`` has the locked limits ``signoff/bsc_lp.limits.toml``. ``rtl/``,
``tb/``, ``model/``, ``tests/cases/`` and ``eco/eco1.patch`` are unchanged, and releases 1.0,
1.1 and 1.2 build as before. ``make signoff`` builds and signs off
all four designs: 1.0 with ``signoff/bsc.toml``, 1.1 with ``signoff/bsc_eco1.toml``, the speed
grade with ``signoff/bsc_983.toml`` and the low-power implementation with
``signoff/bsc_lp.toml``.

Release 1.3 was built in a fresh clone with an empty build folder and signed off from commit
b8b1e2e (run r24): ``make signoff SIGNOFF_FLAGS=--release`` gave SIGNOFF PASS with the release
bars for ``bsc``, ``bsc_eco1``, ``bsc_983`` and ``bsc_lp``, and the project's own scripts passed
on all four layouts. The final DEFs of releases 1.0 and 1.1 and of the speed grade came out as
before, and the low-power layout as in run r23. The low-power hand-off SDC missed its read-back
check there (shift mode, SS, hold +24.10 ps against sign-off's +21.02 ps, tolerance 3.0 ps):
with the kit's ICG views the timer leaves every register behind a register gate untimed when
``scan_en`` is held at 1. From commit 8b0fd1c, which adds ``flow/icg_views.py``, the writer and the
check read the sequential views without that arc condition, and the low-power views were built
and checked in the release clone on the same layout and sign-off run (run r25): SDC read back
within 0.67 ps in both modes at every corner, abstract and pins, three timing views, and views
against flat timing within -1.3 to +6.1 ps.

Contents of 1.3
~~~~~~~~~~~~~~~

``make eco-handoff``, ``make g983-handoff`` and ``make lp-handoff`` write the views of release
1.1, the speed grade and the low-power implementation (GDS, DEF, LEF abstract, Liberty at SS,
TT and FF, netlist, SPEF, SDC of each mode, pin order, the seven-metal script and the IR
report), each from its own sign-off run, and ``make eco-views``, ``make g983-views`` and ``make
lp-views`` compare their timing views with flat timing. ``make lp-lef-pins`` shows that the
low-power abstract has release 1.1's pins.

Figures of the low-power implementation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The release run r24 gave SIGNOFF PASS with the release bars (29 checks) on the low-power
layout, whose final DEF is that of run r23. Sign-off's mutant draws caught 27 of 30 and 19 of
20 (run r23). The targets, from run r23 unless a row names another run:

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - measured
     - source
   * - core clock
     - 860.16 MHz, setup at SS, hold at SS and FF
     - setup +64.0 ps at SS, hold +6.5 ps (worst, FF), clock gating checks in both modes
     - slack
   * - control clock
     - 430.08 MHz, divided and synchronous
     - timed as a generated clock, no exception
     - sdc
   * - uncertainty
     - 35 ps setup, 8 ps hold
     - 35 / 8 ps, 55 / 28 ps between the clocks
     - sdc
   * - ``s_*`` budget 465 ps
     - setup at SS, hold at FF
     - inputs +162.9 / +27.9 ps, ``s_ready`` +397.7 / +102.9 ps
     - worst paths
   * - ``rpt_*`` budget 580 ps
     - setup at SS, hold at FF
     - ``rpt_ready`` +214.5 / +23.9 ps, outputs +277.0 / +47.4 ps
     - worst paths
   * - ``beam_*`` budget 630 ps
     - setup at SS, hold at FF
     - ``beam_ready`` +207.6 / +27.1 ps, outputs +201.7 / +69.4 ps
     - worst paths
   * - ``ctrl_*`` budget 1,050 ps
     - setup at SS, hold at FF
     - inputs +898.4 / +6.5 ps, outputs +948.4 / +57.4 ps
     - worst paths
   * - modes
     - functional and scan shift at 100 MHz
     - both timed at SS, TT and FF
     - slack
   * - starting utilization
     - 52%
     - 52.8% routed by sign-off's cell area (8,088 um2 and the macros), within the floorplan
       check's 50 to 56%
     - sign-off figures, floorplan check (runs r23 and r24)
   * - total power
     - ``power_mw`` at most 65.0 mW on the workload at TT
     - 56.46 mW, of which 44.0 mW rest on the SRAM model (estimate)
     - power, goals
   * - logic power
     - all but the 22 macros at most 15.0 mW
     - 12.45 mW (release 1.1: 20.43 mW, run r22)
     - ``make lp-power-split``
   * - gates
     - each gate's clock toggles as its enable's duty
     - 106 gates, rate equal to duty to the fourth decimal
     - ``make lp-gate-list``
   * - clock insertion
     - the two clocks' flops within 15 ps at SS after routing
     - ``core_clk`` 295.2 ps, ``ctrl_clk`` 300.7 ps, 5.5 ps apart; gated flops 295.8 ps, free
       294.4 ps
     - ``make lp-clock-insertion``
   * - function
     - release 1.1's at every port, cycle for cycle
     - every unit proved against 1.1's, the top compared in lockstep; bench 12 of 12 on RTL
       and netlists
     - ``make lp-units``, bench, gatesim
   * - outline and pins
     - release 1.1's
     - 305.10 x 152.55 um = 46,543 um2; abstract pins equal to release 1.1's in name, order,
       layer and shape
     - ``make lp-lef-pins``
   * - SLVT share
     - at most 28% of cells
     - 4.2% of 51,732
     - ``make lp-checks``
   * - layers and grid
     - nothing above M7; M7 at most 25%, M6 at most 15% of tracks
     - M1 to M7 only, grid as release 1.0's
     - ``make lp-checks``
   * - static IR drop
     - at most 3% per rail, 1.5 mW per SRAM
     - 0.55% VDD, 0.47% VSS (estimate)
     - ir
   * - measurement time
     - ``measurement_cycles x engines <= 64,000``
     - 26,934 x 2 = 53,868
     - bench
   * - size
     - about 48,000 instances
     - 41,154 cells and 22 macros at synthesis, 51,732 placed
     - size
   * - DRC, LVS, routing
     - no marker
     - 0 router violations, lvs passes, drc clean on sign-off's draw; nine draws cover 286 of
       496 windows, none judged
     - runs r23 and r25
   * - hand-off
     - views checked as release 1.0's
     - SDC read back within 0.67 ps of sign-off in both modes at SS, TT and FF; timing views
       within -1.3 to +6.1 ps of flat timing
     - run r25, ``make lp-handoff lp-views``

The power on the workload at TT is split by ``flow/power_split.py`` from sign-off's instance
powers. The logic part is the saving that does not depend on the SRAM model. The SRAM rows rest
on the fakeram's Liberty, whose clock-pin energy is charged on every edge that the macro sees.

.. list-table::
   :header-rows: 1

   * - part
     - release 1.1 (run r22), mW
     - release 1.3 (run r23), mW
   * - flops (10,663)
     - 11.97
     - 6.09
   * - clock gates (106)
     - 0.00
     - 0.10
   * - clock tree
     - 4.96
     - 2.88
   * - other logic
     - 3.50
     - 3.37
   * - logic, all but the SRAMs
     - 20.43
     - 12.45
   * - SRAMs, Liberty clock pin (estimate)
     - 50.89
     - 7.79
   * - SRAMs, Liberty leakage and other pins (estimate)
     - 3.51
     - 3.23
   * - SRAMs, stated 1.5 mW each (estimate)
     - 33.00
     - 33.00
   * - total
     - 107.82
     - 56.46

Known limits of 1.3
~~~~~~~~~~~~~~~~~~~

The limits of releases 1.0 to 1.2 below hold, and these are new for the low-power
implementation:

- Its total power (56.46 mW) and IR drop rest on the fakeram model, whose clock-pin energy the
  macro gates cut by 43.1 mW; a compiled SRAM may save less. The logic part, 12.45 mW against
  20.43 mW, does not depend on that model.
- The top module is compared with release 1.1's in lockstep under random stimulus and the
  bench, not proved; every unit below it is proved. The random stimulus never completes a
  report, so the report handshake with a full FIFO rests on the report unit's proof.
- Sign-off's mutant draw leaves four survivors, listed in ``tb/pending``: two of release 1.0,
  one that no bench run reaches (TRP 14's best beam bit 0) and one explained by reading the
  register file, not proved (run r23).
- Clock insertion at SS is 58.6 ps longer than release 1.1's; the gated and free flops arrive
  together and the two clocks lie 5.5 ps apart.
- A top level that times its netlist in shift mode with the kit's ICG views leaves the
  registers behind the 84 register gates untimed; the hand-off brings ``icg_views.py`` for
  that (Uzhhorod-BSC integration notes, section "Low-power implementation (release 1.3)").
- Sign-off's DRC draws (default and seeds 1 to 8) covered 286 of its 496 windows with no judged
  marker; the other 210 are unchecked (run r25). Global route ends with 8 gcell edges one track
  over the derated capacity, with detailed routing clean.


Release 1.2
-----------

Release 1.2 hands off two grades of the same block: release 1.1 at 860.16 MHz, unchanged, and
the speed grade at 983.04 MHz (32 x 30.72 MHz), a second implementation of release 1.1's
function on a layout of its own in the same die and with the same pins, registers and cycle
rules, so that it drops into the modem's floorplan in place of release 1.1 (Uzhhorod-BSC plan,
section "Speed grade 983.04 MHz").

The grade's RTL is release 1.1's with ``g983/g983.patch``, applied after ``eco/eco1.patch`` to a
copy under ``build/g983/src``: the butterfly products and the detector's squares, sum and
threshold product take one more stage each, the transform writes back two cycles later so that
its read-to-write distance stays odd, and ``rpt_ready`` reaches only flop selects. A measurement
takes 26,962 cycles against 26,934. ``rtl/``, ``tb/``, ``model/``, ``tests/cases/`` and
``eco/eco1.patch`` are unchanged, and releases 1.0 and 1.1 build as before. ``make signoff``
builds and signs off all three designs: 1.0 with ``signoff/bsc.toml``, 1.1 with
``signoff/bsc_eco1.toml`` and the grade with ``signoff/bsc_983.toml``, whose locked limits are
in ``signoff/bsc_983.limits.toml``. The grade's layout (run r20, ``doc/bsc_983_layout.png``)
comes from release 1.0's floorplan, grid and clock scripts unchanged. The trial that chose the
grade's RTL changes is run r19.

Release 1.2 was built in a fresh clone with an empty build folder and signed off from commit
d083974 (run r21): ``make signoff SIGNOFF_FLAGS=--release`` gave SIGNOFF PASS with the release
bars for ``bsc`` (29 checks), ``bsc_eco1`` (30 checks) and ``bsc_983`` (29 checks), and the
project's own scripts passed on all three layouts. Release 1.0's final DEF came out equal to
that of runs r10 to r18 (sha256 6007f70020725177...), release 1.1's to that of runs r16 to r18
(sha256 28451dbe54f28a57...), and the grade's to that of run r20. The hand-off views of release
1.1 and of the grade were built and checked in that clone. The release is the commit that adds
these notes and the run record r21.

Contents of 1.2
~~~~~~~~~~~~~~~

``make eco-handoff`` and ``make g983-handoff`` write the views of release 1.1 and of the grade
(GDS, DEF, LEF abstract, Liberty at SS, TT and FF, netlist, SPEF, SDC of each mode, pin order,
the seven-metal script and the IR report) into ``build/eco1/handoff/`` and
``build/g983/bsc/handoff/``, each from its own sign-off run, and ``make eco-views`` and ``make
g983-views`` compare their timing views with flat timing. The grade's SDC carries its period of
1,017.25 ps and its IR report the 1.72 mW per SRAM. ``make g983-lef-pins`` shows that the two
abstracts have equal pins.

Figures of the speed grade
~~~~~~~~~~~~~~~~~~~~~~~~~~

From the release run r21, on the grade's layout:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - verdict
     - SIGNOFF PASS with the release bars, 29 checks passed, 5 not applicable
   * - clocks
     - ``core_clk`` 1,017.25 ps, ``ctrl_clk`` 2,034.50 ps
   * - setup slack, worst (func, SS)
     - +43.8 ps, ``beam_ready`` into ``u_sched.link_late``
   * - hold slack, worst (func, FF)
     - +3.6 ps, ``ctrl_wdata[3]`` into ``u_ctrl_axi``
   * - measurement cycles
     - 26,962 (x 2 engines = 53,924, limit 64,000)
   * - cells at synthesis, routed
     - 51,289 and 22 macros, 60,503 with tree, repair, taps and fill
   * - SLVT share
     - 4.4%
   * - scan chains
     - 7 core chains of 1,645 or 1,646 flops, 266 on ``ctrl_clk``
   * - static IR drop VDD / VSS
     - 1.40% / 1.38%, with 1.72 mW per SRAM
   * - power on the workload, TT
     - 125.5 mW
   * - router violations, DRC markers judged
     - 0, 0 on the default draw of 100 of 496 windows
   * - mutants
     - 27 of 30 and 18 of 20, five survivors listed in ``tb/pending``
   * - wall time, fresh clone
     - 97 min 22 s for ``make signoff`` of all three designs with the own scripts

Targets of the speed grade
~~~~~~~~~~~~~~~~~~~~~~~~~~

From run r20 on the grade's layout, whose final DEF the release run r21 rebuilt:

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - measured
     - source
   * - core clock
     - 983.04 MHz, setup at SS, hold at SS and FF
     - setup +43.8 ps at SS, hold +3.6 ps (worst, FF)
     - slack
   * - control clock
     - 491.52 MHz, divided and synchronous
     - timed as a generated clock, no exception
     - sdc
   * - uncertainty
     - 35 ps setup, 8 ps hold
     - 35 / 8 ps, 55 / 28 ps between the clocks
     - sdc
   * - ``s_*`` budget 465 ps
     - setup at SS, hold at FF
     - inputs +107.9 / +25.7 ps, ``s_ready`` +241.2 / +111.6 ps
     - worst paths
   * - ``rpt_*`` budget 580 ps
     - setup at SS, hold at FF
     - ``rpt_ready`` +129.4 / +34.2 ps, outputs +146.9 / +53.5 ps
     - worst paths
   * - ``beam_*`` budget 630 ps
     - setup at SS, hold at FF
     - ``beam_ready`` +43.8 / +47.6 ps, outputs +132.4 / +57.6 ps
     - worst paths
   * - ``ctrl_*`` budget 1,050 ps
     - setup at SS, hold at FF
     - inputs +604.8 / +3.6 ps, outputs +705.8 / +55.3 ps
     - worst paths
   * - outline and pins
     - release 1.1's
     - 305.10 x 152.55 um; abstract pins equal to release 1.1's in name, order, layer and shape
     - ``make g983-lef-pins``
   * - SLVT share
     - at most 28% of cells
     - 4.4%
     - ``make g983-checks``
   * - layers
     - nothing above M7
     - DEF and GDS on M1 to M7 only
     - ``make g983-checks``
   * - power grid
     - M7 at most 25%, M6 at most 15% of tracks
     - M7 9.5%, M6 9.0%
     - ``make g983-checks``
   * - static IR drop
     - at most 3% per rail, 1.72 mW per SRAM
     - 1.40% VDD, 1.38% VSS, 125.5 mW (estimate)
     - ir, power
   * - measurement time
     - ``measurement_cycles x engines <= 64,000``
     - 26,962 x 2 = 53,924
     - bench
   * - size
     - about 48,000 instances
     - 51,289 cells and 22 macros at synthesis
     - size
   * - DRC, LVS, routing
     - no marker
     - 0 router violations, lvs passes, drc clean on sign-off's draw
     - sign-off

Known limits of 1.2
~~~~~~~~~~~~~~~~~~~

The limits of releases 1.0 and 1.1 below hold for both grades, and these are new for the
speed grade:

- Sign-off's mutant draw on the grade leaves five survivors, listed in ``tb/pending``: the
  three of release 1.0 and two in the new threshold product (21 and 92), for which the locked
  bench has no case (run r20).
- Global route ends with 14 gcell edges one track over the derated capacity, and detailed
  routing is clean.
- After routing, ``ctrl_clk``'s mean insertion at SS is 46.5 ps later than ``core_clk``'s
  (release 1.0: 3.9 ps earlier). Every path between the clocks passes at every corner.
- Only sign-off's default DRC draw of 100 windows ran on the grade's layout.
- The power (125.5 mW on the workload) and the IR drop rest on the SRAM's typical Liberty
  view and the scaled 1.72 mW, so they are estimates.

Release 1.1
-----------

Release 1.1 adds the best-beam change interrupt to the block of release 1.0, as a functional
ECO on the routed database of 1.0 (runs r16 and r17). Firmware learns that a TRP's best beam
moved from an interrupt instead of reading ``BEST`` [t] after every report:

- ``BEST_CHANGED`` at 0x0038 (W1C, reset 0): bit t is set when an update or a rescan writes
  ``BEST`` [t] with another beam or valid bit;
- ``IRQ_STATUS`` bit 5 is set by the same event for any TRP, and ``IRQ_ENABLE`` bit 5 lets it
  onto ``ctrl_irq``;
- ``ID`` reads version 2 in bits 15:8.

The Uzhhorod-BSC interface, section "Register map", gives the rules, and what release 1.0
does instead. The RTL, bench and model of 1.0 are unchanged in the repository: the change is
``eco/eco1.patch``, applied to a copy under ``build/eco1/src``, and the layout change is the
ECO stage (``make eco``), which runs on 1.0's routed database. ``make signoff`` builds and signs
off both designs, 1.0 with ``signoff/bsc.toml`` and 1.1 with ``signoff/bsc_eco1.toml``.
``make final`` still builds the 1.0 database from the unchanged sources, with the same final DEF
(sha256 6007f70020725177...) in runs r14 and r17.

The ECO stage (``flow/eco_diff.py``, ``flow/eco.tcl``) finds the 18 registers whose next state
changed, by a proof between the routed netlist and the synthesis of the changed copy. It brings
in their new cones and the 18 new registers, removes the 428 gates that drove nothing any more,
and places, repairs and routes the change with every cell of the 1.0 database held in place
(run r16). It added 751 cells and moved none, and setup and hold came out at +74.2 ps and
+5.1 ps against 1.0's +73.8 and +5.1 ps.

The ECO layout (``doc/bsc_eco1_layout.png``, run r16) keeps release 1.0's floorplan
(``doc/bsc_layout.png``): row S, with estimate banks 0 to 7 and the tracker macros, along the
south edge, row M above the middle band, and every pin on the north edge. The 751 cells that
the ECO added lie along the west edge of estimate bank 12 and south of it, and
``doc/bsc_eco1_cells.png`` highlights them.

Release 1.1 was built in a fresh clone with an empty build folder and signed off from commit
2f0d483 (run r17): ``make signoff SIGNOFF_FLAGS=--release`` gave SIGNOFF PASS with the release
bars for both configurations, and the project's own scripts passed on both layouts. The
release is commit 356eded, which adds these notes and the run record r17. In
that run, release 1.0's final DEF came out equal to that of runs r10, r11 and r14 (sha256
6007f70020725177...).

Contents of 1.1
~~~~~~~~~~~~~~~

``make eco-handoff`` writes the same views as ``make handoff`` (the table of release 1.0
below) for the ECO layout into ``build/eco1/handoff/``, from the ECO's sign-off run, and
``make eco-views`` compares its timing views with flat timing. The ECO layout keeps every
pin, the pin order, the outline and the LEF abstract of release 1.0.

Figures of 1.1
~~~~~~~~~~~~~~

From the release run r17, on the ECO layout:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - verdict
     - SIGNOFF PASS with the release bars, 30 checks passed, 4 not applicable
   * - setup slack, worst (func, SS)
     - +74.2 ps (release 1.0: +73.8 ps)
   * - hold slack, worst (func, FF)
     - +5.1 ps (release 1.0: +5.1 ps)
   * - cells added, removed, resized, moved by the ECO
     - 751, 428, 0, 0
   * - nets rerouted
     - 2,781
   * - scan chains
     - 7 core chains of 1,484 or 1,485 flops, 266 on ``ctrl_clk``
   * - static IR drop VDD / VSS
     - 1.11% / 1.08%
   * - power on the workload, TT
     - 107.8 mW
   * - router violations, DRC markers judged
     - 0, 0 on the default draw of 100 of 496 windows
   * - mutants
     - 28 of 30 and 19 of 20, the three survivors of release 1.0
   * - wall time, fresh clone
     - 17 min 40 s (``make final eco``), 22 min 27 s and 24 min 59 s (the two sign-off runs with
       the own scripts), 9 min 52 s (``make eco-handoff``)

The LEF abstract and the pin order of the ECO hand-off are byte for byte those of release
1.0, and its timing views and SDC were checked as those of 1.0 (run r17).

Known limits of 1.1
~~~~~~~~~~~~~~~~~~~

The limits of release 1.0 below hold for 1.1 as well, and these are new:

- The ECO's global route left an overflow of 102 tracks on its changed nets before it
  rerouted them with the nets around the congestion, and that reroute also took the wires of
  201 unchanged nets, so sign-off counts more rerouted nets than nets whose pins changed. The
  new cells lie along the west edge of estimate bank 12, next to the gcell column that was
  already over capacity in 1.0.
- The query that finds the changed registers pairs registers by name. A change that renames
  a register, moves logic across a register, or changes a port or a macro pin stops the ECO
  stage instead of being patched.
- At commit 356eded the bench checked ``BEST_CHANGED`` and ``IRQ_STATUS`` bit 5 across a
  control reset with the interrupt disabled only, and no run cleared ``IRQ_STATUS`` bit 1.
  The hand-off update below closes both.

Hand-off update of 1.1
~~~~~~~~~~~~~~~~~~~~~~

This update changes the bench and the notes of release 1.1 and no layout. The fresh clone of
commit 850cb97 (run r18) rebuilt release 1.0's final DEF with sha256
6007f7002072517712c55359e3455818d21c0db7657a745554b6b41b24d0493f and the ECO's with sha256
28451dbe54f28a5774f116b2b4d0f563ed1b350c0088ea5bdbf22b8d68bb7578, as in run r17, and
``make signoff SIGNOFF_FLAGS=--release`` gave SIGNOFF PASS for both configurations with the
own scripts passing. The later commits add only the run record, these notes, the README and a
fix to the bad-input test of the DRC window count.

- The interface, section "Resets", gives ``ctrl_irq`` across a control reset edge by edge. It
  keeps following ``IRQ_STATUS & IRQ_ENABLE`` for three ``ctrl_clk`` edges after the pin falls,
  is low from edge 4 while the flag is low, stays low for three edges after the release and
  follows again from edge 4. With a core reset as well it can fall earlier. The RTL of both
  releases already behaves so.
- The bench compares ``ctrl_irq`` with that rule at every control edge, with an interrupt
  enabled and pending, for a control reset of the minimum length in mid-traffic and for both
  resets together, each followed by an access in the first cycle after the readys rise (bit 0
  in release 1.0, bit 5 in release 1.1).
- Every bit of ``IRQ_STATUS`` is set by its own event, seen on ``ctrl_irq`` with that bit alone
  enabled, and cleared by W1C, and a clear that lands in the event's cycle leaves the bit set,
  for bits 0 to 4 in ``test=windows`` and bit 5 in the best change run.
- The integration notes and the port rows of the targets below now come from the ECO layout
  (run r18). Only the largest ``core_clk`` transition at a register clock pin differs much from
  release 1.0, 51.6 ps at SS against 36.9 ps, on the leaf buffer that took 11 of the ECO's
  flops.
- Sign-off's DRC ran 13 draws on the ECO layout, all clean. They reached 312 of the 496 windows,
  and 163 of the 205 that hold an ECO cell, a removed cell or a rerouted net. The other 42,
  two of them with ECO cells, were not checked.

Targets of 1.1
~~~~~~~~~~~~~~

From the release run r18 (``signoff run signoff/bsc_eco1.toml --release``, inside ``make
signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit 850cb97) on the ECO layout, unless
a row names another run:

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - measured
     - source
   * - core clock
     - 860.16 MHz, setup at SS, hold at SS and FF
     - setup +74.2 ps at SS, hold +5.1 ps (worst, FF)
     - slack
   * - control clock
     - 430.08 MHz, divided and synchronous
     - timed as a generated clock, no exception
     - sdc
   * - uncertainty
     - 35 ps setup, 8 ps hold
     - 35 / 8 ps, 55 / 28 ps between the clocks
     - sdc
   * - ``s_*`` budget 465 ps
     - setup at SS, hold at FF
     - inputs +172.4 / +11.1 ps, ``s_ready`` +437.5 / +87.6 ps
     - worst paths
   * - ``rpt_*`` budget 580 ps
     - setup at SS, hold at FF
     - ``rpt_ready`` +110.9 / +31.9 ps, outputs +273.4 / +51.7 ps
     - worst paths
   * - ``beam_*`` budget 630 ps
     - setup at SS, hold at FF
     - ``beam_ready`` +256.1 / +21.2 ps, outputs +227.8 / +68.2 ps
     - worst paths
   * - ``ctrl_*`` budget 1,050 ps
     - setup at SS, hold at FF
     - inputs +898.0 / +5.1 ps, outputs +982.2 / +54.6 ps
     - worst paths
   * - modes
     - functional and scan shift at 100 MHz
     - both timed at SS, TT and FF
     - slack
   * - starting utilization
     - 52%
     - 51.9% at the floorplan, 53.9% routed
     - runs r02 and r18
   * - outline
     - die at most 46,550 um2
     - 305.10 x 152.55 um = 46,543 um2, kept by the ECO
     - placement, frozen
   * - SLVT share
     - at most 28% of cells
     - 3.9%
     - ``make eco-checks``
   * - layers
     - nothing above M7
     - DEF and GDS on M1 to M7 only
     - ``make eco-checks``
   * - power grid
     - M7 at most 25%, M6 at most 15% of tracks
     - M7 9.5%, M6 9.0%
     - ``make eco-checks``
   * - static IR drop
     - at most 3% per rail, 1.5 mW per SRAM
     - 1.11% VDD, 1.08% VSS, 107.8 mW (estimate)
     - ir, power
   * - measurement time
     - ``measurement_cycles x engines <= 64,000``
     - 26,934 x 2 = 53,868
     - bench
   * - size
     - about 48,000 instances
     - 47,673 cells and 22 macros at synthesis of the changed copy
     - size
   * - DRC, LVS, routing
     - no marker
     - 0 router violations, lvs passes, drc clean on 13 draws of 100 windows: 312 of 496, and
       163 of the 205 windows with an ECO cell or a rerouted net (release 1.0: 308, run r15)
     - sign-off
   * - ECO
     - no cell of 1.0 moved, at most 1,200 added, slack within 5 ps of 1.0
     - 751 added, 428 removed, 0 moved; ports, pins, pin order, outline and clock tree kept
     - frozen, goals

The port rows give the worst slack of each group at SS (setup) and FF (hold) from
``flow/report_worst_paths.tcl`` on the ECO layout with sign-off's parasitics (``make
eco-worst-paths``, ``runs/excerpts/r18-worst-paths.txt``). Release 1.0's, from run r10, differ
by 0.5 ps at most.

Release 1.0
-----------

Release 1.0 is the first hand-off of ``bsc``, the PRS receive-beam sweep and selection
controller: one flat block of 47,567 cells and 22 fakeram_256x64 macros on ASAP7 with M8 and
M9 removed, at 860.16 MHz. It was built and signed off from commit f7b3407 in a fresh clone
with an empty build folder (run r11). The release is commit cc4f6f5, which adds these notes.
Between f7b3407 and cc4f6f5, the commits add the README, the run records
r11 to r15, tool logs and the mutant proofs (``tests/mutants/`` and the make targets
``mutant-proofs`` and ``mutant-proofs-bad``); none of them is read by ``make signoff`` or
``make handoff``. ``make final`` in a fresh clone of commit 209e22d, whose build inputs
cc4f6f5 carries unchanged, gave a final DEF equal to that of run r11 (sha256 6007f70020725177...;
run r14). The RTL of 1.0 is frozen at commit e3f011e, with a core of 300.78 x 148.23 um and a
die of 305.10 x 152.55 um.

Contents
~~~~~~~~

``make handoff`` writes the views into ``build/bsc/handoff/``, and ``SHA256SUMS`` there lists
every file with its checksum.

.. list-table::
   :header-rows: 1

   * - file
     - view
   * - ``bsc.gds``
     - the routed block with its cells merged in, on M1 to M7; the SRAMs are black boxes
   * - ``bsc.def``, ``bsc.v``, ``bsc.spef``
     - the routed layout, its netlist with the 8 scan chains stitched, and its parasitics
   * - ``bsc.lef``
     - the abstract: outline, the 295 pins on M5 in pin order, the M7 supply straps, blockages
   * - ``bsc_SS.lib``, ``bsc_TT.lib``, ``bsc_FF.lib``
     - timing views of the functional mode, each written in a session of its own corner
   * - ``bsc_func.sdc``, ``bsc_shift.sdc``
     - the constraints of both modes, every value resolved, read back against the sign-off
       slacks within 3 ps
   * - ``pin_order.txt``, ``make_platform.py``
     - the pin order and the script that makes the seven-metal ASAP7 set-up
   * - ``ir/``
     - the static IR report of the sign-off run, with the supply feed and the power it assumes

Figures
~~~~~~~

From the release run r11 unless a row names another run:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - verdict
     - SIGNOFF PASS with the release bars, 29 checks passed, 5 not applicable
   * - setup slack, worst (func, SS)
     - +73.8 ps
   * - hold slack, worst (func, FF)
     - +5.1 ps
   * - register skew, port registers from the mean arrival
     - 19.5 ps, 8.2 ps
   * - ``core_clk`` insertion at SS / TT / FF, mean over the registers
     - 229.3 / 170.4 / 136.9 ps (run r10)
   * - ``ctrl_clk`` insertion at SS / TT / FF, mean over the registers
     - 225.4 / 167.1 / 133.3 ps (run r10)
   * - static IR drop VDD / VSS
     - 1.11% / 1.08%
   * - power on the workload, TT
     - 107.8 mW
   * - die, utilization
     - 305.10 x 152.55 um, 53.8%
   * - router violations, DRC markers judged
     - 0, 0 on 308 of 496 windows (run r15)
   * - wall time, fresh clone to sign-off pass
     - 39 min 5 s (make signoff), then 9 min 51 s (make handoff) and 22 min 38 s (release run)

Known limits
~~~~~~~~~~~~

- The SRAM macro has a typical-only Liberty view, derated by 10% at every corner, and no
  power model beyond its Liberty power and the stated 1.5 mW. Paths through it, the power
  and the IR drop are estimates.
- The IR figure holds only when the top level ties every one of the 26 M7 straps of each rail
  to its grid along the strap.
- The DRC deck ran on 308 of the die's 496 windows across thirteen draws of the released
  layout (run r15; 236 across five draws in run r10). The rest was not checked.
- Glitch power is left out.
- The Liberty views carry no clock uncertainty and no derate on their clock-to-output arcs,
  and the reset bound stands only in the SDC (Uzhhorod-BSC integration notes, section
  "Clock insertion and port loads"). Their hold requirements on five handshake inputs are
  up to 6.3 ps more pessimistic than flat timing.
- Sign-off's rtl check rests 383 of its 33,711 compare points (``u_detect.square``) on random cycles. The project's own equivalence run of the final netlist is a proof at the 126 outputs and the 1,650 macro pins, with ``scan_en`` at 0, not register by register.
- Sign-off's mutant draw leaves three survivors. Two are proven equal to the RTL at the ports
  and macro pins (``make mutant-proofs``, run r13); survivor 107 is not proven: no
  induction or model checker answered within hours.
- Global route ends with 7 gcell edges one track over the derated capacity, and detailed
  routing is clean. They lie over one M5 strap pair under bank 12; no placement or grid
  change of runs r07 and r12 removed them without giving up setup.

Rebuilding
~~~~~~~~~~

Release 1.6, from a clone of the release 1.6 commit with ``build/`` a link to an empty folder::

    make r16-signoff SIGNOFF_FLAGS=--release   # release 1.6's layout, sign-off and own scripts
    make r16-handoff r16-views                 # its views, checked
    make r16-integration-figures r16-worst-paths

Release 1.5, from a clone of a commit from a5bc88f to 2006718 with ``build/`` a link to an empty folder::

    make signoff SIGNOFF_FLAGS=--release   # releases 1.0, 1.1, the speed grade, 1.4 and ECO 2, own scripts
    make eco2-handoff eco2-views           # ECO 2's views, checked
    make eco2-lef-pins                     # its abstract's pins against release 1.4's
    make eco2-integration-figures          # its integration figures

Release 1.4, from a clone of commit 2c2dff6 with ``build/`` a link to an empty folder::

    make signoff SIGNOFF_FLAGS=--release   # releases 1.0 and 1.1, the speed grade and the low-power implementation with spares
    make lp-handoff lp-views               # the low-power implementation's views, checked
    make lp-integration-figures            # its integration figures

Release 1.3, from a clone of its commit b8b1e2e with ``build/`` a link to an empty folder::

    make signoff SIGNOFF_FLAGS=--release   # releases 1.0 and 1.1, the speed grade and the low-power implementation
    make eco-handoff eco-views             # release 1.1's views, checked
    make g983-handoff g983-views           # the speed grade's views, checked
    make lp-handoff lp-views               # the low-power implementation's views, checked

Release 1.2, from a clone of its commit with ``build/`` a link to an empty folder::

    make signoff SIGNOFF_FLAGS=--release   # releases 1.0 and 1.1 and the speed grade, own scripts
    make eco-handoff eco-views             # release 1.1's views, checked
    make g983-handoff g983-views           # the speed grade's views, checked

Release 1.1, from a clone of its commit with ``build/`` a link to an empty folder::

    make signoff SIGNOFF_FLAGS=--release   # both designs, both sign-off runs, own scripts
    make eco-handoff eco-views             # the ECO layout's views, checked

Release 1.0:

From a clone of commit cc4f6f5, with ``build/`` a link to an empty folder::

    make signoff     # the flow to GDS, the sign-off run and the project's own scripts
    make handoff     # the views above, checked
    signoff run signoff/bsc.toml --release --out build/signoff_release

The layout comes out the same: the DEF of run r11 equals that of run r10, bit for bit. The
GDS differs only in the dates of its header.
