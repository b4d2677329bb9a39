r14: the release's build inputs rebuilt, and the landing check
==============================================================

Commit 209e22d carries every build input of release 1.0 as commit cc4f6f5 does: after it, only the
README, the release notes and run records change. Two runs in fresh clones of it, side by
side, with other jobs on the machine:

.. list-table::
   :header-rows: 1

   * - step
     - wall time
     - result
   * - ``make final THREADS=4``, ``build/`` linked to an empty folder
     - 9 min 48 s
     - final DEF sha256 ``6007f7002072517712c55359e3455818d21c0db7657a745554b6b41b24d0493f``,
       equal to that of runs r10 and r11 (``runs/excerpts/r11-handoff-SHA256SUMS.txt``);
       flow figures setup +73.8 ps at SS, hold +5.1 ps at FF, 56,136 cells, as r10
   * - ``.ci/run`` with ``HOME`` an empty folder (8 threads)
     - 9 min 31 s
     - every step passed; the early sign-off run ended SIGNOFF PARTIAL with its 5 checks
       passed, as it must

Sign-off itself was not run again on this rebuild: the layout is the signed-off one, bit
for bit.
