Uzhhorod-BSC building and testing
=================================

Every result rebuilds from this checkout and the installed tools. A stage is redone when the
content of one of its inputs changes, not its date: each stage writes a hash stamp into
``build/stamps/``. ``build/`` may be a link to a folder under ``/var/cache``.

The layout flow is OpenROAD-flow-scripts with the ASAP7 platform, which
``flow/make_platform.py`` cuts to seven metals at build time. The project needs the machine's
``signoff`` command, which is its sign-off, and only SIGNOFF PASS is signed off. The
synthesis, layout, simulation and equivalence tools, their versions and the step that each
runs are listed in the README of ``tools/``.

Make targets
------------

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - ``make model``
     - model checks (bank map, 16-bit bound) and the cases in ``tests/cases/``
   * - ``make synth``
     - ``build/bsc/synth/bsc.v`` and the cell count by unit
   * - ``make place``, ``make cts``, ``make route``, ``make final``
     - the stages, each saved in ``build/bsc/<stage>/``
   * - ``make groute``
     - global route alone after the tree, to judge a floorplan or tree change
   * - ``make signoff``
     - the whole flow to GDS, the ECO on it, the speed grade's, the low-power and release 1.6's
       layouts, the sign-off command on all five (``SIGNOFF_FLAGS=--release`` for the release bars,
       ``SIGNOFF_JOBS`` for its jobs), and the project's own scripts; ``make signoff-base``
       stops after release 1.0
   * - ``make drc-seeds``, ``make drc-windows``
     - the sign-off DRC with seeds 1 to 4 (one target a draw, so ``make -j`` runs them side by
       side), and the windows that the draws covered together
   * - ``make worst-paths``
     - worst paths by unit and port group at SS and FF with a sign-off run's parasitics
   * - ``make ir``
     - the flow's static IR drop of the final layout, fed at the M7 pins and on the sign-off
       run's power when it is there, in ``build/bsc/ir/``
   * - ``make handoff``
     - GDS, DEF, LEF abstract, Liberty at SS, TT and FF, netlist, SPEF, SDC that reads alone,
       pin order, the seven-metal script and the IR report, in ``build/bsc/handoff/``
   * - ``make check-handoff-sdc``, ``make check-views``, ``make integration-figures``,
       ``make icg-views-bad``
     - the hand-off SDC read back against the sign-off slacks (with the ICG views of
       ``flow/icg_views.py``), the timing views against flat timing, the integration figures,
       the ICG view script on three bad inputs
   * - ``make picture``
     - ``doc/bsc_layout.png``, scaled from the final stage's picture
   * - ``make mutant-proofs``, ``make mutant-proofs-bad``
     - equivalence proofs of the sign-off's surviving mutants with the RTL, and the two bad
       mutants that must fail
   * - ``make eco-src``, ``make eco``
     - release 1.1: the ECO patch applied to a copy of the sources, and the ECO on 1.0's routed
       database, in ``build/eco1/``
   * - ``make eco-signoff``, ``make eco-checks``
     - the sign-off command on ``signoff/bsc_eco1.toml``, and the project's own scripts on the
       ECO layout
   * - ``make eco-handoff``, ``make eco-views``
     - the hand-off views of the ECO layout, and its timing views against flat timing
   * - ``make eco-frozen``, ``make eco-frozen-bad``, ``make eco-picture``
     - the frozen table of the ECO configuration, its bad input, the ECO pictures in ``doc/``
   * - ``make eco-worst-paths``, ``make eco-integration-figures``
     - the port groups and the integration figures of the ECO layout
   * - ``make eco-drc-seeds``, ``make eco-drc-windows``, ``make eco-drc-windows-bad``
     - sign-off's DRC draws on the ECO layout (default and seeds 1 to 12), the windows of its
       changed area that they reached, and the four bad inputs of that count
   * - ``make g983-src``, ``make g983-<target>``
     - the speed grade: release 1.1's source with ``g983/g983.patch`` in ``build/g983/src``,
       and any target of the flow above on it in ``build/g983/`` (``g983-place``,
       ``g983-final``)
   * - ``make g983-signoff``, ``make g983-checks``
     - the sign-off command on ``signoff/bsc_983.toml``, and the project's own scripts on the
       grade's layout, its unit proofs, the schedule check and the abstract pin comparison
   * - ``make g983-units``, ``make g983-units-bad``, ``make g983-even-distance``
     - the report link and estimate memory proved equal to release 1.1's at their ports, the
       registered take that must fail, the schedule check firing on an even write-back
       distance
   * - ``make g983-handoff``, ``make g983-views``, ``make g983-worst-paths``,
       ``make g983-integration-figures``, ``make g983-picture``
     - the grade's hand-off views, checked, its port groups, integration figures and picture
   * - ``make g983-lef-pins``, ``make g983-lef-pins-bad``
     - the grade's abstract pins against release 1.1's, and the moved and renamed pins that
       must fail
   * - ``make lp-src``, ``make lp-<target>``
     - the low-power implementation: release 1.1's source with ``lp/lp.patch`` in
       ``build/lp/src``, and any target of the flow above on it in ``build/lp/``
       (``lp-place``, ``lp-final``)
   * - ``make lp-signoff``, ``make lp-checks``
     - the sign-off command on ``signoff/bsc_lp.toml``, and the project's own scripts on its
       layout: unit proofs, scan flush, four-state, equivalence, grid, layers, SLVT, floorplan
       and scan, abstract pins, power split, gate list, clock insertion and the macro clock
       check, each with its bad input
   * - ``make lp-units``, ``make lp-units-bad``
     - the SRAM wrapper and every unit against release 1.1's at their ports, the top in
       lockstep, and the four variants that must be rejected
   * - ``make lp-power-split``, ``make power-split-1.1``
     - the power split of a sign-off run (logic part at most 15.0 mW for the low-power run)
   * - ``make lp-gate-list``, ``make lp-clock-insertion``, ``make lp-macro-clock-bad``
     - every gate with its duty and toggle rate, insertion by clock and gate level, and the
       wrapper's macro clock check firing on macro gates tied open
   * - ``make lp-spare-check-placed``, ``make lp-spare-check-final``, ``make lp-spare-check-bad``
     - the spare check on the placed and final databases (every group and spare with its master
       and location, ties, open outputs, marks, one group in each channel fence, distance to
       each kind by region), and its three bad layouts
   * - ``make lp-check-placed``, ``make lp-check-placed-tie-bad``
     - the placed-design check of the low-power layout (``CHECK_PLACED_DEF`` for the final DEF),
       and a function flop clocked from a spare tie net that must fail it
   * - ``make -j 4 lp-drc-seeds``, ``make lp-drc-windows``
     - sign-off's DRC draws on the low-power layout (seeds in ``LP_DRC_SEEDS``, 1 to 4 unless
       set) and the windows they cover with the sign-off run's draw
   * - ``make lp-handoff``, ``make lp-views``, ``make lp-worst-paths``,
       ``make lp-integration-figures``, ``make lp-picture``
     - the low-power implementation's hand-off views, checked, its port groups, integration
       figures, its picture and the picture with the spare groups highlighted
   * - ``make eco2-src``, ``make eco2-bench``, ``make eco2-bench-base``
     - ECO 2's patched copy in ``build/eco2/src`` (``eco/eco2.patch`` on the low-power copy), the
       base of release 1.6, and its six cases on the patched RTL (must pass) and on release
       1.4's RTL under the same bench (each must fail with an error line naming it). ECO 2's
       synthesis, net list proof, route, sign-off, checks, hand-off and DRC targets run at
       commit 2006718
   * - ``make r16-src``, ``make r16-<target>``
     - release 1.6: ECO 2's patched copy with ``r16/r16.patch`` in ``build/r16/src``, and any
       target of the flow on it in ``build/r16/`` with the low-power settings and spare cells
       (``r16-synth``, ``r16-place``, ``r16-final``)
   * - ``make r16-bench``, ``make r16-bench-base``
     - the five cases of release 1.6's mends on its RTL (must pass) and on release 1.5's RTL under
       the same bench and cases (each must end in BENCH FAIL, and its first error line is shown)
   * - ``make r16-signoff``, ``make r16-checks``
     - sign-off of ``signoff/bsc_r16.toml`` and the own checks: the cases on both RTLs, scan
       flush, four-state, equivalence, grid, layers and SLVT, floorplan and scan, placed design,
       spares on the placed and final databases, the abstract's pins against release 1.4's,
       power split, gate list, clock insertion and the macro clock check, each with its bad
       input
   * - ``make r16-handoff``, ``make r16-views``, ``make r16-worst-paths``,
       ``make r16-integration-figures``, ``make r16-picture``
     - release 1.6's hand-off views, checked, its port groups, integration figures, its picture
       and the picture with the spare groups highlighted
   * - ``make -j 4 r16-drc-seeds``, ``make r16-drc-windows``
     - sign-off's DRC draws on release 1.6's layout (``R16_DRC_SEEDS``) and the windows they cover
       with the sign-off run's draw
   * - ``make ci``
     - the landing check (the test command)

