Uzhhorod-BSC design review
==========================

The requirements and the plan were checked against concrete cases: area and pin
counts against the floorplan, timing budgets across the block's boundaries and corners, the
clock and power plans, and the hazards of the design. Every finding was fixed in the
specification. In the tables, "plan" is the Uzhhorod-BSC plan and "interface" the
Uzhhorod-BSC interface, each followed by the section that now holds the fix.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 40 8 32 20

   * - failing case
     - severity
     - fix
     - covered by
   * - Beam command sent too late. With comb 12 and 12 symbols in consecutive slots (7,680 cycles a symbol), repetition i+1 starts 15,360 cycles after the last symbol of i, but its command left only after i's report, 27,384 cycles later.
     - high
     - The command is due once the previous last beat has been accepted and the previous command has gone out, and goes out by the start minus the switch time. A hold command is sent when that cannot be met. Interface, "Beam command link".
     - ``test=close``
   * - A faded best beam is never replaced. TRP 2 has beam 17 best at 8,000 and beam 18 at 7,000, within the hysteresis. Beam 17 is then measured at 1,000, filters to 4,500 and stays best.
     - high
     - A fall of the best beam's power starts a rescan of the TRP's 64 words. Plan, "Beam-pair tracker".
     - ``test=rescan``
   * - Repeated looks of a tone overwrite each other. Comb 2 with 12 symbols loses five of six looks (7.8 dB). Comb 4 and comb 6 with 12 symbols lose 4.8 and 3.0 dB.
     - high
     - Every look is accumulated. The memory is cleared when a repetition starts, and each element is read, added and written back. Plan, "Ingest".
     - ``test=combs``, every legal comb and symbol count, comb 2 with 12 symbols included
   * - Ports handshake for a cycle or two after reset. With ``s_valid`` high when ``core_rst_n`` falls, beats are accepted and lost, and a report stops without ``rpt_last``.
     - high
     - Every valid and ready output is gated by the output flop of its reset synchronizer. A report begins with a header holding the sequence number and beat count. Interface, "Ports", "Report link" and "Resets".
     - ``test=core_reset``, ``test=ctrl_reset``, ``test=both_reset``
   * - 64-bit words torn across two 32-bit accesses. A core reset between the halves of a twiddle write committed factor 0 as 0 + 0j with OKAY. A tracker update between the halves of a read returned the new stamp beside the old power.
     - high
     - The low half is staged on the control side and cleared only by ``ctrl_rst_n``. The high half commits both, an orphan high half gets SLVERR, and a low-half read captures the whole word. Interface, "64-bit windows".
     - ``test=windows``
   * - Report back-pressure (``rpt_ready`` low for 150 us) stops beam steering and sample intake.
     - medium
     - A FIFO of 4 reports drops and counts on overflow. Commands and intake do not depend on the report link. Interface, "Report link".
     - ``test=backpressure``
   * - One estimate store, and latency counted from the wrong point. With TRP 0 on symbols 0 to 5 and TRP 1 on symbols 6 and 7 of one slot, TRP 1's report left 46,000 cycles after its last PRS symbol, while the figure counted from the last accepted beat still read 27,384.
     - medium
     - ``measurement_cycles`` counts from the first cycle in which the last beat is offered. The minimum spacing of repetitions and the longest ``s_ready`` low time are specified, and a descriptor that breaks the spacing is flagged. Plan, "Sequencer", and interface, "Sample link".
     - ``test=workload`` for the figure, ``test=close`` for the spacing flag
   * - Transform overflow at full-scale input. At stage 2, a = 32,767 and b = 32,767 - 32,767j with factor 23,170 + 23,170j give (a + bw)/2 = 39,553, which wraps to -25,983.
     - high
     - Ingest scaling keeps a tone's magnitude over all its looks below 2^14, and every stage scales by one half with rounding. Plan, "Ingest" and "Transform".
     - overflow check of the model (``make model``), ``test=fullscale``
   * - Row S does not fit with 10-um channels and the 14-um row rule. Its 12 macros in six pairs need seven channels. With the 6-um rows removed and 14-um rows kept, the row is 322.6 um wide in a 280-um core.
     - high
     - The 14-um rule is dropped for ASAP7, with a tap at both ends of every row segment. Channels are about 12 um, sized by their contents, and the core is recomputed from the first synthesis.
     - floorplan check in CI (``flow/check_floorplan.py``, channel widths and macro orientation), tap rule of the early sign-off run on the placed design
   * - No room for hold repair on the SRAM inputs. The macro needs 50 ps of hold at every corner, and a scan flop next to the pin gives 41 to 45 ps at FF after derate. Each of the 1,628 macro inputs misses by 13 to 22 ps and needs about two buffers.
     - high
     - Channels hold only the input registers and their hold buffers. Each macro's clock pin sits on its input registers' leaf with a deliberate delay, and 3,300 cells are kept for hold buffers.
     - hold report at FF on the SRAM inputs, with hold buffers per macro (run r04)
   * - Outline too small for 52% utilization. The macros (15,449 um2) take 39.4% of a 280 x 140 um core and leave 4,935 um2, while the scan flops alone need about 3,645 um2.
     - medium
     - The core is sized from the cells at scan-flop area plus the macros at 52%, about 290 x 145 um, and recomputed at the first synthesis.
     - floorplan check in CI (utilization, aspect ratio, band heights)

