r28: DRC draws on release 1.4's layout
======================================

Sign-off's DRC deck runs on a draw of 100 of the die's 496 windows. On the low-power layout of
release 1.4 (final DEF 113b66f8b7388a24..., the same in runs r26 and r27) four more draws ran
side by side in ``/work/main`` (``make -j 4 lp-drc-seeds LP_DRC_SEEDS="1 2 3 4"
DRC_THREADS=3``, about 20 minutes each), and ``make lp-drc-windows`` counted the windows that
they covered together with the default draw of run r26's sign-off
(``runs/excerpts/r28-drc-windows.txt``).

.. list-table::
   :header-rows: 1

   * - draw
     - judged markers
     - new windows
   * - default (run r26)
     - 0
     - 100
   * - seed 1
     - 0
     - 53
   * - seed 2
     - 0
     - 36
   * - seed 3
     - 0
     - 28
   * - seed 4
     - 0
     - 20

Together the five draws cover 237 of the 496 windows (47.8%), with no judged marker. Release
1.3's layout had nine draws and 286 windows (run r25). The other 259 windows of release 1.4's
layout were not checked, and the spare groups in them were not drawn.
