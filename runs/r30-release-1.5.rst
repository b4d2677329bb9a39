r30: Release 1.5 from a fresh clone
===================================

Commit 5b484be was cloned into ``/work/rel15`` with ``build/`` a link to an empty folder, and
``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12 THREADS=8`` built and signed off release
1.0, the ECO of release 1.1, the speed grade, the low-power implementation with its spare cells
and ECO 2 on it, each followed by the project's own scripts. Build paths below are relative to
the project root.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - final DEF sha256
   * - ``signoff/bsc.toml`` (release 1.0)
     - SIGNOFF PASS, 29 checks
     - 6007f70020725177... (as runs r10 to r27)
   * - ``signoff/bsc_eco1.toml`` (release 1.1)
     - SIGNOFF PASS, 30 checks
     - 28451dbe54f28a57... (as runs r16 to r27)
   * - ``signoff/bsc_983.toml`` (speed grade)
     - SIGNOFF PASS, 29 checks
     - ad7b4fe8c8c39429... (as runs r20 to r27)
   * - ``signoff/bsc_lp.toml`` (release 1.4)
     - SIGNOFF PASS, 29 checks
     - 113b66f8b7388a24... (as runs r26 and r27)
   * - ``signoff/bsc_eco2.toml`` (release 1.5), first run
     - SIGNOFF FAIL: design, bench, coverage, mutants, gatesim, size, equiv, rtl, macros, power,
       ir, goals and record; 17 checks passed
     - c524671fc8e0b2d4... (as run r29)
   * - ``signoff/bsc_eco2.toml``, at commit a5bc88f in the same clone
     - SIGNOFF PASS, 30 checks (the record check finds the 18 figures of run r29)
     - the same DEF, no layout stage redone

The first ``make signoff`` ended after 10,615 s (177 min) with exit 2 at ``bsc_eco2``. Its
failing checks named files that the build folder lacked::

    fail files: 20 named files do not exist: build/eco2/src/rtl/bsc_clock_gate.sv, ...
    error run: files.synth: there is no file build/eco2/bsc/synth/bsc.v

``eco2-signoff`` depended on the ECO layout alone, and the layout needs neither the patched copy
nor its synthesis. In the working tree of run r29 both had been built by earlier targets. Commit
a5bc88f gives ``eco2-signoff`` the synthesis (and with it the patched copy) as a prerequisite. The
clone was brought to that commit, and ``make eco2-signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12
THREADS=8`` built ``build/eco2/src`` and its synthesis, found every layout stage's stamp
unchanged, and ran sign-off and ``eco2-checks`` in 3,556 s (59 min). The commits after 5b484be
change no input of a layout stage: they add the views' session option, the final netlist's proof
in the checker, the power split's used spares and records.

Own scripts
-----------

All passed (``runs/excerpts/r30-release.txt``). On releases 1.0, 1.1, the speed grade and 1.4 as
in run r27: scan flush, four-state checks, equivalence of the final netlists (EQUIVALENT), grid,
layers, SLVT, floorplan and scan, placed design, the grade's and the low-power unit proofs with
their bad variants, the spare check on release 1.4 (worst 23.87 um) and its bad layouts, the
abstract pins, power split, gate list, clock insertion and the bad inputs of each. On ECO 2, as
in run r29: the six cases on the patched RTL and each failing on release 1.4's RTL with its
error line, the net list proof (12,736 pairs) and its bad net
list, chains (267 in chain 7) with their bad inputs, the spare check (worst 43.98 um, reported),
the placed-design check, the layer compare (V5, M6, V6 and M7 identical) with its bad inputs,
scan flush, four-state checks, grid, layers, SLVT, gate list (106 gates), clock insertion (4.5 ps
apart), the macro clock check and the leaf table (+0.3 to +1.1 ps). New in ``eco2-checks``: the
final netlist's proof in the equivalence checker and its bad candidate, and the power split with
the used spares as function cells (logic 12.40 mW, flops 10,664) and its bad net list.

