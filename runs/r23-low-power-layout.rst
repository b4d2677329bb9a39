r23: Low-power implementation, layout and sign-off
==================================================

Release 1.1's RTL with ``lp/lp.patch`` (84 register gates over 5,913 flops and 22 macro gates)
went through release 1.0's flow unchanged in its settings, by ``make lp-final THREADS=8`` in
``/work/main`` at commit b8b1e2e's build inputs: the same 549 rows, macro rows, bands, pin
script, grid, straps and tree rules. Nothing was moved, since no path, congestion or picture
gave a reason. The flow's scripts learned three things about gates, each a no-op for a
design without them (releases 1.0 and 1.2 rebuilt to the same routed DEFs in this session):

- ``flow/scan_swap.tcl`` puts ``scan_en`` on the test enable of the 84 register gates and leaves
  the 22 macro gates tied low. Its first version destroyed a tie cell while still walking the
  instance list and stopped with "the object was destroyed"; the gates are now listed first.
- ``flow/macro_clocks_off.tcl`` takes the macro gate's clock pin off before the tree instead of
  the macro's, and ``flow/cts_repair.tcl`` places each macro gate beside its macro's clock pin,
  fed by the macro's own BUFx12 as in release 1.0. Registers behind a gate count at the gate's
  clock pin when the buffer's branch is chosen.
- ``flow/check_floorplan.py`` wants the macro gates' test enables tied low and every other gate
  on ``scan_en``.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - release 1.3
     - release 1.0
   * - synthesis cells, flops
     - 41,154, 10,663 (``u_tracker`` 3,956 against 6,013, ``u_report`` 2,178 against 4,349)
     - 47,567, 10,645
   * - placed, ideal clocks, setup at SS
     - -13.0 ps (detector power sum, ``square`` to ``power[62]``)
     - +47.0 ps
   * - after the tree, setup at SS / hold at FF
     - +16.8 / -1.7 ps, 2,740 hold buffers, 666 of them on SRAM inputs
     - 1,315 hold buffers on SRAM inputs
   * - global route overflow
     - 8 gcell edges one track over the derated capacity
     - 7
   * - routed and final, setup at SS / hold at FF
     - +64.0 / +6.4 ps
     - +73.8 / +5.1 ps

The cell count by unit is in ``runs/excerpts/r23-cells-by-unit.txt``. The placed miss was a synthesis draw on an unchanged path; the repair after the tree mended it,
and the worst path after routing is a butterfly product (+64.0 ps). The gates cut the hold
buffers on the SRAM inputs by half, because the wrapper's address and data registers sit behind
their input gate and arrive later.

Clock insertion
---------------

``make lp-clock-insertion`` (``flow/clock_insertion.tcl``) times every clock sink on the final
layout with the flow's SPEF and sorts it by clock, kind and gate level
(``runs/excerpts/r23-clock-insertion.txt``):

.. list-table::
   :header-rows: 1

   * - sinks at SS
     - count
     - mean
     - least, most
   * - ``core_clk`` flops, no gate
     - 4,482
     - 294.4 ps
     - 280.2, 304.4 ps
   * - ``core_clk`` flops behind one gate
     - 5,913
     - 295.8 ps
     - 277.0, 314.3 ps
   * - clock gates, at their clock pin
     - 106
     - 212.3 ps
     - 148.5, 242.6 ps
   * - SRAM clock pins, behind their gate
     - 22
     - 254.3 ps
     - 231.8, 265.1 ps
   * - ``ctrl_clk`` flops
     - 268
     - 300.7 ps
     - 298.6, 302.7 ps

The tree builder balanced the gated subtrees against the free leaves within 1.4 ps of mean.
The two clocks' flops lie 5.5 ps apart at SS (limit 15 ps; release 1.0 3.9 ps, the speed grade
46.5 ps), and ``make lp-clock-insertion-bad`` fails with a limit of 1 ps. Sign-off's mean
arrivals agree: 295.2 ps and 300.7 ps. Insertion is about 60 ps longer than release 1.1's,
which the integration notes give to the top level.

Sign-off
--------

