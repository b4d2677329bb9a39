r31: Release 1.6, the five mends of release 1.5 on a layout of their own
========================================================================

Release 1.6 (plan, "Release 1.6: mends of release 1.5 on a layout of its own") was built in the
working tree with ``make r16-final THREADS=8`` and signed off with ``make r16-signoff``, first
with ``--record`` and then with ``--release``. CI ran from a fresh clone of commit 1d64f38 with
an empty ``HOME``. Build paths below are relative to the project root.

Mends and their cases
---------------------

Each fault has a bench test that ends in BENCH FAIL on release 1.5's RTL under the same bench
and cases, and passes on release 1.6's at 2 and at 4 engines (``make r16-bench
r16-bench-base``)::

    ERROR cycle 161960: first_path sidelobe: strong beam first path at bin 590, outside the main lobe 700 +- 7
    ERROR cycle 70563: s_ready still low 27155 cycles after the last beat of held repetition 1 with beam_ready low, the bound is measurement_cycles 26898 plus 256
    ERROR cycle 4864: twiddle_reset_cut 3: high half taken 3 cycles before the pin fell, answered SLVERR, word reads f5affff4fa5ffff4, expected the old 0a50000b05a0000b
    ERROR cycle 4360: control ready high in a core cycle after s_ready fell to the core reset
    ERROR cycle 554: write 0648d081 to 0130 with strobe f answered 0, expected 2

On the first-path fault's sidelobe scene the strong beam now reports bin 700 at about 66,000,
64 times the weak beam, and the tracker keeps the strong beam. In ``held_beam`` the next first beat is taken
27,147 cycles after the held repetition's last beat, against a bound of 27,155. Normal operation
traces cycle-identical to release 1.5 on all sign-off lines with the waiting records in.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - layout
     - setup / hold at the flow's final report
     - outcome
   * - release 1.5's RTL through the release 1.6 flow (trial)
     - +45.4 / +5.6 ps
     - the make targets work end to end
   * - release 1.6 at 7b60089, readys gated with the core flag
     - -67.0 ps
     - ``u_core_rst_sync.u_sync.q`` to ``ctrl_awready``; every other path kept +71.5 ps
   * - release 1.6 at 7b83005, core flag two flops later
     - +48.8 / +3.5 ps, then +90.1 / +5.0 ps
     - the first run's sign-off found ``ctrl_awaddr[3]`` without a buffer; with
       ``flow/port_buffers.tcl`` SIGNOFF PASS, 28 checks, final DEF dcd15cf2...
   * - the same with the ctrl_clk trim (fa0d29f)
     - +90.1 / +5.0 ps
     - final DEF 3c9212a0..., SIGNOFF PASS with the release bars (29 checks), own scripts pass

The gate on the control readys needed a path from a core flop launched at the middle of a
control cycle to a control output, which has one core period less the 1,050 ps budget, about
57 ps after uncertainty::

    Startpoint: u_core_rst_sync.u_sync.q$_DFF_P_
    Endpoint: ctrl_awready (output port clocked by ctrl_clk)
                                 -67.0   slack (VIOLATED)

The mend was changed so that no such path exists (the core flag two flops behind its
synchronizer, and the slave raising a ready only with no core reset due). The electrical check
of the next layout failed one item::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: ctrl_awaddr[3]

Port buffering put in 149 input buffers as for release 1.4, and the timing-driven repair inside
global placement took the one on ``ctrl_awaddr[3]`` out. ``flow/port_buffers.tcl`` runs after the
resizer; on the saved global placements it found that port alone in release 1.6 and none in
release 1.4, whose final DEF then rebuilt unchanged (113b66f8...).

The own checks then stopped at clock insertion::

    insertion: FAIL core_clk 265.8 ps, ctrl_clk 281.0 ps at SS, 15.2 ps apart (limit 15.0 ps)

