r09: IR drop, the flow's figure against sign-off's
==================================================

The flow's final report on the layout of run r05 (commit d777e73) gave a static drop of
4.06% on VDD and 4.63% on VSS, where sign-off's ir check on the same layout gave 1.12% and
1.09%. The flow's analysis (``analyze_power_grid`` in the layout tool) ran again on
``build/bsc/final/bsc.def``, with one setting changed at a time, until it met sign-off.
``flow/ir_drop.tcl`` does the runs through ``make ir``, all but row 1, which loaded both
views as the flow's report does. The lines of the two reports::

    flow, 6_report.log         Corner: slow  Total power: 1.59e-01 W  Supply voltage: 6.30e-01 V
                               Worstcase IR drop: 2.56e-02 V  Percentage drop: 4.06 %
    sign-off r05, ir           drop/VDD 1.124 % (at most 3), 7.87 mV at clkbuf_4_2__f_core_clk (52.434, 109.35)
                               note: static, with ideal supplies: VDD over its 26 pin shapes on M7

Cause
-----

The two analyses feed the supplies in the same way and use the same resistances. Without a
``-vsrc`` file the solver feeds a net over the whole of its block pins, which are the 26 M7
straps of each rail, so ``-source_type FULL``, ``STRAPS`` or ``BUMPS`` and bump pitches from
20 to 280 um left the flow's figure unchanged, and a ``-vsrc`` file with a source every 0.5 um
along every strap gave it again exactly (rows 2 and 3). Sign-off feeds the same 26 shapes. The
layer values of the platform's ``setRC.tcl`` are the ones that sign-off sets: M5 0.463, M6
0.380 and M7 0.401 ohm per square, 11.8 ohm per V4 and V5 cut and 8.2 ohm per V6 cut.

The difference is the power and the corner.

- The flow takes every cell at Liberty's power for the default activity, at SS and 0.63 V.
  That gives the cells 100 mW, against 20.4 mW on sign-off's workload run at TT. Most of it
  falls in the butterflies' adders, so the worst node sits in the top row of butterfly
  engine 1, above the last M6 strap (y 146.70 um).
- At SS the same power draws 11% more current from a supply that is 10% lower, so the same
  workload power reads 1.42% at SS and 1.15% at TT (rows 6 and 7).
- Both take the SRAM's Liberty power, 2.46 mW a macro (its clock energy at 860 MHz and
  leakage). Sign-off adds 1.5 mW to each, and this moves the worst node by 0.03 mV, because
  the macro current reaches M6 through the macro's own M5 straps.
- With the fast views loaded beside the slow ones, as in the flow's report, Liberty's power
  at the default activity comes out higher on 591 cells, up to twice as high and 2.4 mW in
  all, most of them adders and XOR cells in the butterflies. That session read 4.02%
  (row 1), and the slow views alone read 3.13% (row 2).

With the workload's instance powers and 1.5 mW added to each SRAM at TT, the flow's analysis
gave 1.15% and 1.12% at the node that sign-off names (row 6). The remaining 0.15 mV on VDD
and 0.20 mV on VSS were not traced. Sign-off solves in OpenROAD on its own database of the
DEF, and the two solvers also differ by 1.6% on a single 1 mW load at that node.

.. list-table:: Drop on the r05 layout
   :header-rows: 1

   * - row
     - setting changed
     - VDD
     - VSS
     - worst node on VDD
   * - flow
     - the flow's report: slow and fast views, SS, 0.63 V, default activity, 159 mW
     - 4.06%, 25.6 mV
     - 4.63%, 29.1 mV
     - not written
   * - 1
     - the same, in a session of its own, 156 mW
     - 4.02%, 25.3 mV
     - 4.59%, 28.9 mV
     - butterfly 1 ``_5102_``, M1 (97.308, 150.390)
   * - 2
     - slow views only, 154 mW
     - 3.13%, 19.7 mV
     - 3.53%, 22.3 mV
     - butterfly 1 ``_5015_``, M1 (101.304, 149.310)
   * - 3
     - sources every 0.5 um along every M7 strap (``-vsrc``)
     - 3.13%, 19.7 mV
     - 3.53%, 22.3 mV
     - as row 2
   * - 4
     - TT views, 0.70 V, 178 mW
     - 3.63%, 25.4 mV
     - 4.14%, 29.0 mV
     - butterfly 1 ``_5102_``, M1 (97.308, 150.390)
   * - 5
     - instance powers of the r05 workload run, 74.8 mW
     - 1.14%, 8.0 mV
     - 1.12%, 7.8 mV
     - ``clkbuf_4_2__f_core_clk``, M1 (52.434, 109.350)
   * - 6
     - 1.5 mW added to each SRAM, 107.8 mW
     - 1.15%, 8.0 mV
     - 1.12%, 7.9 mV
     - as row 5
   * - 7
     - row 6 at SS and 0.63 V
     - 1.42%, 8.9 mV
     - 1.39%, 8.7 mV
     - as row 5
   * - sign-off
     - r05 ir check
     - 1.12%, 7.9 mV
     - 1.09%, 7.7 mV
     - as row 5

