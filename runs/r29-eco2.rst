r29: ECO 2 on release 1.4's routed database
===========================================

ECO 2 (plan, "Metal-only ECO 2 on the tape-out base (release 1.5)") was applied to release 1.4's
final low-power database as ``make lp-final`` rebuilds it (final DEF 113b66f8...), with ``make
eco2 THREADS=8`` in ``/work/main`` at the flow inputs of commit d486307, then signed off with
``signoff run signoff/bsc_eco2.toml --record -j 8``. Build paths below are relative to the
project root.

Net list and its proof
----------------------

The net list ``eco/eco2_nets.txt`` connects 30 pins of 11 cells: 8 spares of groups 7, 8 and 52
and three function cells (``u_ctrl_axi._1257_`` B, ``u_regs._3252_`` A3 and the SI of
``u_ctrl_axi.core_wdata[24]``). The first form used the groups' tie-high cells for the AOI22
pins that must be 1. Sign-off's frozen check then counted the two ``TIEHIx1`` cells as added
(``cells_added: 2``), because their outputs were open in the start. Both AOIs now take one net
on both pins of their second pair, which gives the same function with two nets fewer, and no
tie-high cell is used.

``make eco2-netlist-check`` applies the net list to release 1.4's final netlist and proves it
against the patched RTL's synthesis (``build/eco2/bsc/synth/bsc.v``)::

    pairs compared: 12736 (10664 registers, 2072 ports and macro pins)
    proved equal: 12736
    changed: 0 (0 shown by simulation, 0 by a SAT counterexample)
    registers paired by name given: 1
      spare_8_dff0 = u_ctrl_axi.last_write$_DFFE_PP_
    unused spare flops of the old netlist: 111

The net list without group 52's two lines fails it at ``u_regs.ctl_rdata[8]``. A first choice
that gated the write request only at the two take gates left ``u_ctrl_axi.state[0]`` and
``state[1]`` different, since the state enables read the request too. Gating ``awvalid`` at
the one ``AND2`` of the two valids fixed every use at once.

``make eco2-tap-screen`` on release 1.4 with its sign-off parasitics: 64 read data endpoints,
the worst at +181.6 ps, none within 15 ps of the +80.5 ps goal. The tap nets have +274.1 ps
(``u_regs._0567_``) and +307.4 ps (``u_regs._0587_``), above the 120 ps at which ECO 1's screen
applies, so no spare buffer isolates them.

Routing
-------

``flow/eco2.tcl`` listed the 21 touched nets with their pin counts and found no V5 to M7 shape
on any (``build/eco2/route/eco2.log``)::

    eco2: clknet_leaf_5_ctrl_clk               clock     base     26  none
    eco2: net7529                              scan      base     33  none
    eco2: u_ctrl_axi._0071_                    scan      base      3  none
    eco2: clock clknet_leaf_5_ctrl_clk from ctrl_clk through 10 buffers, no access_addr sink
    eco2: 30 pins changed, 21 nets to route

The routing session held 55,656 nets as special wiring (1,149,368 shapes) and routed the 21 in a
few seconds: global route 473 um with no overflow (tightest gcell 15% full, beside group 8),
detailed route 385 um on M2 (46), M3 (112), M4 (199) and M5 (26), 415 vias, 4 violations in
the first pass and none after the second. The DEF compare found exactly the 21 nets changed (8
new) and every other line of the DEF equal to the start's. The layer compare found V5 (24,684
shapes), M6 (16,297), V6 (9,527) and M7 (4,551) identical. The stage gave the same DEF in two runs,
before and after release 1.4's flow results were rebuilt from the floorplan (that rebuild gave
release 1.4's final DEF unchanged).

Sign-off and timing
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (r26)
     - ECO 2 (r29)
   * - setup at SS, worst
     - +85.5 ps
     - +85.5 ps
   * - hold at FF, worst
     - +5.7 ps
     - +5.8 ps
   * - ``ctrl_*`` inputs, setup at SS
     - +900.4 ps
     - +819.7 ps
   * - cells added, removed, moved, resized
     - 
     - 0, 0, 0, 0
   * - nets rerouted
     - 
     - 21 (goal 21)
   * - total power (TT, workload)
     - 56.42 mW
     - 56.42 mW
   * - clock insertion at SS, ``core_clk`` / ``ctrl_clk``
     - 277.3 / 281.7 ps
     - 277.3 / 281.8 ps
   * - spares used / unused
     - 0 / 840
     - 8 / 832
   * - chain 7
     - 266 flops
     - 267 flops

The ``awvalid`` path now passes the group 7 inverter and AOI and about 40 um more wire, which
cost the control inputs 80.7 ps of their 900 ps. Every other port group is as in release 1.4
(``runs/excerpts/r29-eco2.txt``).

Tapped leaf
-----------

