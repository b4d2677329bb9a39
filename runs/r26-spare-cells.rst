r26: Spare cells in the low-power layout
========================================

Release 1.3's low-power flow ran again with the spare stage switched on (``make lp-final
THREADS=8`` in ``/work/main`` at commit 2c2dff6's build inputs; the final stage was repeated at
6 threads after its report had been read while it was being edited, and the routed DEF came out
the same, sha256 474520f5...). Synthesis, floorplan, pins, grid, gates and tree rules are release
1.3's, and their stamps did not change. ``flow/spare_cells.tcl`` ran after the timed global
placement and put in 56 groups of 15 cells (840 cells, 104.5 um2) at points taken from the
floorplan by query (plan, "Spare cells for metal-only fixes (release 1.4)").

Placing the groups
------------------

The first draw followed the plan's first figures: a row of groups every 23.14 um along each
band, and each channel group 30.5 um above its macro base. On the placed database the spare
check failed on 1,135 cells:

- 3,961 cells lie in the two open gaps beside the twiddle pair (13.66 um wide, outside every
  fence), up to 32.3 um from a spare. No group stood there.
- The row S channels are closed by the core edge. The tracker's write-data registers of banks 2
  and 3 sit at the bottom of channels S5 and S6, 34.7 and 36.9 um from the group at 30.5 um.
- Row M channels hold their registers near the middle band, and the cells halfway up were
  26 to 28 um from both the channel group and the bands.

The second draw puts the channel groups in the middle of the stretch that the band rows do not
reach (18.76 um in row S, 106.79 um in row M) and adds one group in each open gap. On a trial
legalization of the same global placement its worst figure was 24.95 um at channel S6, because the band rows stood up to 5.5 um off the channels'
registers. The third draw, which is the stage as committed, takes each channel group's x and
the band columns from the fenced registers, so that every row S channel has a band group right
above its mouth. The check then passes with 1.1 um in hand (``runs/excerpts/r26-spares.txt``):

.. list-table::
   :header-rows: 1

   * - region
     - placed, um
     - final, um
   * - north band
     - 23.00
     - 22.98
   * - middle band
     - 22.71
     - 22.65
   * - open gaps beside the twiddle pair
     - 23.27
     - 23.27
   * - row M channels (worst)
     - 22.09 (M4)
     - 22.68 (M1)
   * - row S channels (worst)
     - 23.87 (S2)
     - 23.87 (S2)

The worst cells are write-data registers at the seam between a row S channel group and the band
row above it. Hold and repair buffers placed after the fences were released (``rebuffer*``,
``hold*``) stay within 22.7 um.

Stages against release 1.3
--------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - release 1.4 (r26)
     - release 1.3 (r23)
   * - placed function cells, ideal clocks, setup / hold at SS
     - 47,113, -9.6 / +35.3 ps
     - 47,113, -13.0 / +33.8 ps
   * - after the tree, setup at SS / hold at FF
     - +18.7 / +1.3 ps
     - +16.8 / -1.7 ps
   * - hold buffers after the tree, on SRAM inputs
     - 2,999, 1,152
     - 2,740, 666
   * - tree levels, ``core_clk`` mean insertion at SS after routing
     - 8, 277.3 ps
     - 7, 295.2 ps
   * - global route overflow
     - 7 gcell edges one track over
     - 8
   * - routed and final, setup at SS / hold at FF
     - +85.5 / +5.8 ps
     - +64.0 / +6.4 ps
   * - final function cells, spares
     - 51,984, 840
     - 51,702, none

No function cell group was moved: the spares take free sites next to where the timed placement
put the cells. Detailed placement moved cells by 0.4 um on average and 23,935 um in all,
against 23,730 um in release 1.3, the largest move 51.9 um in both. The same 47,113
function cells came out of the placement repair.

The tree builder drew eight levels for ``core_clk`` where release 1.3 had seven.
``flow/cts_repair.tcl`` feeds each macro's clock buffer two levels above the leaf of its input
registers, so the macros now tap level 2 instead of level 1 and see the edge 20 ps ahead of the
flops at SS instead of 41 ps. Hold at the macro inputs therefore took 1,269 buffers after
routing where release 1.3 took 798. Every target still holds, so the tree was left as drawn.

Checks on this layout
---------------------

- Spare check on the placed and final databases: PASS, 56 groups, every input on its own tie-low
  net, every output open, don't-touch on all but the 112 flops, one group in each of the 15
  channel fences. ``make lp-spare-check-bad``: channel S3 without its group fails (channel S3
  holds 0 groups, 41 registers of bank 5 up to 35.1 um away), the middle top-row XOR moved
  10 um north fails (34 north band cells up to 27.3 um away), and a spare NAND driving a
  function inverter fails (``spare_32_nand0/Y drives 1 pins``).
- Placed-design check on the placed and final DEFs: PASS, 112 tied spare cells set aside. A
  function flop clocked from ``spare_0_lo`` fails it (``rst_ctrl_axi`` named in the endpoint
  failure).
- Floorplan and scan check on the placed and final DEFs: PASS, 112 tied spare flops set aside,
  8 chains of 1,484 to 1,485 flops and 266. The SLVT share leaves the spares apart (5.2% of
  52,014). A spare flop renamed to ``u_regs.planted_dff`` and a spare flop with SE on
  ``scan_en`` each fail as a scan flop on no chain.
- Clock insertion: ``core_clk`` 277.3 ps, ``ctrl_clk`` 281.7 ps at SS, 4.4 ps apart.

Sign-off
--------

``signoff run signoff/bsc_lp.toml -j 5`` on this layout gave SIGNOFF PASS, 29 checks, in 81
minutes beside the release run of r27 (``build/signoff/bsc_lp``). The record check passed
against release 1.3's figures, so none were recorded anew:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (r26)
     - release 1.3 (r23)
   * - setup at SS / hold, worst
     - +85.5 / +5.7 ps
     - +64.0 / +6.5 ps
   * - cell area
     - 8,192.2 um2
     - 8,088.2 um2
   * - wire length
     - 613,200 um
     - 611,228 um
   * - power on the workload at TT
     - 56.42 mW
     - 56.46 mW
   * - logic part (``make lp-power-split``)
     - 12.40 mW, spares 0.00 mW
     - 12.45 mW

Sign-off's mutant draw leaves the same four survivors as release 1.3 (0, 6, 16 and 107), which
are listed in ``tb/pending``. The spare cells draw no measurable power on the workload, since
every input is constant.

The layout picture with the spare groups highlighted is ``doc/bsc_lp_spares.png``.
