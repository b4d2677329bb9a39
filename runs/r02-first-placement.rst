r02: first placement on the derived outline
===========================================

``make place`` at commit 3cd8c59: synthesis, the outline from ``flow/floorplan.py``, the
22 macros in back-to-back pairs, pins on the north edge, taps, grid, scan swap, a first
placement and the scan stitch, then timing-driven placement and repair. Timing is read in a
fresh session on ``build/bsc/place/bsc.def`` with ``constraints/bsc_func.sdc`` at SS, with
ideal clocks.

Outline
-------

Cells at scan-flop area are 7,682 um2 and the macros 15,449 um2, so 52% needs a core of
44,484 um2. At 2:1 with whole rows this gives a core of 300.78 x 148.23 um (549 rows) and a
die of 305.10 x 152.55 um. The middle band came out at 36.9 um and the north band at 21.3
um, split by the area of their units. Row S channels are 14.1 to 14.6 um wide, and the two
gaps beside the twiddle pair in row M take the rest (38.3 um each).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - worst setup slack, SS
     - +11.5 ps
   * - total negative slack
     - 0
   * - worst hold slack, SS
     - +34.2 ps
   * - cells (without taps and macros)
     - 52,940
   * - utilization, cells and macros over the core
     - 53.2%
   * - SLVT share
     - 3.2%
   * - scan chains
     - 7 of 1,482 or 1,483 flops on core_clk, 1 of 266 on ctrl_clk

The worst paths are the butterfly products of engine 1 (``prod_ri[29]``, ``[30]``, ``[31]``)
at +11.5 to +16.2 ps, a full 16 x 16 multiply in one stage, then the detector squares at
+42 ps. The clock tree has not been built, so its skew will come off this margin. A
global route of this placement, made once outside ``make``, used 21% of the routing
resources and left 57 gcell edges over their adjusted capacity, all with free tracks.

Not checked here: hold at the fast corner, clock skew, and routing.