Second review
-------------

A second reading of the plan found six more cases. Each held for the plan as it stood, and each
is now settled in the specification.

.. list-table::
   :header-rows: 1
   :widths: 40 8 32 20

   * - failing case
     - severity
     - fix
     - covered by
   * - The command for repetition i+1 went out as soon as the last sample of i was accepted, so the result of i first steered i+2, however long the gap.
     - high
     - The command goes out when the previous tracker update and rescan have finished, or at the deadline (start minus switch time), whichever comes first. Interface, "Beam command link".
     - ``test=close``, with a far-spaced descriptor whose command must reflect the previous update and close ones sent at the deadline; ``test=sweep`` checks deadline commands to the cycle
   * - A control access outlasts a minimum-length ``ctrl_rst_n`` pulse. A tracker read waiting behind a 70-cycle rescan would answer a new register read.
     - high
     - After ``ctrl_rst_n`` the slave keeps its readys low until the core has no access in flight. Interface, "Resets".
     - ``test=ctrl_reset``
   * - A stalled beam command could switch the beam during reception, and the power would be credited to the wrong beam.
     - high
     - An offered command is held until accepted. One accepted after its deadline marks the repetition late and skips its tracker update. The accepted beam becomes the current beam. Interface, "Beam command link".
     - ``test=late``
   * - After a core reset in mid-repetition, the sample input could not find the start of the next repetition.
     - high
     - The new port ``s_first`` marks the first beat, and beats before it are accepted and discarded. Interface, "Sample link".
     - ``test=core_reset``, in which the FFT keeps sending the old repetition's tail after the reset
   * - Reset assertion reached running logic and the neighbours' ports without a synchronizer, so ``beam_valid`` could change inside the RF controller's setup window.
     - high
     - Assertion and release both pass the two-flop synchronizer, and the port gates and the reset tree are driven from its last flop. Interface, "Resets".
     - the reset runs, which check that no handshake completes while the reset is seen, and the crossings check of the sign-off for the structure
   * - The two clock pins had no allowed skew, so a path between the clocks could fail hold at any frequency in the chip.
     - medium
     - The skew between the ``core_clk`` and ``ctrl_clk`` pins is limited to 20 ps, and the constraints add it to the setup and hold uncertainty of every path between the clocks in both directions. Uzhhorod-BSC integration notes, "Clocks".
     - sign-off timing runs with those constraints (run r05)

Later findings
--------------

