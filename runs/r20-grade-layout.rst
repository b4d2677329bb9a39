r20: Speed grade layout and sign-off at 983.04 MHz
===================================================

The grade's RTL (release 1.1's with ``g983/g983.patch``) went through release 1.0's whole flow
in ``build/g983`` by ``make g983-final THREADS=8``, with the grade's constraints and the
floorplan, grid and clock scripts of release 1.0 unchanged. The flow from synthesis to GDS took
10 min 6 s. It ran on a working copy of the patch that differed from the one committed in
7f24d59 only in how the detector's square functions take their arguments. At 7f24d59 synthesis
gave the same netlist, so no later stage was redone and this layout is that commit's. The sign-off command then ran on ``signoff/bsc_983.toml``
(``signoff run signoff/bsc_983.toml --record -j 8``, 28 min 36 s), and the project's own
scripts ran on the final layout (``make g983-checks``).

Floorplan
---------

Nothing was moved. The trial (run r19) and this layout failed no path that a macro, a band or
the clock root could help: the worst paths are the butterflies' half products inside
``u_xform``, the ``beam_ready`` input into the scheduler and the detector's new stages, and each
runs within one unit or from its pin group. The layout picture (``doc/bsc_983_layout.png``)
shows the same macro rows, bands and pin edge as release 1.0. Global routing ended with 14
gcell edges one track over the derated capacity (9 on M4, 4 on M6, 1 on M5), against 7 for
release 1.0, the tightest at (197.2, 77.5) um in the middle band at 109%. Detailed routing
ended with 0 violations, so the overflow was left as it is.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS
     - hold at FF
     - cells
     - note
   * - placement (ideal clocks)
     - +31.6 ps
     - +34.7 ps (SS)
     - 57,789
     - 3.8% SLVT; 41 endpoints under 60 ps
   * - clock tree
     - +16.9 ps
     - +1.3 ps
     -
     - placement parasitics
   * - routing, final
     - +43.7 ps
     - +3.6 ps
     - 60,503
     - extracted; 4.4% SLVT
   * - sign-off
     - +43.8 ps
     - +3.6 ps
     -
     - 28 checks pass

Release 1.1's trial at the new period placed at +16.0 ps and came out of the tree at +18.1 ps,
so the grade's stages gave 15 to 26 ps of margin at those points. The worst setup path at
sign-off is ``beam_ready`` into ``u_sched.link_late`` (+43.8 ps); the worst hold path is
``ctrl_wdata[3]`` into ``u_ctrl_axi.access_wdata[3]`` at FF (+3.6 ps).

Port groups
-----------

``make g983-worst-paths`` with sign-off's parasitics (``runs/excerpts/r20-worst-paths.txt``):

.. list-table::
   :header-rows: 1

   * - group
     - setup at SS
     - hold at FF
     - release 1.1 setup at SS (r18)
   * - ``s_*`` inputs
     - +107.9 ps
     - +25.7 ps
     - +172.4 ps
   * - ``s_ready``
     - +241.2 ps
     - +111.6 ps
     - +437.5 ps
   * - ``rpt_ready``
     - +129.4 ps
     - +34.2 ps
     - +110.9 ps
   * - ``rpt_*`` outputs
     - +146.9 ps
     - +53.5 ps
     - +273.4 ps
   * - ``beam_ready``
     - +43.8 ps
     - +47.6 ps
     - +256.1 ps
   * - ``beam_*`` outputs
     - +132.4 ps
     - +57.6 ps
     - +227.8 ps
   * - ``ctrl_*`` inputs
     - +604.8 ps
     - +3.6 ps
     - +898.0 ps
   * - ``ctrl_*`` outputs
     - +705.8 ps
     - +55.3 ps
     - +982.2 ps

``rpt_ready``, which would have failed at -34.4 ps with release 1.1's logic, now reaches only
flop selects and has +129.4 ps. The control inputs lost 293.2 ps against the plan's 290.6 ps
(finding 14). ``beam_ready`` lost 212.3 ps rather than 145.3 ps: its path into the scheduler's
``link_late`` was mapped and placed afresh, and it is now the worst path of the block.

Sign-off
--------

SIGNOFF PASS for ``bsc_983`` with 28 checks (frozen, antenna, rebuilt, levels and faults not
applicable, record N/A under ``--record``), with the figures written to ``runs/signoff.csv``:

::

  PASS  bench        16 of 16 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed   27 of 30 and 18 of 20 caught
  PASS  slack        36 of 36 items passed setup/func/SS 0.043824 ns, beam_ready to u_sched.link_late
  PASS  power        4 of 4 items passed   125.5 mW on test=workload, mode func, corner TT
  PASS  ir           2 of 2 items passed   drop/VDD 1.4034 %, drop/VSS 1.3784 % (at most 3)
  PASS  drc          3 of 3 items passed   ran 258 rules
  PASS  lvs          7 of 7 items passed
  SIGNOFF PASS bsc_983: 28 passed

Power on the workload rose from 107.8 mW (release 1.1) to 125.5 mW, 16% for a 14% faster clock
and 1,130 more flops. The IR drop with 1.72 mW per SRAM is 1.40% on VDD and 1.38% on VSS
(release 1.1: 1.11% and 1.08%).

Mutants
-------

Sign-off's draw on the grade caught 27 of 30 and 18 of 20 (release 1.1: 28 and 19). The five
survivors are listed in ``tb/pending`` with their reasons. Three are those of release 1.0 and
1.1 (1, 5 and 108, in files that the grade leaves unchanged). Two are in the detector's new
threshold product. ``tools/unit_equiv.sh`` compared the grade's detector with each, written by
hand in the RTL: mutant 92 (the high half loaded in every cycle) differs at the detector's
ports (``dt_detected`` in frame 4442, with the noise floor or TF changed during pass 2, which
the sequencer never does in the locked bench), and mutant 21 (noise floor bit 11 stuck at 0 in
the low half) got no answer in 900 s. The locked bench cannot be given a better test, so both
stay listed and the design is not changed for them.

Own checks
----------

``make g983-checks``: scan flush through 8 chains (1,645 to 1,646 flops on chains 0 to 6 and
266 on chain 7, 1,710 cycles), the four-state check on the RTL and the final netlist,
equivalence of the final netlist with the grade's RTL (EQUIVALENT), grid M6 9.0% and M7 9.5% of
tracks, layers M1 to M7 only, SLVT 4.4%, the floorplan and scan check (55.5% utilization,
narrowest channel 14.08 um), and the abstract's pins against release 1.1's (``LEF PINS PASS``:
305.1 x 152.55 um and 297 pins equal in name, order, direction, use, layer and shape), which
fails on a moved and on a renamed pin. All pass.

Not done
--------

- Only sign-off's own DRC sample was drawn on this layout.
- The 14 over-capacity gcell edges were not worked on, since detailed routing was clean.
- The tree builder's stage balanced ``ctrl_clk`` to ``core_clk`` at the tree with placement
  estimates (6 buffers ahead of ``ctrl_clk``, 268.6 against 262.3 ps). Timed flat with the
  routed parasitics, ``ctrl_clk``'s mean insertion at SS is 254.7 ps and ``core_clk``'s
  208.2 ps, 46.5 ps apart, where release 1.0 ended 3.9 ps apart. Every path between the clocks
  passes at every corner in sign-off, so nothing was changed, but that margin is gone from
  the crossings.

