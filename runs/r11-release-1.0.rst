r11: release 1.0
================

Main at f7b3407 was cloned into a fresh folder with ``build/`` linked to an empty folder, and
the release steps ran one after the other, each timed:

.. list-table::
   :header-rows: 1

   * - step
     - wall time
     - result
   * - ``make signoff THREADS=8``
     - 39 min 5 s
     - SIGNOFF PASS, 29 checks; the project's own scripts pass
   * - ``make handoff THREADS=8``
     - 9 min 51 s
     - views written; SDC read back, abstract and views checked
   * - ``signoff run signoff/bsc.toml --release --out build/signoff_release -j 8``
     - 22 min 38 s
     - SIGNOFF PASS, 29 checks, release bars applied
   * - ``make check-views``
     - 3 min 31 s
     - every difference within the tolerance
   * - ``make check-views-bad``, ``make check-handoff-sdc-bad``
     - 1 s, 1 min 41 s
     - every broken input failed as it should
   * - ``make integration-figures``
     - 1 min 13 s
     - the tables of the integration notes

Other jobs shared the machine during the run. The release run's lines are in
``runs/excerpts/r11-release.txt``, those of the sign-off run in ``make signoff`` in
``runs/excerpts/r11-signoff.txt``, and the own scripts' lines in
``runs/excerpts/r11-own-checks.txt``. ``runs/excerpts/r11-handoff-SHA256SUMS.txt`` is the
checksum file that ``make handoff`` wrote, and ``runs/excerpts/r11-views-check.txt`` the
report of ``make check-views``.

The final DEF equals that of run r10 bit for bit (sha256 6007f70020725177...), so the DRC
draws of r10 cover this layout too, and every figure came out as in r10:

.. list-table::
   :header-rows: 1

   * - figure
     - README
     - r11
   * - setup slack, worst (func, SS)
     - +73.8 ps
     - +73.78 ps
   * - hold slack, worst (func, FF)
     - +5.1 ps
     - +5.14 ps
   * - static IR drop VDD / VSS
     - 1.11% / 1.08%
     - 1.106% / 1.078%
   * - power on the workload
     - 107.8 mW
     - 107.77 mW
   * - routed wire length
     - 624,242 um
     - 624,242 um
   * - die area
     - 46,543 um2
     - 46,543 um2
   * - utilization
     - 53.8%
     - 53.84%

The hand-off SDC read back within 0.3 ps of the sign-off slacks in both modes at every
corner. The timing views agree with flat timing within 0.9 ps on every figure but the hold
requirement of five handshake inputs (``s_first``, ``s_valid``, ``beam_ready``,
``ctrl_bready``, ``ctrl_rready``), where the views are 6.3 ps (SS), 4.5 ps (TT) and 3.6 ps
(FF) more pessimistic. The timer that writes the views picks another conditional arc of the
multi-input cells on those paths for the early delay than OpenROAD does, and the error is on
the safe side. The check allows 8 ps of pessimism and 2 ps of optimism.

Not checked in this run: the DRC windows beyond the 236 of r10, glitch power, the SRAM's real
timing and power.