.. list-table::
   :header-rows: 1
   :widths: 40 8 32 20

   * - failing case
     - severity
     - fix
     - covered by
   * - A descriptor whose start lies before the previous repetition's last beat was not flagged, because the scheduler compared the difference as unsigned.
     - medium
     - The difference is taken as signed, so a negative one breaks the spacing. Interface, "Sample link".
     - ``test=sweep`` (a start 0x10000 cycles in the past gets the spacing, hold and late flags)
   * - ``ctrl_irq`` across a control reset had no stated cycle, and the bench expected it low one control edge earlier than the slave drives it. With an interrupt enabled the case was never checked, so an interrupt controller could not know how long ``ctrl_irq`` stays high after ``ctrl_rst_n`` falls.
     - medium
     - The rule is given edge by edge: as before the reset for three edges after the pin falls, low from edge 4 while the flag is low, low for three edges after the release and then ``IRQ_STATUS & IRQ_ENABLE`` again. The RTL already does this. Interface, "Resets".
     - ``test=ctrl_reset`` (control reset of 16 core cycles in mid-traffic) and ``test=both_reset``, each with an interrupt enabled and pending, compared at every control edge, in release 1.0 with bit 0 and in release 1.1 with bit 5, and the release 1.1 best change run (run r18)
   * - No run cleared ``IRQ_STATUS`` bit 1, and no run timed a W1C clear against the event of bits 0 to 4, so the rule that the event wins was checked for bit 5 alone.
     - low
     - Nothing to change in the RTL. Each bit's event is given in the interface, "Registers", and the meeting rule holds for every bit.
     - ``test=windows``: each of bits 0 to 4 set by its own event after a core reset, ``ctrl_irq`` with that bit alone enabled, a W1C clear, and clears one cycle before, in and after the event, found with reads, for all five bits; bit 5 in the release 1.1 best change run (run r18)
   * - The integration notes' clock insertion, port loads and drives, and the port rows of the targets table (now in the release notes) were measured on release 1.0's layout, while release 1.1 hands off the ECO layout.
     - low
     - The same scripts measure the ECO layout. The notes give release 1.1's figures and keep 1.0's where they differ. Uzhhorod-BSC integration notes, "Clock insertion and port loads".
     - run r18 (worst paths by unit and port group at SS and FF, integration figures at SS, TT and FF)
   * - Sign-off's DRC drew 100 of the 496 windows on the ECO layout, so most windows with an ECO cell or a rerouted net were never checked.
     - medium
     - Thirteen draws of sign-off's own sample on the ECO layout, and a count of which of the ECO's windows they reached.
     - run r18 (windows covered, with their markers, and those not reached)

Speed grade 983.04 MHz
----------------------

The plan's section "Speed grade 983.04 MHz", its locked limits and release 1.1's RTL, reports
and worst paths were checked against the faster clock.

.. list-table::
   :header-rows: 1
   :widths: 40 8 32 20

   * - failing case
     - severity
     - fix
     - covered by
   * - A group is read at an even cycle R and written back at R+9. With the product split and ``ret_pipe`` one deeper, the write lands at R+10, in the next group's read cycle. ``bsc_est_mem`` ORs the read and write addresses per lane and gives every bank of the group the write enable, so every group of every stage is corrupted.
     - high
     - The read-to-write distance stays odd: the added engine cycle moves the write-back by two cycles (R+11), with the first result held two cycles and the second one. No counter changes, and each boundary costs 2 more cycles, 24 a transform. Plan, "Speed grade 983.04 MHz".
     - the locked bench's 12 runs on the grade's RTL and netlists at 1.01725 ns (sign-off bench and gatesim), and the estimate memory's check that a transform read and write never share a cycle, which stops the workload run of ``g983/even_distance.patch`` (``make g983-even-distance``, runs r19 and r20)
   * - With the take of ``rpt_ready`` registered, a full FIFO whose words leave at c0, c0+2, c0+4 and c0+6 still reads ``used`` 13 at c0+7, so a report built then is dropped, counted in ``DROP_COUNT`` and flagged in ``IRQ_STATUS`` bit 1 instead of bit 0, although it fits. The locked bench holds ``rpt_ready`` low until every report is built, so it cannot see this.
     - medium
     - ``rpt_ready`` only selects between precomputed next states of ``used``, ``report_count`` and ``rpt_valid``, so counts, room test and handshake change on release 1.1's edges. Plan, "Speed grade 983.04 MHz".
     - ``make g983-units``: ``bsc_report`` and ``bsc_est_mem`` proved sequentially equivalent to release 1.1's at their ports after a common reset, registers free; ``make g983-units-bad``: the registered take is NOT EQUIVALENT (run r19)
   * - The plan said every port path loses 145.3 ps. The control ports are timed on ``ctrl_clk``, whose period loses 290.6 ps, so their slack falls from +898.0 to about +607.4 ps.
     - low
     - The plan gives both figures and the time left inside the block for every group. Plan, "Speed grade 983.04 MHz", "Port budgets".
     - the grade's port groups at SS and FF (run r20)