``signoff run signoff/bsc_lp.toml --record -j 12``: SIGNOFF PASS, 28 checks passed, 6 not
applicable (``runs/excerpts/r23-signoff.txt``). The first full run failed the bench's
random-start run: the wrapper's macro clock check judged the first cycle after a random power-up
in reset, when ``req_q`` and the gate's latch are still unknown. The check now starts a cycle
after the first edge in reset; 40 random starts in the simulator passed, where the old check
failed at seed 5.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup, worst (func, SS, TT, FF)
     - +64.0, +294.4, +344.5 ps
   * - hold, worst (func, SS, TT, FF)
     - +21.0, +11.7, +6.5 ps
   * - clock gating checks
     - inside the slack check, both modes, every corner
   * - power on the workload, TT
     - 56.46 mW (goal at most 65.0 mW)
   * - IR drop VDD / VSS
     - 0.55% / 0.47%, 1.5 mW per SRAM
   * - cells placed, SLVT share
     - 51,732, 4.2%
   * - measurement cycles x engines
     - 26,934 x 2 = 53,868
   * - mutants
     - 27 of 30, 19 of 20; four survivors in ``tb/pending``
   * - gatesim
     - 24 of 24; the final netlist simulates at 2.1 us/s against 8 us/s for the speed grade's, so
       its ``windows`` runs took 27 min each

Power split
-----------

``make lp-power-split`` on this run, next to release 1.1's of run r22:

.. list-table::
   :header-rows: 1

   * - part
     - release 1.1, mW
     - release 1.3, mW
   * - flops (10,663)
     - 11.97
     - 6.09
   * - clock gates (106)
     - 0.00
     - 0.10
   * - clock tree
     - 4.96 (430 cells)
     - 2.88 (565 cells)
   * - other logic
     - 3.50
     - 3.37
   * - logic, all but the SRAMs
     - 20.43
     - 12.45 (target at most 15.0)
   * - SRAMs, Liberty clock pin
     - 50.89
     - 7.79
   * - SRAMs, Liberty leakage and other pins
     - 3.51
     - 3.23
   * - SRAMs, stated 1.5 mW each
     - 33.00
     - 33.00
   * - total
     - 107.82
     - 56.46

The logic saving of 7.98 mW does not depend on the SRAM model. The 43.1 mW off the SRAM clock
pins is the fakeram model's clock-pin term times the gates' duty, an estimate for a compiled
SRAM. By unit, the gated units' flops fell from 7.81 to 1.92 mW (``u_est_mem`` 3.01 to 1.02,
``u_tracker`` 1.80 to 0.39, ``u_report`` 1.34 to 0.10, ``u_regs`` 1.15 to 0.16, ``u_twiddle`` 0.51 to 0.25); the transform,
scheduler, ingest and detector keep their muxes and their 3.93 mW.

Gate list
---------

``make lp-gate-list`` lists all 106 gates with unit, flops, enable duty and clock toggle rate
from sign-off's activity (``runs/excerpts/r23-gate-list.txt``). Rate and duty agree to
the fourth decimal on every gate: estimate banks 17.11% at the input and macro gates and 8.6% at the
output gate, twiddle banks 31.3%, tracker banks 0.14%, the register file's access gate 0.24%,
every other gate under 0.1%. ``make lp-gate-list-bad`` gives the first best-beam gate its input
clock's rate and fails.

Proofs and own checks
---------------------

``make lp-units``: the SRAM wrapper proved against release 1.1's on a macro model that acts only
with ``ce_in`` high (a miter in sby with ABC's pdr, after the equivalence tool gave no answer in
677 s), every other unit proved sequentially equivalent at its ports with the wrapper boxed,
the clock gates kept as gates, and the top compared in lockstep over three random seeds of
200,000 cycles and the bench's 13 runs, with no mismatch. ``make lp-units-bad`` rejects the
wrapper with its macro gate on ``req`` or tied high and the report unit with a registered take
or a gated ``used`` (``runs/excerpts/r23-units.txt``). The top is compared, not proved: the
equivalence tool saw no clock tick during the reset of both pins, which therefore never passed
the synchronizers, and a proof without a reset gave no answer in 270 s. The random stimulus
never completes a report, so the report handshake with a full FIFO rests on the unit proof.

Also passed: equivalence of the final netlist with the RTL (EQUIVALENT, 22 macros boxed, after
the reference learned to read the sequential library for the gate cells), scan flush through
all 8 chains with the gates opened by ``scan_en`` (7 core chains of 1,484 or 1,485 flops, 266
on ``ctrl_clk``), the four-state check on RTL and netlist, grid, layers, SLVT, the floorplan and
scan check and its macro-gate fault, the abstract's pins against release 1.1's, and the macro
clock check stopping the workload with the macro gates tied open (``make lp-macro-clock-bad``).

Not checked
-----------

- Only sign-off's default DRC draw of 100 of 496 windows ran on this layout.
- Survivor 107 (bank 7's ``rd_pending`` reset to 1) is unproven as in every release; survivor
  16 (the settings gate's clock inverted) is explained by reading, not proved.
- The insertion figures above come from the flow's extraction, sign-off's from its own; the two
  means agree to 0.1 ps.
