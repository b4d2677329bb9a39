r06: sign-off of the current main from an empty build folder
============================================================

Commits 8a51050 and 22dc937 changed the Makefile, the stage stamps and the tool layer after
r05, and the locked limits gained the outline goal (die area at most 46,550 um2). Main at
6e10a5b was cloned into a fresh folder with ``build/`` linked to an empty folder, and
``make signoff THREADS=8`` ran there. The run took 36 min 12 s of wall time, with other jobs sharing
the machine: synthesis, the flow to GDS, the whole sign-off run and the project's own
scripts on the final netlist and layout.

Sign-off ended in SIGNOFF PASS with 29 checks passed, the outline goal among them, and
frozen, antenna, rebuilt, levels and faults not applicable
(``runs/excerpts/r06-signoff.txt``). The project's own scripts all passed
(``runs/excerpts/r06-own-checks.txt``): the scan flush, the X check after reset on the RTL
and on the final netlist, equivalence of the final netlist with the RTL, grid share, layers,
SLVT share and the floorplan check.

Every figure came out as in r05, as it should, since the flow's inputs did not change:

.. list-table::
   :header-rows: 1

   * - figure
     - r05
     - r06
   * - setup slack, worst (func, SS)
     - +84.5 ps
     - +84.5 ps
   * - hold slack, worst (func, FF)
     - +6.1 ps
     - +6.1 ps
   * - port registers from the mean arrival
     - 9.6 ps
     - 9.6 ps
   * - static IR drop VDD / VSS
     - 1.12% / 1.09%
     - 1.12% / 1.09%
   * - power on the workload
     - 107.8 mW
     - 107.8 mW
   * - die area
     - 46,543 um2
     - 46,543 um2 (goal at most 46,550)
   * - global route edges over the derated capacity
     - 6
     - 6

As in r05, the DRC deck ran on the 100 windows of the default draw, and the IR drop and the
paths through the SRAMs are estimates.