Low-power implementation (release 1.3)
--------------------------------------

The plan's section "Low-power implementation (release 1.3)" was checked through resets, scan,
SRAM reads, crossings and the power figures.

.. list-table::
   :header-rows: 1
   :widths: 40 8 32 20

   * - failing case
     - severity
     - fix
     - covered by
   * - ``used`` and ``rpt_data`` change only on a take or a new report, so the gating rule would give them a gate whose enable holds ``rpt_ready``. At the gate that input must arrive before a clock that leads the flops by the gate and its buffers, and making the enable a cycle earlier means registering the take, which drops a report built in the cycle after the fourth take (finding 13). The locked bench never raises ``rpt_ready`` while a report is built.
     - high
     - A group whose enable depends on a port input in the same cycle keeps its mux, and the report builder stays among the proved units. Plan, "Low-power implementation (release 1.3)", "Gating rule".
     - ``make lp-units``: ``bsc_report`` proved sequentially equivalent to release 1.1's at its ports; ``make lp-units-bad``: report builders with a registered take and with ``used`` behind a gate are both NOT EQUIVALENT (run r23)
   * - A proof that treats the macro as a black box needs the same inputs in both designs. In 1.1 its clock pin is ``core_clk``, in 1.3 the gated clock, which differs in every cycle with ``ce_in`` low, so the three units that hold the macros would fall to bench comparison only.
     - medium
     - ``bsc_sram_256x64`` is proved alone, 1.3 against 1.1, with a macro model that acts only on an edge with ``ce_in`` high, and the unit proofs take the wrapper as a black box.
     - ``make lp-units``: the wrapper proved against 1.1's on a macro model that acts only with ``ce_in`` high, then every unit with the wrapper boxed; ``make lp-units-bad``: wrappers whose macro gate takes ``req`` or is tied high fail it (run r23)
   * - A macro gate tied open lets every edge through, but ``ce_in`` still blocks every access, so every port matches 1.1 and the bench, the comparison and the proof pass. The same holds for a missing ``| rst`` on a group whose reset value is rewritten before a port sees it.
     - medium
     - The wrapper asserts in simulation that its macro clock rises exactly in the cycles with ``ce_in`` high, and the gate list compares each gate's clock toggle rate on the workload with its enable duty.
     - the bench's 12 runs with the check in the RTL, ``make lp-macro-clock-bad`` (the check stops the workload with the macro gates tied open), ``make lp-gate-list`` and ``lp-gate-list-bad`` (a gate forced open fails), and sign-off's gatesim from three random starts for the resets (run r23)
   * - Gating only the macros gives 54.4 - 43.1 + 33.0 + 20.4 = 64.7 mW, so a total goal of 80.0 mW passed without one register gate, and most of the cut rests on the fakeram's clock-pin term. The baseline was taken from release 1.0's layout though named release 1.1's.
     - medium
     - The total goal is 65.0 mW and is marked as resting on the SRAM model. The logic part, at most 15.0 mW, is the target of the register gates, measured by the project's script. The baseline comes from release 1.1's layout.
     - the power split of release 1.1 (run r22) and of release 1.3 (run r23), ``make lp-power-split`` with its 15.0 mW check

Spare cells for metal-only fixes (release 1.4)
----------------------------------------------

The plan's section "Spare cells for metal-only fixes (release 1.4)" was checked against the
low-power flow's floorplan, scan, tree and check scripts and run r23.

