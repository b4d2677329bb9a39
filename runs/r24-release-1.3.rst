r24: Release 1.3 from a fresh clone
===================================

Commit b8b1e2e was cloned into ``/work/rel13`` with ``build/`` a link to an empty folder, and
``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12 THREADS=8`` built and signed off release
1.0, the ECO of release 1.1, the speed grade and the low-power implementation, each followed by
the project's own scripts. While the speed grade was being signed off, ``make lp-final
THREADS=8`` ran beside it in the same clone, so that ``lp-signoff`` found the low-power layout
built. The whole took 10,026 s (167 min). The hand-off targets followed in the same clone.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - final DEF sha256
   * - ``signoff/bsc.toml`` (release 1.0)
     - SIGNOFF PASS, 29 checks
     - 6007f70020725177... (as runs r10 to r21)
   * - ``signoff/bsc_eco1.toml`` (release 1.1)
     - SIGNOFF PASS, 30 checks
     - 28451dbe54f28a57... (as runs r16 to r21)
   * - ``signoff/bsc_983.toml`` (speed grade)
     - SIGNOFF PASS, 29 checks
     - ad7b4fe8c8c39429... (as runs r20 and r21)
   * - ``signoff/bsc_lp.toml`` (low-power implementation)
     - SIGNOFF PASS, 29 checks (the record check compared with run r23)
     - 64c8cffdf425ea72... (as run r23)

The own scripts passed on all four layouts. For the low-power implementation: unit proofs
(LP UNITS PASS, and the four bad variants rejected), scan flush through 8 chains, four-state
check on RTL and netlist, equivalence of the final netlist (EQUIVALENT), grid, layers, SLVT,
floorplan and scan check with its macro-gate fault, abstract pins equal to release 1.1's,
power split (logic 12.45 mW, total 56.46 mW) and its bad inputs, gate list (106 gates) and its
forced-open gate, clock insertion (5.5 ps apart) and its 1 ps limit, and the macro clock check.

Hand-off
--------

``make eco-handoff eco-views g983-handoff g983-views lp-handoff lp-views`` built and checked
release 1.1's and the grade's views (SDC read back 0 failed, abstract, 3 timing views, views
against flat timing 0 failed). ``lp-handoff`` failed its SDC read-back: in shift mode at SS the
hand-off SDC gives a hold slack of +24.10 ps where sign-off gave +21.02 ps, 3.07 ps apart
against the check's 3.0 ps tolerance. Every other mode and corner passed. The views of the
low-power implementation are therefore not released as checked, and ``lp-views`` did not run.
The cause was not traced in this session.
