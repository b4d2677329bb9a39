r18: release 1.1 hand-off, interrupt rules and the ECO layout's own figures
===========================================================================

This run brings the bench, the interface and the integration notes of release 1.1 up to the
layout that is handed off. No layout changed: a fresh clone of commit 850cb97 built release
1.0's final DEF with sha256 6007f70020725177... and the ECO's final DEF with sha256
28451dbe54f28a57..., both as in runs r16 and r17, and signed off both. No file under ``rtl/``
changed.

Interrupt across a control reset
--------------------------------

``ctrl_irq`` is the slave's own flop. It takes the core's interrupt flop at every ``ctrl_clk``
edge unless the slave's registered reset (``rst_ctrl_axi``) is high, and that reset follows the
control flag one edge later. Counting from the first edge that samples the pin low, the flag
falls at edge 2, the slave's reset rises at edge 3 and ``ctrl_irq`` is low from edge 4. After
the release the flag rises at edge 2, the slave's reset falls at edge 3, and ``ctrl_irq`` takes
the core's flop again at edge 4. Release 1.0's bench wanted it low from edge 3, one edge early,
and never saw the difference because no run had an interrupt enabled across a control reset.
The rule is now in the interface, section "Resets", and the RTL needed no change.

The bench models the two flops and compares ``ctrl_irq`` with the model at every control edge
while an interrupt is enabled and pending, from before the pin falls until 16 edges after an
access that is offered before the readys rise and so taken in the first cycle they are high
(``runs/excerpts/r18-bench.txt``):