The tree stage had put 7 delay buffers ahead of ctrl_clk (``ctrl_clk`` 289.5 ps against 283.2
ps on placement estimates), and routing took 17 ps off core_clk's tree but 8.5 ps off ctrl_clk's.
Turning chain buffers into ``BUFx4_ASAP7_75t_SL`` took 3.7 ps each off ctrl_clk on the routed
parasitics (1 buffer: 11.4 ps apart, 2: 7.8 ps), and with 3 the worst ctrl_clk to core_clk hold
at FF went from +23.2 to +20.8 ps while the worst hold of the block (+5.0 ps, a core scan path)
stayed. ``CTRL_CLOCK_TRIM=3`` does this in the final stage::

    insertion: PASS core_clk 265.8 ps, ctrl_clk 270.0 ps at SS, 4.2 ps apart (limit 15.0 ps)

Sign-off
--------

The first sign-off (``--record``, untrimmed layout) gave SIGNOFF PASS with 28 checks; the record
check wrote its figures. ``make r16-signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=14 THREADS=8`` on
the trimmed layout gave (77 min with the own scripts after it)::

    SIGNOFF PASS bsc_r16: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: ... power_mw=56.72 period_ns=1.1626 setup_slack_ns=0.09009 hold_slack_ns=0.006452 ... measurement_cycle_engines=53972

The trim moved no sign-off figure: setup +90.1 ps (a butterfly path), hold +6.5 ps (a scan input
at FF), 56.72 mW, IR 0.36% VDD and 0.32% VSS, coverage 99.5% of lines and 98.7% of branches, and
the survivors 7, 16 and 107.

Function groups of the untrimmed layout's run (the function is the same): bench 16 of 16,
coverage 99.5% of lines and 98.7% of branches, mutants within the bar with survivors 7 (the
slave's ``kept_addr`` mutant, proved equivalent in run r13), 16 and 107. A first draw, before
the TRP 14 case, also left survivor 0 (TRP 14's best beam bit 0); a copy with that bit stuck
now fails ``best`` (read of 0238 gave 80000000, expected 80000001).

Own scripts
-----------

All passed on the trimmed layout (``runs/excerpts/r31-release.txt``): the five cases on both RTLs,
scan flush through 8 chains (1,598 cycles), the four-state runs of the RTL and the final netlist,
equivalence of the final netlist with the RTL (EQUIVALENT, tool log in
``tools/logs/r31-eqcheck.txt``), grid, layers and SLVT (4.4% of 53,182 cells), floorplan and scan
(1,533 to 1,534 flops in the core chains, 267 in chain 7, 112 tied spare flops set aside), the
placed-design check on the placed and final DEFs, the spare check on both (840 spares unused,
worst distance 24.03 um) and their bad inputs, the abstract's 297 pins equal to release 1.4's,
power split (logic 12.65 mW of 56.72 mW), gate list (108 gates), clock insertion (4.2 ps apart)
and the macro clock check, each with its bad input. Release 1.4's final DEF, rebuilt for the pin
comparison, came out as before (113b66f8...).

Hand-off
--------

``make r16-worst-paths r16-handoff r16-views r16-integration-figures`` after the sign-off: port
groups at SS and FF as in the README, the hand-off SDC read back within -1.41 to +1.37 ps of
sign-off in both modes at three corners, 295 signal pins and 2 supply pins in the abstract,
timing views within -0.9 to +0.9 ps of flat timing, and each bad view rejected. Flat timing from
a 0 ps edge at the clock pins gives core_clk 241.0 ps and ctrl_clk 264.7 ps on average at SS
(release 1.4: 270.1 and 276.2 ps), while the own insertion check with the flow's constraints gives
265.8 and 270.0 ps. The cause of the larger gap between the two methods on this layout was not
traced.

CI
--

A fresh clone of 1d64f38 ran ``.ci/run`` with an empty ``HOME`` and passed in 57 min 39 s. The
machine was running release 1.6's own checks and release 1.4's rebuilt layout at the same time.
The release 1.6 stream's function groups took 2,973 s, most of it the simulator's compile of
the bench for the bench, coverage and mutant runs. The aim of about 20 minutes is not met, and no
run on an idle machine was made.

Not run
-------

DRC draws beyond sign-off's default, a release run of ``make signoff`` over all configurations
from a fresh clone, and a CI run on an idle machine.