Weak part of the grid
---------------------

The node that sign-off names is a BUFx12 of the clock tree, 2.6 um east of estimate bank 9
in the row M channel between banks 9 and 10 (x 49.86 to 63.94 um). The macro grid's halo
removes the core M5 straps within 2 um of a macro, and at a pitch of 5.4 um this channel
kept one M5 pair (VDD at x 56.652 um), as did the channel below it in row S, between banks 1
and 2. The other channels kept two or three. On row 6 the rail reads 0.6983 V under that
strap and 0.6920 V at the buffer 4.2 um away, so 6.3 of the 8.0 mV lie on the M1 and M2
rails. Denser M6 or M7 straps barely move it, and denser M5 straps halve it (rows 6a to 6c,
with the grid rebuilt on the r05 layout).

The candidate fix put the core M5 straps every 2.7 um, as over the macros, in
``flow/pdn.tcl``::

    -add_pdn_stripe -grid {core} -layer {M5} -width {0.12} -spacing {0.072} -pitch {5.4} -offset {0.3}
    +add_pdn_stripe -grid {core} -layer {M5} -width {0.12} -spacing {0.072} -pitch {2.7} -offset {0.3}

This takes 9.9% of the M5 tracks instead of 6.9%, by the rule of ``flow/check_grid.py``. M6
goes from 9.0% to 9.1% of its tracks, because the M6 straps now run on to the last M5 strap,
and M7 stays at 9.5%. ``flow/check_grid.py`` and ``make check-placed`` passed on the new
placement.

.. list-table:: Grid changes
   :header-rows: 1

   * - row
     - layout and power
     - grid
     - VDD
     - VSS
     - worst node on VDD
   * - 6
     - r05 final, row 6 power
     - r05
     - 1.15%, 8.0 mV
     - 1.12%, 7.9 mV
     - ``clkbuf_4_2__f_core_clk`` (52.434, 109.350)
   * - 6a
     - r05 final, row 6 power
     - M6 every 5.04 um (13.5% of the tracks)
     - 1.13%, 7.9 mV
     - 1.11%, 7.7 mV
     - as row 6
   * - 6b
     - r05 final, row 6 power
     - M7 every 5.76 um (19% of the tracks)
     - 1.10%, 7.7 mV
     - 1.08%, 7.6 mV
     - as row 6
   * - 6c
     - r05 final, row 6 power
     - M5 every 2.7 um
     - 0.54%, 3.8 mV
     - 0.50%, 3.5 mV
     - as row 6
   * - 2c
     - r05 final, row 2 power
     - M5 every 2.7 um
     - 2.21%, 13.9 mV
     - 2.32%, 14.6 mV
     - butterfly 0 ``_4403_`` (136.512, 66.690)
   * - P1
     - placed, SS, default activity
     - r05
     - 5.19%, 32.7 mV
     - 5.12%, 32.3 mV
     - butterfly 1 ``_5422_`` (108.162, 130.410)
   * - P2
     - same placement
     - M5 every 2.7 um
     - 3.34%, 21.1 mV
     - 3.18%, 20.0 mV
     - butterfly 0 ``_5479_`` (136.269, 61.290)
   * - P3
     - placed again with the new grid
     - M5 every 2.7 um
     - 3.33%, 21.0 mV
     - 3.03%, 19.1 mV
     - butterfly 0 ``_5479_`` (136.215, 61.290)
   * - P4
     - placed, TT, default activity, 1.5 mW added to each SRAM
     - r05
     - 5.99%, 41.9 mV
     - 6.09%, 42.6 mV
     - butterfly 0 ``_5479_`` (136.269, 61.290)
   * - P5
     - same placement
     - M5 every 2.7 um
     - 3.95%, 27.6 mV
     - 3.58%, 25.1 mV
     - as row P4
   * - P6
     - placed again with the new grid
     - M5 every 2.7 um
     - 3.99%, 27.9 mV
     - 3.45%, 24.1 mV
     - as row P4