.. list-table::
   :header-rows: 1

   * - run
     - case
     - ``ctrl_irq`` low after edge
     - high again after edge
     - edges compared
   * - ``test=ctrl_reset``
     - control reset of 16 core cycles in mid-traffic, ``IRQ_ENABLE`` 0x01 (1.0) or 0x20 (1.1)
     - 4 from the fall
     - 4 from the rise
     - 35
   * - ``test=both_reset``
     - both pins together, after the case's traffic
     - 3 from the fall (the core's flop falls first)
     - stays low, both registers cleared
     - 162
   * - ``test=windows +then=best`` (1.1)
     - control reset, then both resets, with ``BEST_CHANGED`` set
     - 4, and 3 with both
     - 4, and stays low with both
     - 35 and 162

Three changed copies of the RTL, outside the repository, showed the checks failing: the slave
clearing ``ctrl_irq`` from the flag one edge early failed ``test=ctrl_reset`` ("ctrl_irq 0, the
reset rule gives 1"), a slave that never clears it failed ``test=ctrl_reset`` with 18 errors,
and a register file where the clear wins over the event failed ``test=windows`` once per bit.

Every interrupt bit
-------------------

``test=windows`` now ends with one sweep per bit of ``IRQ_STATUS``. A trial starts from a core
reset, enables the bit alone, makes its event at a fixed cycle after the first beat of a
repetition (the anchor) and reads or clears ``IRQ_STATUS`` at a chosen cycle. A first trial polls
to bound the event, reads then halve the bound down to the last cycle in which a read misses the
event, and clears go one cycle before, in and after it. Bit 1 needs four reports in the FIFO
with ``rpt_ready`` low, so its trials drop one repetition each after two FIFO fills, one for
each parity of the control edges. Every trial also checks ``ctrl_irq`` with the bit alone
enabled, clears the bit by W1C and reads it back.

.. list-table::
   :header-rows: 1

   * - bit
     - event in the sweep
     - last read without it
     - clears before, in, after
   * - 0, report queued
     - one repetition
     - 27,469 cycles after the anchor
     - set, set, clear
   * - 1, report dropped
     - one repetition with the FIFO full
     - 27,469
     - set, set, clear
   * - 2, spacing
     - two repetitions, the second inside ``SPACING``
     - 55,193
     - set, set, clear
   * - 3, late or hold
     - one repetition whose start is past its deadline
     - 27,466
     - set, set, clear
   * - 4, framing
     - one repetition of 16 beats
     - 26,907
     - set, set, clear
   * - 5, best beam changed (1.1)
     - first update after a core reset
     - 7 cycles before the report header
     - set, set, clear (runs r16 and r18)

The sweeps take 41 trials. Sign-off's bench time went from 7.0 s to 12.8 s for release 1.0 and
from 10.0 s to 14.3 s for release 1.1 (runs r17 and r18).

The ECO layout's port groups and integration figures
-----------------------------------------------------

``make eco-worst-paths`` ran ``flow/report_worst_paths.tcl`` on the ECO layout with sign-off's
parasitics, first with those of run r17 and again with this run's, with the same figures
(``runs/excerpts/r18-worst-paths.txt``). The worst slack of each port group, setup at SS and
hold at FF:

.. list-table::
   :header-rows: 1

   * - group
     - release 1.1 (this run)
     - release 1.0 (run r10)
   * - sample inputs / ``s_ready``
     - +172.4 / +11.1 ps, +437.5 / +87.6 ps
     - +172.6 / +11.1 ps, +437.3 / +87.6 ps
   * - ``rpt_ready`` / report outputs
     - +110.9 / +31.9 ps, +273.4 / +51.7 ps
     - +111.0 / +31.7 ps, +272.9 / +51.8 ps
   * - ``beam_ready`` / beam outputs
     - +256.1 / +21.2 ps, +227.8 / +68.2 ps
     - +256.0 / +21.3 ps, +227.9 / +68.0 ps
   * - control inputs / outputs
     - +898.0 / +5.1 ps, +982.2 / +54.6 ps
     - +898.0 / +5.1 ps, +982.2 / +54.6 ps

The worst setup path is still engine 1's product ``prod_rr`` (+74.2 ps) and the worst hold path
the control address inputs at FF (+5.1 ps). ``make eco-integration-figures`` gave the tables of
the integration notes for release 1.1. The inputs, the outputs and ``ctrl_clk`` are the same as
in release 1.0, and ``core_clk`` moved by less than 1 ps except for its largest transition at a
register clock pin, 51.6 ps at SS against 36.9 ps. ``flow/clock_pin_slews.tcl`` traced it to
``clkbuf_leaf_278_core_clk``, which took 11 of the ECO's 18 new flops and now drives 38 sinks
(``runs/excerpts/r18-clock-pin-slews.txt``). Sign-off's electrical check passes with it.

DRC over the ECO's changed area
-------------------------------

``make -j 4 eco-drc-seeds DRC_THREADS=3`` drew sign-off's DRC sample on the ECO layout with
its default draw and seeds 1 to 12, four side by side, 20 to 22 minutes each (the second default draw 30 minutes, beside the others). Every draw
passed with no judged marker. ``make eco-drc-windows`` told the windows apart and placed each
drawn clip on the 31 x 16 window grid (``runs/excerpts/r18-drc-windows.txt``):

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - windows drawn together
     - 312 of 496 (release 1.0: 308 over 13 draws, run r15)
   * - windows with an ECO cell, a removed cell or a rerouted net
     - 205 (45 with ECO cells, 33 with removed cells, 205 with the 2,781 rerouted nets)
   * - of those, drawn at least once
     - 163, every one with 0 judged markers
   * - not drawn
     - 42, of which 2 hold ECO cells (windows 6,12 and 10,12) and the rest rerouted nets only

The rerouted nets are those whose wires or vias differ between the start database and the ECO
layout, 1,602 changed, 751 new and 428 gone, which is sign-off's count. The 42 windows not
drawn lie mostly in rows 9 to 12. The sampler covered them no better in the
later draws (4 to 8 new windows each from seed 7 on), so 13 draws is where this stopped.
``make eco-drc-windows-bad`` shows the count failing on a draw of release 1.0, a draw without
its report, a draw missing a window and a draw with a judged marker.

The default draw was made twice. The first one's report was overwritten for a few minutes by an
early version of the bad-input test and then restored; the second draw, in
``build/eco1/signoff_drc_recheck``, gave the same markers and is the one counted above.

Fresh clone
-----------

Commit 850cb97 was cloned into an empty folder with ``build/`` linked to an empty cache
folder:

.. list-table::
   :header-rows: 1

   * - step
     - wall time
     - result
   * - ``make final eco``
     - 19 min 56 s
     - 1.0 final DEF sha256 6007f70020725177..., ECO final DEF sha256 28451dbe54f28a57..., as in r16 and r17
   * - ``make signoff SIGNOFF_FLAGS=--release``
     - 62 min 5 s
     - SIGNOFF PASS for ``signoff/bsc.toml`` (29 checks) and ``signoff/bsc_eco1.toml`` (30 checks)
       with the release bars; scan flush, four-state checks, equivalence (EQUIVALENT, both),
       grid, layers, SLVT, floorplan and the frozen table with its bad input pass
   * - ``make eco-worst-paths``
     - about 3 min
     - the port groups above

The last DRC draws and a synthesis in the main checkout shared the machine during the run.
The record figures did not move beyond sign-off's 2% (the record check passed in both
configurations), so nothing was recorded. Sign-off's lines are in
``runs/excerpts/r18-release-bsc.txt`` and ``runs/excerpts/r18-release-bsc_eco1.txt``, the own
scripts' in ``runs/excerpts/r18-own-checks.txt`` and the equivalence verdicts in
``tools/logs/r18-eqcheck.txt``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - setup slack, worst (func, SS)
     - +73.8 ps
     - +74.2 ps
   * - hold slack, worst (func, FF)
     - +5.1 ps
     - +5.1 ps
   * - power on the workload, TT
     - 107.8 mW
     - 107.8 mW
   * - static IR drop VDD / VSS
     - 1.11% / 1.08%
     - 1.11% / 1.08%
   * - coverage, lines / branches
     - 99.76% / 98.83%
     - 99.76% / 98.83%
   * - mutants caught
     - 28 of 30 and 19 of 20 (survivors 1, 5, 107)
     - 28 of 30 and 19 of 20 (survivors 1, 5, 108)
   * - bench time
     - 12.8 s
     - 14.3 s

Not checked
-----------

- The 42 windows listed as not drawn, and the other 142 windows of the die that no draw reached.
- ``ctrl_irq`` across a core reset alone with an interrupt enabled is compared with the model
  only where a bench run happens to have one enabled; no run sets that case up on purpose.
- The hand-off views of the ECO layout were not built again; the layouts are those of run r17,
  whose views were checked there.
- Survivor 107 (108 in the ECO draw) is still unproven, as in run r13.
