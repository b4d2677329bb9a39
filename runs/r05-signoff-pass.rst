r05: sign-off pass
==================

The layout of commit d777e73 (``make final``, then ``signoff run signoff/bsc.toml --record``)
gave SIGNOFF PASS with 28 checks passed and frozen, antenna, rebuilt, levels and faults not
applicable. The whole run took 22 minutes on 8 cores. ``runs/excerpts/r05-signoff.txt`` holds
its lines and ``runs/signoff.csv`` its figures.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst over modes and corners
     - +84.5 ps (func, SS)
   * - hold slack, worst
     - +6.1 ps (func, FF)
   * - port registers from the mean arrival
     - 9.6 ps on core_clk (limit 58), 1.4 ps on ctrl_clk (limit 116)
   * - clock slew at TT
     - 27.4 ps (limit 60)
   * - static IR drop
     - 1.12% VDD, 1.09% VSS (limit 3%)
   * - power on the workload, TT
     - 107.8 mW, with 1.5 mW for each SRAM
   * - router violations, opens, shorts
     - 0
   * - drc markers judged
     - 0 (45,463 in 14 rules that stock blocks break too)
   * - utilization of the core
     - 53.8%

The project's own scripts on the same final layout all passed: the scan flush through the 8
chains (``SCAN FLUSH PASS: 8 chains, 1547 cycles``), the after-reset X check on the RTL and
on the final netlist, equivalence of the final netlist with the RTL (EQUIVALENT, exit 0),
the grid track share (M6 9.0%, M7 9.5%), layers (nothing above M7 in the LEF, DEF or GDS),
SLVT share (4.1%) and the floorplan check.

Not checked: the IR drop rests on the SRAMs' stated 1.5 mW and their typical-only Liberty,
so it is an estimate, as are the paths that touch the SRAMs. The DRC deck ran on 100 of the
die's 496 windows, as sign-off draws them. Glitch power is left out.
