r27: Release 1.4 from a fresh clone
===================================

Commit 2c2dff6 was cloned into ``/work/rel14`` with ``build/`` a link to an empty folder, and
``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=10 THREADS=8`` built and signed off release
1.0, the ECO of release 1.1, the speed grade and the low-power implementation with its spare
cells, each followed by the project's own scripts. The whole took 11,298 s (188 min), with the
sign-off of run r26 beside it for about 80 minutes.

While the speed grade was being signed off, ``make lp-final THREADS=6`` was started beside it in
the same clone, as in run r24. It built the low-power layout through routing (routed DEF
474520f5..., as in run r26), but ``make signoff`` reached ``lp-signoff`` before that run's final
stage ended, found the final stage due and made it again, and the side run then stopped on a
missing GDS. The final layout of the release is the one that ``make signoff`` made itself.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - final DEF sha256
   * - ``signoff/bsc.toml`` (release 1.0)
     - SIGNOFF PASS, 29 checks
     - 6007f70020725177... (as runs r10 to r24)
   * - ``signoff/bsc_eco1.toml`` (release 1.1)
     - SIGNOFF PASS, 30 checks
     - 28451dbe54f28a57... (as runs r16 to r24)
   * - ``signoff/bsc_983.toml`` (speed grade)
     - SIGNOFF PASS, 29 checks
     - ad7b4fe8c8c39429... (as runs r20 to r24)
   * - ``signoff/bsc_lp.toml`` (low-power implementation with spares)
     - SIGNOFF PASS, 29 checks (the record check compared with release 1.3's figures)
     - 113b66f8b7388a24... (as run r26)

The own scripts passed on all four layouts (``runs/excerpts/r27-release.txt``). For the
low-power implementation: unit proofs (LP UNITS PASS, the four bad variants rejected), scan flush
through 8 chains, four-state check on RTL and netlist, equivalence of the final netlist
(EQUIVALENT), grid, layers, SLVT, the floorplan and scan check with 112 tied spare flops set
aside and its macro-gate and spare-flop faults, the placed-design check on the placed and the
final DEF with 112 tied spare cells set aside and its tie-net fault, the spare check on the
placed and final databases (worst 23.87 um) and its three bad layouts, abstract pins equal to
release 1.1's, power split (logic 12.40 mW, total 56.42 mW) and its bad inputs, gate list (106
gates) and its forced-open gate, clock insertion (4.4 ps apart) and its 1 ps limit, the macro
clock check and the ICG view script's bad inputs.

Hand-off
--------

``make lp-handoff lp-views`` and ``make lp-integration-figures`` then ran in the same clone
(815 s):

.. list-table::
   :header-rows: 1

   * - check
     - release 1.4 (r27)
     - release 1.3 (r25)
   * - hand-off SDC read back against sign-off, both modes, SS, TT and FF
     - 0 failed, within 0.29 ps
     - 0 failed, within 0.67 ps
   * - abstract
     - 295 signal pins on M5 in pin order, 2 supply pins on M7
     - the same
   * - timing views against flat timing, 3 corners
     - 0 failed, -1.2 to +6.6 ps
     - 0 failed, -1.3 to +6.1 ps
   * - bad views (beam arcs missing, optimistic ``s_data`` setup, no view)
     - each rejected
     - each rejected

The integration figures went into the Uzhhorod-BSC integration notes, section "Low-power
implementation (releases 1.3 and 1.4)": mean insertion at SS 270.1 ps to the registers and
250.4 ps to the SRAM clock pins (release 1.3: 288.1 and 247.2 ps). The hand-off of release 1.1
and of the speed grade was not rebuilt, since their layouts and sign-off runs are those of run
r24.

Not run
-------

- DRC draws with seeds on the new layout; only sign-off's own draw of 100 windows ran here.
  Four seeds ran afterwards in the working tree on the same DEF (run r28).
CI
--

``.ci/run`` in a fresh clone of commit b4b1420, with an empty ``HOME`` and the build folder
emptied, passed in 973 s (16 min 13 s; run r25: 15 min 22 s). The low-power stream now also runs
the tie-net and spare-flop faults of the placed and floorplan checks, the spare check on the
placed database (worst 23.87 um) and its three bad layouts.
