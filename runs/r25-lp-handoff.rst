r25: Low-power hand-off views, CI in two streams, DRC draws
===========================================================

Hand-off SDC read-back
----------------------

In run r24, ``make lp-handoff`` stopped at the read-back of the hand-off SDC: in shift mode at
SS the file gave a worst hold slack of +24.10 ps where sign-off gave +21.02 ps, and at TT
+13.75 ps against +11.71 ps. Every other mode and corner agreed within 1.4 ps.

Cause. Sign-off's worst shift-mode hold path at SS runs from bank 2's ``rd_pending`` into
``u_est_mem.g_bank[2].u_sram.rdata[63]``, whose clock comes through the wrapper's output gate
``u_out_gate.u_icg`` (``ICGx2_ASAP7_75t_L``). The kit's ICG cells give their CLK to GCLK fall
arc the condition ``(ENA) + (!ENA * SE)``. In shift mode ``scan_en`` is held at 1 by case
analysis, so SE of the 84 register gates is a constant 1, and with that condition the timer
passes no clock edge through the gate: every register behind a register gate was untimed in
the read-back session, and its worst hold slack was that of the next path. Sign-off times
those registers; the Liberty files that its timing run reads differ from the kit's in exactly
that line of each of the 10 ICG cells in every sequential library. The 22 macro gates keep SE
tied low, and in functional mode no gate's enable is constant, so those modes were not
affected.

Change (commit 8b0fd1c). ``flow/icg_views.py`` writes copies of the kit's nine sequential
libraries into the build folder with that one condition taken off each ICG cell's GCLK timing
arc, and fails where a library has no ICG cell or any ICG cell lacks exactly one such condition
(``make icg-views-bad``: no library, a library already edited, one cell with a second
condition, each failing). ``flow/write_handoff_sdc.tcl`` and ``flow/check_handoff_sdc.tcl``
read those views in place of the kit's sequential libraries; the other libraries, the
tolerance of 3.0 ps and every other part of the check are unchanged. The script goes into
every hand-off folder, and the integration notes tell a top level to read such views when it
times the block in shift mode.

Run. The release clone of run r24 (``/work/rel13``, built at b8b1e2e, final DEF sha256
64c8cffdf425ea72...) was pulled to 50cfc99; ``make lp-final`` had nothing to do. ``make
lp-handoff lp-views THREADS=8`` then wrote and checked the views against r24's release
sign-off run of ``signoff/bsc_lp.toml``:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, hand-off SDC / sign-off, ps
     - hold, hand-off SDC / sign-off, ps
   * - func SS
     - +64.02 / +64.02
     - +21.02 / +21.02
   * - func TT
     - +293.98 / +294.38
     - +11.71 / +11.71
   * - func FF
     - +343.86 / +344.52
     - +6.43 / +6.46
   * - shift SS
     - +7465.93 / +7465.29
     - +21.02 / +21.02 (r24 with the kit's views: +24.10)
   * - shift TT
     - +7632.88 / +7632.47
     - +11.71 / +11.71 (r24: +13.75)
   * - shift FF
     - +7722.97 / +7722.30
     - +6.43 / +6.46

Both files read with no warning and with every loaded driver annotated, and the constraints
matched sign-off's, reference pins aside. The abstract has 295 signal pins on M5 in pin order
and 2 supply pins on M7 (0 failed); the three timing views read (0 failed); the views against
flat timing (``lp-views``) lie within -1.3 ps and +6.1 ps of flat timing at every corner and
transition (0 failed; limits -2 and +8 ps), and its bad views fail as they should.
``check-handoff-sdc-bad`` on this hand-off failed on the renamed bus, the renamed port, the
budgets without reference pins and the missing figure, as it should. The same targets on
main's build folder against run r23's sign-off run gave the same figures and the same SDC,
Liberty, LEF, netlist and DEF files; the SPEF differs in its date line only, and the GDS and the
IR report's command files differ too and were not compared further. Release 1.1's hand-off SDC
files of run r24, which hold no clock gate, read back with the new views in the release clone
within 0.24 ps of sign-off in both modes at every corner (0 failed), as before. Excerpts: ``runs/excerpts/r25-handoff-sdc.txt`` and ``runs/excerpts/r25-views.txt``.

CI time
-------

The landing check of commit b6e65c8 ran its checks one after another in 1,507 s; the times of
its build folders put release 1.0's, the ECO's and the grade's part at about 9 minutes and the
low-power part at about 16. From commit 50cfc99, ``make ci`` makes the platform and the patched
copies first, then runs the two parts side by side (``ci-base`` and ``ci-lp``), neither
remaking the other's stamps; the layout keeps 8 threads in both, so up to 16 threads run while
both place at once. A fresh clone of 50cfc99 with an empty ``HOME``, ``.ci/run`` under
``/usr/bin/time``: 15 min 22 s, exit 0, both streams exit 0. In its first two minutes the
last sessions of ``check-handoff-sdc-bad`` on main's build (the timer on 8 threads) ran beside
it; nothing else ran on the machine.

DRC draws on the low-power layout
---------------------------------

Run r23 ran only sign-off's default DRC draw (100 of the die's 496 windows) on the low-power
layout. On main's build folder, whose final DEF is that of r23 and r24 (sha256
64c8cffdf425ea72...), at commit e043204, ``make -j 4 lp-drc-seeds DRC_THREADS=3`` drew seeds 1 to 4 and then 5 to
8, four side by side, 19.4 to 20.4 minutes a draw, and ``make lp-drc-windows`` counted the
windows with r23's draw (``runs/excerpts/r25-drc-windows.txt``):

.. list-table::
   :header-rows: 1

   * - draw
     - judged markers
     - windows not drawn before
   * - default (run r23)
     - 0
     - 100
   * - seeds 1 to 4
     - 0
     - 51, 34, 26, 22
   * - seeds 5 to 8
     - 0
     - 25, 15, 4, 9
   * - together
     - 0
     - 286 of 496 windows (57.7%)

Each draw passed with no judged marker; 44,028 to 45,936 markers a draw lie in the rules that
stock blocks break too and are not judged by sign-off. The other 210 windows were not checked.
