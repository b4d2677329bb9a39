r07: register-file placement and the last global-route edges
============================================================

The first pass left two loose ends in the placement: register-file cells (``u_regs``) in the
middle band, where the plan puts that unit in the north band under the control pins, and a
few gcell edges over the derated capacity at global route. All runs below start from the
synthesized netlist of r06 and stop after global route (``make groute``, 4 threads), and
``tools/flow_summary.py`` read their figures from the flow's logs and reports.

What the register file connects to
----------------------------------

``flow/unit_links.tcl`` on the placed DEF of r06 counts, for every ``u_regs`` cell, which
unit drives its inputs and which units its outputs reach, through repair buffers, with scan
and clock pins left out:

.. list-table::
   :header-rows: 1

   * - other unit
     - pins of u_regs driven from it
     - its cells driven by u_regs
   * - u_sched
     - 14
     - 1,141
   * - u_tracker
     - 315
     - 393
   * - u_ctrl_axi
     - 158
     - 70
   * - u_twiddle
     - 122
     - 155
   * - u_est_mem
     - 71
     - 29
   * - others
     - 50
     - 97

Of the 3,777 cells, 1,433 lay in the north band, 995 in the middle band and 1,349 in the
row M gaps beside the twiddle pair. The window and spacing registers (``cfg_ws``,
``cfg_step``, ``cfg_spacing``) feed the scheduler's window logic, and the scheduler's and
the tracker's cells lie mostly in the middle band (1,599 and 5,614 of their cells in r06).
Only the AXI side of the register file has its partner in the north band.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change from r06
     - placed WNS SS
     - GR edges over
     - GR wire length
     - GR WNS after repair
     - hold buffers (tree + GR)
     - placed cells
   * - r06
     - none
     - +47.0 ps
     - 6
     - 748,861 um
     - +58.7 ps
     - 1,897 + 416
     - 53,341
   * - r07a
     - every ``u_regs`` cell fenced in the north band during placement
     - -59.6 ps
     - 26
     - 854,674 um
     - +34.5 ps
     - 1,455 + 566
     - 54,005
   * - r07b
     - density cap of 50% over (196, 68)-(226, 83.1) um, the r06 hot spot
     - -23.7 ps
     - 7
     - 761,798 um
     - +40.8 ps
     - 1,668 + 462
     - 53,514
   * - r07c
     - placer's congestion aim at 90% of the derated capacity
     - +38.3 ps
     - 18
     - 755,892 um
     - +32.8 ps
     - 1,882 + 403
     - 53,402
   * - r07d
     - middle band 40.8 um, north band 17.4 um
     - +44.6 ps
     - 11
     - 774,896 um
     - +61.2 ps
     - 2,008 + 483
     - 53,740
   * - r07e
     - global route given 100 rounds (with the clock trunk rule of r08)
     - +47.0 ps
     - 7
     - 749,392 um
     - +55.0 ps
     - 1,897 + 501
     - 53,341

Fencing the register file north lengthened the wires by 14% and quadrupled the overflow,
and placement lost 107 ps of setup: the middle band is the right place for the cells that
the scheduler and the tracker read, so the fence was not kept and the plan's band table now
says so. The north band keeps the AXI side, where the placer puts it unaided.

The r06 edges over capacity all lie at x = 207 um, y = 76 to 81 um, under the south-west
corner of the bank 12/13 pair. The nets through them are the write and control broadcasts
of banks 7 and 12 to 15 (``u_est_mem.g_bank[*].u_sram``), the window registers of ``u_regs``
and the scheduler logic that reads them, all drawn to that corner. Capping the density there
(r07b) moved the edges west to x = 99 to 110 um in the same band. Aiming the placer lower
(r07c), giving the middle band 4 um more (r07d) and giving the router 100 rounds instead of 30 (r07e, on the tree of r08, which
it stopped short of at 8 edges and ended at 7, as r08 did) did not remove them either. In every run the edges
were one track over the 25% derated capacity and all had free tracks, and detailed routing
of r06 ended with no violation. None of the changes was kept.

Open
----

The aim of no edge over the derated capacity was not reached: 6 edges remain in r06 and
7 in the final layout (r08). A fence for the scheduler's window logic together with the
window registers, or a register stage on the bank 12 to 15 broadcasts, would be tried next.
The density cap and band split were judged at global route only.
