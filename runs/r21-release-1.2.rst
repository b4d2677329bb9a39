r21: Release 1.2 from a fresh clone
===================================

Commit d083974 was cloned into ``/work/rel12`` with ``build/`` a link to an empty folder, and
``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12 THREADS=8`` built and signed off release
1.0, the ECO of release 1.1 and the speed grade, each followed by the project's own scripts. It
took 97 min 22 s. ``make eco-handoff eco-views`` and ``make g983-handoff g983-views
g983-worst-paths`` followed in the same clone.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup at SS
     - hold
     - final DEF sha256
   * - ``signoff/bsc.toml`` (release 1.0)
     - SIGNOFF PASS, 29 checks
     - +73.8 ps
     - +5.1 ps
     - 6007f70020725177... (as runs r10 to r18)
   * - ``signoff/bsc_eco1.toml`` (release 1.1)
     - SIGNOFF PASS, 30 checks
     - +74.2 ps
     - +5.1 ps
     - 28451dbe54f28a57... (as runs r16 to r18)
   * - ``signoff/bsc_983.toml`` (speed grade)
     - SIGNOFF PASS, 29 checks
     - +43.8 ps
     - +3.6 ps
     - ad7b4fe8c8c39429... (as run r20)

Every figure of all three runs equals the recorded one, so the record checks passed without
``--record``. The grade's layout came out bit for bit that of run r20 in ``/work/main``.

Own scripts
-----------

On each of the three final layouts: scan flush through 8 chains (1,547, 1,549 and 1,710
cycles), the four-state check on RTL and netlist, equivalence of the final netlist with its RTL
(EQUIVALENT, ``tools/logs/r21-eqcheck.txt``), grid, layers, SLVT and the floorplan and scan
check, all PASS. On release 1.1 also the frozen table and its bad input. On the grade also the
unit proofs (``bsc_report`` and ``bsc_est_mem`` EQUIVALENT to release 1.1's, the registered
take NOT EQUIVALENT), the schedule check firing on the even distance, and the abstract pins
equal to release 1.1's, with the moved and renamed pins failing.

Hand-off
--------

- Release 1.1 (``make eco-handoff eco-views``, 14 min 49 s): SDC read back in both modes at SS,
  TT and FF with 0 failed, abstract with 295 signal pins in pin order and 2 supply pins, 3
  timing views read, views against flat timing at 3 corners with 0 failed.
- Speed grade (``make g983-handoff g983-views``): SDC with the period of 1,017.25 ps read back in both modes at SS, TT and FF with 0
  failed, abstract with 295 signal pins in pin order and 2 supply pins, 3 timing views read,
  views against flat timing at 3 corners with 0 failed (largest difference +6.4 ps, pessimistic,
  on ``beam_ready`` hold) and its three bad inputs failing, and the IR report with 1.72 mW per
  SRAM.

CI
--

.. list-table::
   :header-rows: 1

   * - commit
     - CI content
     - wall time
     - machine
   * - e8630c1
     - all of release 1.0's and the ECO's CI, and the grade's function groups with mutants, flow through placement, placed checks, early sign-off, equivalence, unit proofs and the even-distance check
     - 27 min 57 s
     - two 12-minute unit proofs beside it
   * - 9a0f565
     - the even-distance check moved to ``make g983-checks`` and its build split (6 min to 3 min 33 s)
     - 24 min 14 s
     - quiet
   * - d083974
     - release 1.0's mutants (4 min 49 s of the run above) moved to ``make signoff``, since that RTL and bench are locked
     - 23 min 21 s
     - this release run's grade sign-off on 12 jobs beside it

Each was a fresh clone with an empty ``HOME``, and each passed. In the quiet run the grade's
part took 11 min 32 s. The last content was not timed on a quiet machine; by the parts above
it takes about 19.5 min.

Not done
--------

- The DRC of the grade's layout ran only on sign-off's default draw.
- Release 1.0's hand-off views were not rebuilt (its layout is unchanged since run r11).