.. list-table::
   :header-rows: 1
   :widths: 40 8 32 20

   * - failing case
     - severity
     - fix
     - covered by
   * - The 15 channel fences cover the channels over the full macro height until detailed placement ends, and no cell outside a fence's group is placed inside it. A square grid at 22.4 um puts no point in 3 to 5 of the 7 row S channels, spares at channel points are pushed to the mouth, and the write-data registers deep in a channel are 28 to 35 um of wire from the nearest spare. A whole-core grid can also miss the 21.3 um north band.
     - high
     - Groups per region: band rows over the channels, one group in each fence (a member of the fence's group) in the stretch the bands leave, one in each open gap beside the twiddle pair. Distance measured as wire length. Plan, "Spare cells for metal-only fixes (release 1.4)".
     - ``make lp-spare-check-placed`` and ``lp-spare-check-final``: worst 23.87 um, by region in the run record; ``make lp-spare-check-bad`` with channel S3's group removed fails, naming cells of channel S3 (run r26)
   * - The placed-design check fails on every unclocked register and unconstrained endpoint, and 112 spare ``SDFH`` flops with their clock on a tie net are both. The floorplan and scan check counts every ``SDFH`` as a scan flop, so 112 flops on no chain and 112 scan enables off ``scan_en`` fail it, in CI on every landing.
     - medium
     - Spares carry the prefix ``spare_``, and both checks set aside exactly the prefixed cells whose inputs all sit on their own group's tie-low net, and print the count.
     - both checks on the placed and final layouts (112 set aside); ``make lp-check-placed-tie-bad`` (a function flop clocked from a spare tie net fails) and ``tests/floorplan_bad/spare_flop.sh`` (a function ``SDFH`` off its chain and a spare flop with SE on ``scan_en`` fail) (run r26)
   * - The 7 core chains hold 1,484 or 1,485 flops and the check allows a difference of one. A fix that stitches a spare flop into a chain of 1,485 makes it 1,486 against 1,484, and one that uses both flops of a group fails in every chain.
     - low
     - For a fix on this base, the rule reads the base's chain lengths and accepts exactly the growth by the stitched spares. Plan, "Using a spare".
     - ECO 2 (release 1.5), ``make eco2-check-floorplan``: chain 7 holds 267 flops, release 1.4's 266 and ``spare_8_dff0``, and every other chain its base length; ``make eco2-checks-bad`` grows chain 7 by one more spare flop than the net list stitches and fails (``chain 7 holds 268 flops, not 267``) (run r29)
   * - On a lattice at 22.4 um, removing one inside group leaves its site 22.4 um of wire from the four neighbouring groups, under the 25 um limit, so the bad input passes. The plan's 0.4% of core area was also 0.25% (1.87 um2 a group).
     - low
     - The bad inputs remove one channel's group and move one band spare 10 um, where the limit binds, and each failure names the cells of that area. The area share is given from the layout (0.23% of the core).
     - ``make lp-spare-check-bad``: channel S3 without its group (channel and distance fail, naming channel S3's registers), the middle top-row XOR moved 10 um north (distance fails, naming north band cells), a spare NAND driving a function inverter (outputs fails, naming the spare) (run r26)

Metal-only ECO 2 on the tape-out base (release 1.5)
---------------------------------------------------

The plan's section "Metal-only ECO 2 on the tape-out base (release 1.5)" was checked against
the control slave and register file RTL, the low-power and ECO 1 patches, the interface, the
spare and scan scripts, runs r16, r26 and r27, and sign-off's handling of frozen layers and
equivalence. The ``ID`` value, the control reset's length at the slave, the fit of the new logic
into the north-band groups, chain 7's length, the chain file's handling of a QN-only flop, the
ungated ``ctrl_clk`` leaves, the timing of the new logic, the function of the alternation rule
and the frozen table's keys held.

.. list-table::
   :header-rows: 1
   :widths: 40 8 32 20

   * - failing case
     - severity
     - fix
     - covered by
   * - The plan limited only the changed nets to M1 to M5. The ECO 1 stage destroys the whole wire of every changed net, and its congestion reroute took the wires off 201 nets whose pins did not change (run r16: 2,781 nets rerouted for 1,530 changed). In the north band, where release 1.4 still has 7 gcell edges one track over, a rip-up of any net with M6 or M7 segments redraws them, and the ``layers`` check on V5, M6, V6 and M7 fails.
     - high
     - The ECO script lists every net it touches and stops unless each has no V5 to M7 shape in the base. Routing runs in a scratch database in which every other net is fixed special wiring, with no congestion iterations. ``nets_rerouted`` must equal the count of changed nets, and the stage compares the four layers with the start after routing. Plan, "Touched nets and layers".
     - ``make eco2-route``: 21 touched nets listed, none with a V5 to M7 shape; DEF compare, only the 21 nets differ; layer compare of V5, M6, V6 and M7 passes, and fails on an M6 wire moved by one track and a VIA56 removed (``make eco2-checks-bad``); sign-off's ``frozen`` with ``layers`` and the ``nets_rerouted`` goal of 21 (run r29)
   * - The base and ECO 1 route clock nets on M4 to M7, so a limit on signal layers leaves the new stub from a ``ctrl_clk`` leaf free to take M6 in the congested band, and a rip-up of the whole leaf shifts clock arrival at every flop on it. The nearest leaves clock ``u_ctrl_axi.access_addr``, the block's worst input hold (+5.7 ps at FF).
     - medium
     - Clock nets on M4 and M5 for the ECO (M2 and M3 only at the pins). The leaf (``clknet_leaf_5_ctrl_clk``) has no V5 to M7 shape and no ``access_addr`` sink, and comes from ``ctrl_clk`` through buffers alone, which the ECO script checks. Hold and arrival at every sink of the leaf are compared with release 1.4's. Plan, "Netlist change".
     - ``make eco2-leaf`` (the leaf table in the run record) and sign-off's hold in both modes at FF (run r29)
   * - ORing the ``ID`` select into the read data register's D input loads bit 8 = 1 after a write to ``ID`` (SLVERR, the RTL loads 0) and during a core reset after an ``ID`` read, so the register-by-register proof fails at ``u_regs.ctl_rdata[8]``. Placed upstream instead, the tap loads a select that drives nine read data bits, which cost ECO 1 286.8 ps on its first layout, and ECO 2 has no new buffer and 5 ps of setup to give.
     - medium
     - The ``ID`` term is ANDed into the active-low bit 8 branch of the register mux (``u_regs._0567_``), ahead of the error and reset gating, from the select's own term (``u_regs._0587_``). The read multiplexer paths within 15 ps of the goal are listed first and ECO 1's arrival screen applies to nets under 120 ps of slack; on release 1.4 no read data endpoint is within 15 ps of the goal (the worst has 181.6 ps) and the tap nets have 274.1 and 307.4 ps, so no buffer is needed. Plan, "Netlist change".
     - ``make eco2-netlist-check`` and ``make eco2-tap-screen`` (proof of the net list against the patched RTL's synthesis, and the screen; without the tap it fails at ``u_regs.ctl_rdata[8]``), sign-off's ``equiv`` and ``rtl`` on the ECO netlist, the bench's ``id_version`` case (a write to ``ID`` gets SLVERR and ``ID`` reads back unchanged), and setup at SS against the goal (run r29)
   * - "A read waiting during back-to-back writes is taken after exactly one write" fails a correct design when the previous access was a write (the read goes first, after none). "The first meeting after a control reset takes the write" and "a control reset between two meetings clears ``last_write``" both pass on release 1.4, which takes the write at every meeting.
     - low
     - At most one write, and every reset case is followed by a further meeting that must take the read.
     - ``make eco2-bench-base``: each of the six cases fails on release 1.4's RTL with an error line naming it; ``make eco2-bench`` and sign-off's bench and gatesim runs pass them on the patched RTL and the ECO netlist (run r29)

Covering runs
-------------

The tables name the test or run that covers each case. The bench runs pass (run r05's
sign-off bench check). The two runs that needed a routed design were made in runs r04 and r05:

- Hold at FF on the SRAM inputs is met on all 22 macros, worst +16.2 ps, with 1,315 hold
  buffers on the 1,628 inputs (0.81 per input, 4 to 121 per macro), well inside the 3,300
  cells kept. The macro clock is driven from its own buffer instead of the delayed leaf
  (plan, "Clock tree").
- The sign-off timing with 55 ps of setup and 28 ps of hold uncertainty between the clocks
  passes in both modes at every corner, worst hold +6.1 ps.
