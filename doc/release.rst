Uzhhorod-BSC releases
=====================

Release 1.3
-----------

Release 1.3 adds a third implementation of release 1.1's function: the low-power
implementation at 860.16 MHz, with clock gates, on a layout of its own in the same die and with
the same pins, registers and cycle rules (Uzhhorod-BSC plan, section "Low-power implementation
(release 1.3)"). It hands off release 1.1, the speed grade and the low-power implementation.

The low-power RTL is release 1.1's with ``lp/lp.patch``, applied after ``eco/eco1.patch`` to a
copy under ``build/lp/src``. It adds ``bsc_clock_gate`` around the kit's integrated clock gate,
84 register gates over 5,913 flops and 22 macro gates, each opened by the chip enable that
drives its macro's ``ce_in``. Groups whose enable comes from a port in the same cycle keep
their mux. ``rtl/``, ``tb/``, ``model/``, ``tests/cases/`` and ``eco/eco1.patch`` are
unchanged, and releases 1.0, 1.1 and 1.2 build as before. ``make signoff`` builds and signs off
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

From the release run r24 and run r23, on the low-power layout: SIGNOFF PASS with the release
bars (29 checks), setup +64.0 ps at SS, hold +6.5 ps at FF, 56.46 mW on the workload at TT
(logic 12.45 mW, SRAMs 44.0 mW as modelled), IR drop 0.55% / 0.47%, SLVT 4.2% of 51,732 cells,
measurement 26,934 x 2 = 53,868 cycles, mutants 27 of 30 and 19 of 20, 106 gates with toggle
rate equal to enable duty, the two clocks' flops 5.5 ps apart at SS. The full table is in the
README.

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
``signoff/bsc_eco1.toml`` and the grade with ``signoff/bsc_983.toml``.

Release 1.2 was built in a fresh clone with an empty build folder and signed off from commit
d083974 (run r21): ``make signoff SIGNOFF_FLAGS=--release`` gave SIGNOFF PASS with the release
bars for ``bsc``, ``bsc_eco1`` and ``bsc_983``, and the project's own scripts passed on all three
layouts. Release 1.0's final DEF came out equal to that of runs r10 to r18 (sha256
6007f70020725177...), and release 1.1's to that of runs r16 to r18 (sha256 28451dbe54f28a57...).
The release is the commit that adds these notes and the run record r21.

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
   * - port groups, setup at SS
     - ``s_*`` inputs +107.9 ps, ``rpt_ready`` +129.4 ps, ``beam_ready`` +43.8 ps, ``ctrl_*`` inputs +604.8 ps (run r20)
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
- The integration notes and the README's port rows now come from the ECO layout (run r18).
  Only the largest ``core_clk`` transition at a register clock pin differs much from release
  1.0, 51.6 ps at SS against 36.9 ps, on the leaf buffer that took 11 of the ECO's flops.
- Sign-off's DRC ran 13 draws on the ECO layout, all clean. They reached 312 of the 496 windows,
  and 163 of the 205 that hold an ECO cell, a removed cell or a rerouted net. The other 42,
  two of them with ECO cells, were not checked.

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
run r14).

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

Release 1.3, from a clone of its commit with ``build/`` a link to an empty folder::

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
