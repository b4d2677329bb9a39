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
     - the whole flow to GDS, the ECO on it, the speed grade's and the low-power layouts, the
       sign-off command on all four (``SIGNOFF_FLAGS=--release`` for the release bars,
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
   * - ``make eco2-src``, ``make eco2-synth``
     - ECO 2's patched copy in ``build/eco2/src`` (``eco/eco2.patch`` on the low-power copy) and
       its synthesis, for sign-off's equivalence and the net list proof
   * - ``make eco2-bench``, ``make eco2-bench-base``
     - the six cases of ECO 2, each on the patched RTL (must pass) and on release 1.4's RTL
       under the same bench (each must fail with an error line naming it)
   * - ``make eco2-netlist-check``, ``make eco2-tap-screen``
     - the net list applied to release 1.4's final netlist and proved equal to the patched
       RTL's synthesis, a net list without the ``ID`` tap that must fail, and the tap's screen
   * - ``make eco2``, ``make eco2-route``, ``make eco2-final``
     - the metal-only change on release 1.4's final database (touched-net listing, routing of
       the changed nets, DEF compare and layer compare), then the flow's final stage
   * - ``make eco2-signoff``, ``make eco2-checks``
     - sign-off of ``signoff/bsc_eco2.toml`` and the own checks: chains, spares, placed design,
       layers and their bad inputs, scan flush, four-state check, equivalence in two steps,
       grid, power split with the used spares as function cells, gate list, clock insertion,
       macro clock check and the tapped leaf's table
   * - ``make eco2-equiv-final``, ``make eco2-equiv-final-bad``, ``make eco2-power-split-bad``
     - parts of ``eco2-checks``: the final netlist against the patched synthesis in the
       equivalence checker, a candidate whose spare flop reads its own output (must be found
       different), and a net list that names a spare the layout lacks (the split must fail)
   * - ``make -j 4 eco2-drc-seeds``, ``make eco2-drc-windows``
     - sign-off's DRC draws on the ECO layout (``ECO2_DRC_SEEDS``) and the windows that hold a
       changed net's shape, each of which some draw must cover
   * - ``make eco2-handoff``, ``make eco2-views``, ``make eco2-lef-pins``,
       ``make eco2-integration-figures``, ``make eco2-worst-paths``, ``make eco2-picture``
     - ECO 2's hand-off views with their checks, the abstract's pins against release 1.4's,
       integration figures, port groups, and the pictures of the layout and of the change
   * - ``make ci``
     - the landing check (the test command)

Release runs
------------

``make signoff SIGNOFF_FLAGS=--release`` is the release run. It is made in a fresh clone of
the release commit with ``build/`` a link to an empty folder, and signs off release 1.0, the
ECO of release 1.1, the speed grade, the low-power implementation and ECO 2 on it with the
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
  patched copy and the speed grade's lock, design and bench checks.
- The second stream runs the low-power implementation's lock, design, bench and mutant checks,
  its flow through placement with the same placed and floorplan checks, the tie-net and spare
  flop bad inputs of those checks, the spare check and its three bad layouts, its early sign-off run,
  equivalence of its placed netlist, its unit proofs and the ICG view script's bad inputs. It
  ends with ECO 2's lock, design and bench checks on the patched copy and the six ECO 2 cases
  on both RTLs. Its log is printed after the first stream's.

Release 1.0's mutants and the speed grade's mutants, flow, unit proofs and even-distance check
run in ``make signoff`` only, because their RTL no longer changes. A fresh clone of commit
9708e25 with an empty ``HOME`` on 8 threads took 22 min 27 s with the ECO 2 checks in the
second stream (run r29; commit b4b1420 took 16 min 13 s in run r27; commit 50cfc99 took 15 min 22 s in run r25, and the same checks one
after another took about 25 minutes).