Hand-off
--------

``make eco2-handoff eco2-views eco2-lef-pins THREADS=8`` then ran in the same clone at commit
a5bc88f (594 s):

.. list-table::
   :header-rows: 1

   * - check
     - release 1.5 (r30)
     - run r29
   * - hand-off SDC read back against sign-off, both modes, SS, TT and FF
     - 0 failed, -0.29 to +0.07 ps
     - the same
   * - abstract
     - 295 signal pins on M5 in pin order, 2 supply pins on M7
     - the same
   * - abstract pins against release 1.4's
     - 297 equal in name, order, direction, use, layer and shape
     - the same
   * - timing views against flat timing, 3 corners
     - 0 failed, -1.1 to +1.0 ps
     - failed, +15.3 ps at ``ctrl_awvalid`` hold (SS)

The comparison report is the same file, byte for byte, as the one that the working tree gave on
the same layout after the views' change.

Timing views
------------

Run r29's views asked 15.3 ps more hold at ``ctrl_awvalid`` at SS than flat timing (9.7 ps at
TT). The router's timer and sign-off's timer were compared on that path at SS in one session
each, from the ECO 2 DEF and SPEF with the views' SDC. Both took the same path, through
``spare_7_inv0`` and ``spare_7_aoi0`` B2 to ``u_ctrl_axi.state[0]``, and agreed at every stage
but one: the AOI22, whose B1 and B2 are on one net, gave Y rising in 12.41 ps in the router's
timer and 22.42 ps in sign-off's. The router's delay report names the difference as inputs that
switch together (delay -11.36 ps, slew -21.70 ps); the slower edge at the next ``AND2`` made up
the rest of the 15.3 ps. The views are now written with that correction off
(``tools/view_options.tcl``). ``make eco2-handoff eco2-views`` on the same layout and sign-off
run gives these view minus flat figures, over every port group and both passes (0 ps and the
driving cell's slew):

.. list-table::
   :header-rows: 1

   * - corner
     - run r29, largest
     - views of ``tools/view_options.tcl``
   * - SS
     - +15.3 ps (``ctrl_awvalid`` hold)
     - -1.1 to +1.0 ps
   * - TT
     - +9.7 ps
     - -0.7 to +0.6 ps
   * - FF
     - +7.2 ps
     - -0.6 to +0.4 ps

Synthesis leaves gates with two inputs on one net too (7,664 function cells of ECO 2's final
netlist, mostly AO32 and OA332 with A2 and A3 joined), so the views of earlier releases also held
some of this pessimism, within the check's 8 ps (release 1.4: up to +6.6 ps at ``s_first``).
They are not rebuilt.

Equivalence of the final netlist
--------------------------------

``make eco2-equiv-final`` proves ECO 2's final netlist, with ``spare_8_dff0`` under
``last_write``'s name and ``scan_out`` left out, against the patched synthesis as the reference in
the equivalence checker: EQUIVALENT, in 47 s in the working tree (tool log
``tools/logs/r30-eqcheck.txt``, and again in the release clone). With the first step (the patched
RTL against that synthesis, EQUIVALENT), the final netlist is proved equal to the patched RTL in
two checker runs, with ``scan_en`` at 0. ``make eco2-equiv-final-bad`` feeds the spare flop its
own output and ends NOT-EQUIVALENT (exit 1), as it must. The direct run against the RTL still
gives no answer (run r29).

CI
--

``.ci/run`` in a fresh clone of commit 4c7577c, with an empty ``HOME`` and no other environment
than the tool paths, passed in 1,039 s (17 min 19 s; run r29: 22 min 27 s), with the machine
otherwise idle.

Not run
-------

- A second fresh clone of commit a5bc88f with the whole ``make signoff``; the failing
  configuration passed in the first clone at that commit.
- DRC draws with seeds; only sign-off's own draw ran here. The seeds of run r29 ran on the same
  DEF.