Release runs
------------

``make signoff SIGNOFF_FLAGS=--release`` is the release run. It is made in a fresh clone of
the release commit with ``build/`` a link to an empty folder, and signs off release 1.0, the
ECO of release 1.1, the speed grade, the low-power implementation and release 1.6 with the
release bars, each followed by the project's own scripts. The hand-off targets follow in the same clone. The
commands of each release are given in the Uzhhorod-BSC releases, section "Rebuilding".

Continuous integration
----------------------

The test command is ``make ci``, which ``.ci/run`` calls. Every CI run starts in an emptied
build folder (``/var/cache/bsc-ci``). After the platform and the patched copies are made, it
runs two streams side by side, and neither remakes the other's stamps.

- The first stream runs the sign-off command's lock, design, bench and coverage checks, the
  flow through placement, the placed-design and floorplan checks, equivalence of the placed
  netlist with the RTL, the scan shift and after-reset simulations, and the early sign-off run
  on the placed DEF. It then runs the design and bench checks of the ECO configuration on the
  patched copy, and the lock, design and bench checks of the speed grade and of the low-power
  implementation.
- The second stream runs the delivered design, release 1.6: its lock, design, bench, coverage
  and mutant checks, its flow through placement with the placed and floorplan checks, the
  tie-net and spare flop bad inputs of those checks, the spare check and its three bad
  layouts, its early sign-off run, equivalence of its placed netlist, the ICG view script's bad
  inputs, the five cases of its mends on both RTLs and ECO 2's six cases on both RTLs. Its log
  is printed after the first stream's.

Release 1.0's mutants and the mutants, flow and unit proofs of the speed grade and the
low-power implementation run in ``make signoff`` only, because their RTL no longer changes.
A fresh clone of commit 1d64f38 with an empty ``HOME`` on 8 threads passed in 57 min 39 s on a
machine that was running a layout and its checks at the same time (run r31), far above the aim
of about 20 minutes. Release 1.6's function groups took 2,973 s of it, mostly the simulator's
compile of the bench for the bench, coverage and mutant runs. No run on an idle machine was made.
