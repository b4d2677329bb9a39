r12: the last global-route edges, by cause
==========================================

The final layout (r10, r11) leaves 7 gcell edges one track over the derated capacity at
global route, all with free tracks, and detailed routing is clean. Run r07 tried placement
changes around the hot spot and moved the edges without removing them. This run reads what
crosses the edges and tries the two causes that the reading gives. Every variant starts from
commit d26c762 (the layout inputs of f7b3407) in a clone of its own with an empty
``build/``, runs ``make groute THREADS=4``, and ``tools/flow_summary.py`` reads the figures.
Each variant's change is in ``runs/patches/`` under its name.

What crosses the edges
----------------------

The congestion report of the base lists the nets on each edge. All 7 edges are horizontal,
at x = 206.9 to 208.1 um and y = 75.8 to 82.1 um, in the middle band just under the
south-west corner of estimate bank 12. The 129 nets on them are:

- the write-data and bank-select gates of the bank wrappers of estimate banks 12 to 15
  (``u_est_mem.g_bank[N].u_sram``, about 150 cells a bank), which the placer put at x = 196
  to 224 um, next to their inputs, the lane broadcasts from the middle band. Their outputs
  then run east along the band to the input registers in the channels of banks 13 to 15,
  up to 80 um away;
- the window registers of ``u_regs`` (``cfg_ws``, ``cfg_step``) and the scheduler gates that
  read them, with their clock leaf;
- repair buffers on the same broadcasts.

All 7 edges of the base lie in the two gcell columns over one pair of M5 supply straps
(core x = 2.46 + 5.4 k um, here k = 38, x = 207.7 um). The M2-to-M5 via stacks of each strap pair take horizontal tracks
in their column, so a crowded band overflows there first. Of the edges of the variants
below, 37 of 58 lie on a strap column of that variant's grid; of the rest, 13 lie at a
macro's pin edge (twiddle banks 0 and 1, bank 13), 6 at the mouths of two row S channels and
2 in the open band. The capacity of the edges listed ran from 7 to 28 tracks; the capacity
of the edges that did not overflow was not read.

Variants
--------

.. list-table::
   :header-rows: 1

   * - run
     - change from the base
     - placed WNS SS
     - GR edges over
     - GR wire length
     - GR WNS after repair
     - hold buffers (tree + GR)
     - placed cells
   * - base
     - none (main at d26c762)
     - +47.0 ps
     - 7
     - 749,392 um
     - +55.0 ps
     - 1,897 + 501
     - 53,341
   * - r12a
     - each bank wrapper's input gates fenced with its input registers in the channel, every bank
     - +39.1 ps
     - 11
     - 833,760 um
     - +64.6 ps
     - 1,794 + 519
     - 54,697
   * - r12b
     - as r12a, row M banks only
     - +54.9 ps
     - 10
     - 781,838 um
     - +19.5 ps
     - 2,622 + 521
     - 54,145
   * - r12c
     - placement density capped at 50% over y = 74.0 to 83.1 um, the band under row M, in
       global placement only
     - +36.8 ps
     - 10
     - 785,388 um
     - +29.7 ps
     - 1,319 + 631
     - 53,902
   * - r12d
     - as r12c, and over y = 46.2 to 55.0 um, the band over row S
     - +17.6 ps
     - 8
     - 782,531 um
     - +26.9 ps
     - 1,959 + 573
     - 54,058
   * - r12e
     - M5 strap pitch 10.8 um instead of 5.4
     - +46.0 ps
     - 9
     - 748,248 um
     - +47.4 ps
     - 1,814 + 646
     - 53,343
   * - r12f
     - M5 strap pitch 8.1 um
     - +44.2 ps
     - 2
     - 749,561 um
     - +26.5 ps
     - 1,666 + 556
     - 53,340
   * - r12g
     - r12b and r12f together
     - +53.8 ps
     - 8
     - 781,910 um
     - +27.5 ps
     - 1,908 + 632
     - 54,189

Where the edges went:

- r12a took the hot spot under bank 12 away, but the channels of row S then held 450 cells
  each where 148 had been, and 11 edges rose at their mouths (x = 51.9 to 59.9 and 99.2 to
  106.0 um, y = 41.6 to 45.6 um). The broadcasts run into every channel, and wire length grew
  by 11%.
- r12b kept row S as it was. Its edges lay at the pin edge of twiddle bank 1 (x = 167.0 to
  169.3 um, y = 84.4 to 91.8 um) and on two strap columns of the band.
- r12c and r12d moved the edges to other strap columns of the band (16 of 18 edges, x = 56
  to 229 um).
- r12e left a strap column at x = 207.7 um, where the hot spot is, and gave 9 edges there.
  r12f puts no strap on that column: 2 edges remained, at (207.2, 81.8) and at the pin edge
  of bank 13 (240.3, 89.8).

r12f to the end
---------------

r12f, the only variant near the aim, ran on to the final layout (``make final THREADS=4``)
and through sign-off's ``power`` and ``ir`` checks (``signoff run signoff/bsc.toml --only
power,ir --out build/signoff_ir -j 4``, 9 min). The base's flow figures come from ``make
final THREADS=4`` on main, whose DEF came out equal to that of r10 and r11 (sha256
6007f70020725177...), and its sign-off figures are those of r10.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - r12f
   * - GR edges over the derated capacity
     - 7
     - 2
   * - routed setup WNS at SS (flow)
     - +73.8 ps
     - +60.9 ps
   * - routed hold WNS at FF (flow)
     - +5.1 ps
     - +5.0 ps
   * - routed cells
     - 56,136
     - 55,928
   * - static IR drop VDD / VSS (sign-off)
     - 1.11% / 1.08%
     - 1.29% / 1.24%
   * - power on the workload (sign-off)
     - 107.8 mW
     - 107.9 mW

Decision
--------

No variant reached the aim of no edge over capacity. r12f came nearest, but it gives up
12.9 ps of setup and 0.18 points of IR drop, and the closure work asks for setup and hold no
worse, so the grid stays at 5.4 um and the layout of r10 stands. The edges are a property of
the band's horizontal capacity on the strap columns: each change that relieves one column
loads another. Removing them needs fewer horizontal wires in the middle band (a register
stage on the bank 12 to 15 broadcasts, which changes the frozen RTL) or more band height
(which the outline goal forbids at 549 rows). Both are left for a later RTL revision.