``make eco2-leaf`` times every sink of ``clknet_leaf_5_ctrl_clk`` on both layouts with their
sign-off parasitics, one corner a session. The leaf's rerouted wire moved the clock arrival at
its 25 flops by +0.3 to +1.1 ps, and the worst hold at FF on the leaf went from +7.8 to +7.3 ps
(``u_ctrl_axi.access_wdata[24]``, D). The stitched neighbour ``core_wdata[24]`` has +16.3 ps on
SI (+14.6 before), and ``spare_8_dff0`` +34.4 ps on D and +15.9 ps on SI.

Own checks
----------

- Chains 1,484/1,485/1,485/1,484/1,485/1,485/1,485/267, each its base length plus its stitched
  spares; one more spare flop in chain 7 fails (``chain 7 holds 268 flops, not 267``). Scan
  flush through all 8 chains passes (1,549 cycles).
- Spare check: 8 used spares with the net list's connections, the 832 unused as in release 1.4;
  the wire distance to an unused spare of each kind is now 43.98 um at worst, with 1,790 cells
  beyond 25 um around the used groups (reported, not held).
- Placed-design check passes with 111 tied spares set aside; ``spare_8_dff0`` is clocked and
  constrained. The floorplan check, grid, layers and SLVT share (5.2%) pass.
- The six ECO 2 cases pass on the patched RTL and each fails on release 1.4's RTL
  (``make eco2-bench-base``), for example ``order_core_reset, after a write: accesses taken in
  the order WWRR, expected RWRW``. Sign-off's bench (12 runs) and gatesim pass them on the RTL and
  both netlists.
- Mutants: the survivors are 0, 6, 16 and 107, as in release 1.4. None lies in the changed logic.
- Four-state check, macro clock check (fails with the gates tied open, as it must), clock
  insertion (4.5 ps apart) pass.

Equivalence
-----------

Sign-off's equiv (final netlist against the patched RTL's synthesis) and rtl pass. The own
equivalence check of the final netlist against the patched RTL ended with no answer, with the spare flop compared
under ``last_write``'s name and with either synthesis's hints (``tools/logs/r29-eqcheck.txt``), while release 1.4's
netlist against its RTL proves in the same job. The final netlist has release 1.4's structure,
so neither set of hints matches both sides. The own proof is therefore made in two steps
(``make eco2-equiv``): the checker proves the patched RTL equal to its synthesis, and ``flow/eco_diff.py`` proves the final netlist equal to that synthesis register by
register (12,736 pairs, ``spare_8_dff0`` paired with ``last_write``). The direct run is kept in
this record as a miss.

Hand-off
--------

``make eco2-handoff`` wrote the views from this sign-off run. The SDC read back within -0.29 to
+0.07 ps of sign-off in both modes at SS, TT and FF, the abstract has 295 signal pins on M5 and 2
supply pins on M7, and ``make eco2-lef-pins`` finds its 297 pins equal to release 1.4's in name,
order, direction, use, layer and shape. ``make eco2-views`` fails::

    control_*       hold     69    144.7    144.5     +7.2  ctrl_awvalid rise
    FAIL SS view: control_* hold pessimistic by 15.3 ps at ctrl_awvalid rise, more than 8 ps
    FAIL TT view: control_* hold pessimistic by 9.7 ps at ctrl_awvalid rise, more than 8 ps

The view's hold requirement at ``ctrl_awvalid`` is larger than flat timing gives at SS and TT,
which errs on the safe side. At FF, where hold binds, it is within 7.2 ps. The input now drives
a spare inverter about 20 um away besides the ``AND2``. Why the model writer kept the extra
margin there was not found in this run, and it was listed as a miss. Run r30 found the cause:
the router's timer counts the spare AOI22's two inputs on one net as switching together, and
sign-off's timer does not. ``make eco2-integration-figures`` gave
release 1.4's tables, with ``ctrl_clk`` at 269 registers (mean 276.3 ps at SS, +0.1 ps).

DRC
---

``make eco2-drc-windows`` finds 18 windows that hold a shape of a changed net (13 changed and 8
new nets, no cell added or removed). Sign-off's default draw and seeds 1 to 14 (``make -j 4
eco2-drc-seeds DRC_THREADS=3``, about 20 minutes a batch) are all clean. After seed 10 one
window, 17,14 (x 167 to 177 um, y 133 to 143 um, the north band west of group 8), was still
undrawn and ``make eco2-drc-windows`` failed; seed 11 drew it, and the check
passes with every target window drawn (``runs/excerpts/r29-eco2.txt``).

CI
--

``.ci/run`` in a fresh clone of commit 9708e25 with an empty ``HOME`` passed in 22 min 27 s
(run r27: 16 min 13 s). The low-power stream, which now ends with ECO 2's design and bench
checks and the six cases on both RTLs one by one, is the longer one. Its parts were not timed,
so the share of the new checks in the 6 minutes gained is not known.

Not checked here
----------------

- The release run of 1.5 from a fresh clone.
- The windows of the ECO layout that hold no changed shape and that no draw reached.
