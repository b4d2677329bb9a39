r04: first routed pass and the first whole sign-off run
=======================================================

``make final`` at commit fd64b94 took the placed design through the clock tree, routing,
fill and the GDS merge, and ``signoff run signoff/bsc.toml`` then ran every check on it
(``build/signoff_full``).

Clock tree
----------

Two rules of the plan did not survive measurement.

- Hung directly on the leaf net of its input registers, each macro's clock arrived about
  40 ps behind those registers at FF. Hold was -43 ps on 1,840 endpoints and repair wanted
  4,682 buffers, and a delay buffer after the leaf made it worse. Each macro now gets its own
  BUFx12, fed from the branch two levels above its registers' leaf and placed within 45 um
  of its clock pin (``flow/macro_clocks_off.tcl``, ``flow/cts_repair.tcl``).
- The ``ctrl_clk`` tree came out about 120 ps shallower than ``core_clk``'s, which gave
  -85 ps of hold at SS on the paths between the clocks. ``flow/cts_repair.tcl`` adds BUFx4
  stages at the ``ctrl_clk`` root until the mean latencies at SS are within half a stage
  (five buffers).

Global route first had 69 gcell edges over the derated capacity, in the horizontal layers
under the bank 12 and 13 pair and at the macro pin edges, where the input logic of banks 12
to 15 gathers and where 408 register-file cells were placed in the middle band instead of the
north band. Reserving 15% instead of 25% of M6 and M7 (the straps already take about a tenth)
and building the tree without its non-default spacing rule left 6 edges one track over the
derated capacity and none short of tracks, so detailed routing was started.

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree
     - routed
   * - setup WNS at SS, flow's extraction
     - +23.1 ps
     - +84.5 ps
   * - hold WNS at SS / FF
     - +24.9 / +1.5 ps
     - +16.1 / +6.3 ps
   * - core_clk mean latency SS / FF
     - 266.8 / 160.9 ps
     - 240.9 / 143.2 ps
   * - router violations
     -
     - 0
   * - cells (no taps, fill or macros)
     - 55,660
     - 56,083
   * - SLVT share
     - 2.9%
     - 4.1%

SRAM inputs
-----------

Hold at FF on the SRAM inputs is positive on every macro after routing, worst +16.2 ps
(twiddle bank 1). The flow put 1,315 hold buffers on the 1,628 macro inputs, 0.81 per input,
against about two per input that the plan kept room for. The most were 121 on estimate bank
15 and 105 on bank 0, the fewest 4 on twiddle bank 1. The channels measured 14.08 to 14.62 um
between macros (10.1 to 12.6 um of rows inside the halos), the middle band 36.9 um and the
north band 21.3 um of rows.

Sign-off
--------

The run ended in SIGNOFF FAIL with 20 checks passed. Every failure had one cause::

    ERROR rtl          0 of 1 items passed, 20 s
            error run: yosys exited with 1: .../layout/final.v:62597: ERROR: Cannot add cell
            `\ctrl_clk_delay_0' because a signal with the same name was already created
    FAIL  parasitics   0 of 3 items passed, 373 s
            fail SS: 5 of 59777 loaded nets have no or partial parasitics (unrouted or open?):
            ctrl_clk_delay_0, ctrl_clk_delay_1, ctrl_clk_delay_2, ctrl_clk_delay_3, ctrl_clk_delay_4

The ``ctrl_clk`` delay buffers and their output nets had the same names. The nets are now
``ctrl_clk_delayed_N`` (commit d777e73), and the next run is r05. Slack, clocks, electrical,
routing, drc, lvs, grid, placement and mutants already passed in this run.