The placed design (``make place`` at commit 6e10a5b) has no clock tree and no workload
activity, so its figures follow the default activity and stand above those of the final
layout. Rows P1, P2, P4 and P5 are one placement with each grid laid by ``IR_GRID``. Rows P3
and P6 are the flow's own floorplan and placement with the changed ``flow/pdn.tcl``.

The rows come from these settings of ``make ir SIGNOFF_OUT=build/signoff/r05`` (r05's
instance powers), where ``OLD`` is ``flow/pdn.tcl`` of commit d777e73 and ``PLACED`` is
``3_place.odb`` of a placement::

    row 2   IR_CORNER=SS IR_TABLE= IR_MACRO_MW=        row 6    (none)
    row 3   row 2 and IR_FEED_PITCH=0.5                row 7    IR_CORNER=SS
    row 4   IR_TABLE= IR_MACRO_MW=                     row 6c   IR_GRID=flow/pdn.tcl
    row 5   IR_MACRO_MW=                               row 2c   row 2 and IR_GRID=flow/pdn.tcl
    P1      IR_ODB=PLACED IR_CORNER=SS IR_MACRO_MW= IR_GRID=OLD
    P4      IR_ODB=PLACED IR_GRID=OLD                  P2, P5   IR_GRID=flow/pdn.tcl instead
    feeds   IR_FEED_PITCH=20 or 40, or IR_FEED_PITCH=0.5 IR_FEED_STRAPS=2

Supplies at the top level
-------------------------

Sign-off's figure holds when the top level ties every M7 strap along its length. Fed at points
only, on row 6's power, the drop grew to 1.32% with a point every 20 um along each strap,
1.61% every 40 um, and 1.29% with every second strap of each rail left out. The IR report of
the hand-off (``flow/ir_readme.py``) now states this condition with the strap count, pitch and
positions, the source model and the power behind the figure.

Routed with the denser grid
---------------------------

The change was taken through the whole flow on top of the clock trunk rule of r08 (run r09r,
``make final`` with 6 threads from the synthesized netlist of r06), and read with
``tools/flow_summary.py``:

.. list-table::
   :header-rows: 1

   * - figure
     - r08, M5 every 5.4 um
     - r09r, M5 every 2.7 um
   * - placed setup WNS at SS
     - +47.0 ps
     - +23.1 ps
   * - global route edges over the derated capacity
     - 7
     - 21
   * - global route wire length
     - 749,392 um
     - 752,427 um
   * - routed setup WNS at SS (flow's extraction)
     - +73.8 ps
     - +52.8 ps
   * - routed hold WNS at FF
     - +5.1 ps
     - +4.5 ps
   * - hold buffers, tree and global route
     - 1,897 + 501
     - 1,809 + 525

The straps over the logic take vertical M5 tracks that the signals use, and the denser grid
cost 21 ps of setup and tripled the edges over capacity, for a drop that was already 1.12%
against a limit of 3%. The grid was left at 5.4 um. The one-pair channels stay the weakest
part of the grid, and straps added in those channels alone would be the next step if the
SRAMs' real power raised the drop.

Not checked
-----------

- The layout with the denser grid (r09r) was routed but not signed off, and its IR drop was
  not computed on its own routing.
- Rows 6a to 6c and 2c lay the grid again on a routed layout without regard to its signal
  wires, so they estimate the grid's effect only.
- In OpenROAD itself, with Liberty loaded, ``set_pdnsim_inst_power`` changed the printed
  total but not the solution (22.9 mV at 107.8 mW, against 22.4 mV on Liberty's power).
  ``make ir`` runs in the layout tool, where the powers take effect.
- The SRAM's real array power is still unknown, and current density was not judged.
