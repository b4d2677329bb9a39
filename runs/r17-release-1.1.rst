r17: release 1.1
================

Main at f0ebeb2 was cloned into ``/work/rel`` with ``build/`` linked to an empty folder, and
``make final eco THREADS=6`` built release 1.0's database and the ECO on it. The clone was then
brought to commit 2f0d483, which adds the ECO configuration's record rows (run r16), the run
record r16 and documents, and changes no build input; the stamps of every stage stayed as they
were, so nothing was built again. ``make signoff`` ran as its two parts, each with the release
bars, and then the ECO's hand-off views:

.. list-table::
   :header-rows: 1

   * - step
     - wall time
     - result
   * - ``make final eco THREADS=6``
     - 17 min 40 s
     - 1.0 final DEF sha256 6007f70020725177..., equal to runs r10, r11 and r14; ECO final DEF
       equal to that of run r16 (sha256 28451dbe54f28a57...)
   * - ``make signoff-base SIGNOFF_FLAGS=--release THREADS=8`` (release 1.0)
     - 22 min 27 s
     - SIGNOFF PASS, 29 checks, release bars; own scripts pass
   * - ``make eco-signoff SIGNOFF_FLAGS=--release THREADS=8`` (release 1.1)
     - 24 min 59 s
     - SIGNOFF PASS, 30 checks, release bars; the frozen table check, its bad input and the own scripts pass
   * - ``make eco-handoff THREADS=8``
     - 9 min 52 s
     - views of the ECO layout in ``build/eco1/handoff``; both SDC read back within 0.3 ps of sign-off at SS, TT and FF, abstract (295 pins on M5 in pin order) and the three timing views checked; the LEF abstract and the pin order equal those of release 1.0 byte for byte
   * - ``make eco-views THREADS=8``
     - 5 min 43 s
     - 3 corners, 0 failed; largest difference +6.3 ps, pessimistic hold on the handshake inputs, as in release 1.0 (``runs/excerpts/r17-views-check.txt``)

Other jobs shared the machine during the run (the power and IR record run of r16, and the
landing check below). The steps of the ECO stage took, in the fresh clone: synthesis of the
changed copy 5 s, the difference and patch 2 min 8 s, the ECO on the routed database 43 s,
the final stage with extraction and pictures 3 min 9 s.

Sign-off's lines are in ``runs/excerpts/r17-release-bsc.txt`` (release 1.0) and
``runs/excerpts/r17-release-bsc_eco1.txt`` (release 1.1), the own scripts' lines on both
layouts in ``runs/excerpts/r17-own-checks.txt``, the equivalence tool's verdicts in
``tools/logs/r17-eqcheck.txt``, and the hand-off's checksum file in
``runs/excerpts/r17-handoff-SHA256SUMS.txt``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (r11)
     - release 1.1 (this run)
   * - verdict
     - SIGNOFF PASS, release bars
     - SIGNOFF PASS, release bars, 30 checks
   * - setup slack, worst (func, SS)
     - +73.8 ps
     - +74.2 ps
   * - hold slack, worst (func, FF)
     - +5.1 ps
     - +5.1 ps
   * - cells added, removed, resized, moved
     - 
     - 751, 428, 0, 0 (goals: added at most 1,200, moved 0)
   * - nets rerouted
     - 
     - 2,781
   * - power on the workload, TT
     - 107.8 mW
     - 107.8 mW
   * - static IR drop VDD / VSS
     - 1.11% / 1.08%
     - 1.11% worst rail
   * - cells at synthesis
     - 47,567
     - 47,673
   * - DRC windows drawn, markers judged
     - 308 of 496 over 13 draws (r15), 0
     - 100 of 496 (default draw), 0

Landing check
-------------

``.ci/run`` in a fresh clone of 2f0d483 with an empty ``HOME`` passed in 11 min 53 s on 8
threads, with the sign-off runs above on the machine. It now ends with the ECO
configuration's design and bench checks on the patched copy (12 bench runs, 36 s).
