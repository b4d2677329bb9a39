Uzhhorod-BSC integration notes
==============================

Uzhhorod-BSC is one flat block, ``bsc``, of about 48,000 instances and 22 fakeram_256x64
macros on ASAP7, routed on M1 to M7. It takes PRS resource elements from the FFT, sends
beam commands to the RF controller and measurement reports over a streaming link, and is
programmed through an AXI4-Lite port. The top level must provide two related clocks and two resets,
meet the port budgets below, and connect the block's power straps on M7. Ports and
registers are in the Uzhhorod-BSC interface, and the algorithms in the Uzhhorod-BSC plan.

Placement and pins
------------------

The outline is a 2:1 rectangle, placed with its long edge to the north. All 295 pins are
on the north edge on M5, in the order of the FFT neighbour, from west to east as in the
table. The order is held in ``flow/pin_order.txt``, and the LEF abstract follows it. The
outline was fixed at RTL freeze: the die is 305.10 x 152.55 um and the core 300.78 x
148.23 um. The pins sit on M5 tracks at a 1.008 um pitch across the core width, bit 0 of each
bus to the west.

=====================  ==========================================  ====
group, west to east    ports                                       pins
=====================  ==========================================  ====
sample input           ``s_*``                                       68
report output          ``rpt_*``                                     67
core clock and reset   ``core_clk``, ``core_rst_n``                   2
control port           ``ctrl_clk``, ``ctrl_rst_n``, ``ctrl_*``     123
beam commands          ``beam_*``                                    18
scan                   ``scan_*``                                    17
=====================  ==========================================  ====

Clocks
------

============  ===========================  ===========  ==============================================
clock         frequency                    period       source
============  ===========================  ===========  ==============================================
``core_clk``  860.16 MHz (28 x 30.72 MHz)  1,162.57 ps  top level
``ctrl_clk``  430.08 MHz                   2,325.15 ps  ``core_clk`` divided by 2 outside the block
============  ===========================  ===========  ==============================================

At the pins, ``ctrl_clk`` must rise together with alternate rising edges of
``core_clk``. The skew between the two clock pins must stay within 20 ps. The block's
constraints add these 20 ps to the setup and hold uncertainty of every path between the
two clocks in both directions, so a larger skew is not covered by the block's timing.

Resets
------

``core_rst_n`` and ``ctrl_rst_n`` are asynchronous and active low. Each is synchronized
inside the block by its own clock, for assertion and for release, so the top level needs
no synchronizer. Both clocks must run during reset. A reset must be held for at least 16
``core_clk`` cycles, whether it is asserted alone or with the other. What each reset clears
is given in the Uzhhorod-BSC interface, section "Resets".

Port timing budgets
-------------------

A budget is the longest delay allowed outside the block. For an input it runs from the
clock edge to the pin, and for an output from the pin to the capturing edge. The shortest
delay outside the block may be 0 ps.

==========  ============  =======================
ports       clock         budget outside the block
==========  ============  =======================
``s_*``     ``core_clk``  465 ps
``rpt_*``   ``core_clk``  580 ps
``beam_*``  ``core_clk``  630 ps
``ctrl_*``  ``ctrl_clk``  1,050 ps
``scan_*``  both          20% of the shift period
==========  ============  =======================

Budgets are counted from the mean clock arrival at the block's port registers, not from
the clock pins. The block's timing assumes a BUFx2 driver on every input and a 10 fF load
on every output.

Sample link
-----------

After the last beat of a repetition, ``s_ready`` can stay low for up to the measurement
time plus 256 cycles, and the FFT neighbour must size its buffer for that time. The
measurement is budgeted at 27,454 cycles with 2 butterfly engines (Uzhhorod-BSC plan,
section "Sequencer"). The first PRS symbol of the next repetition must come at least
``SPACING`` cycles after the previous last beat. ``SPACING`` resets to 64,000 divided by
the number of engines. A repetition that comes earlier is still measured, and its report
carries the spacing flag.

Clock insertion and port loads
------------------------------

The top level balances its clock pins against the insertion delays below. Whatever it
builds, the two pins must still arrive within 20 ps of each other (section "Clocks"): the
block's ``ctrl_clk`` root is delayed so that the two mean insertions at SS agree within half
a buffer stage, and the 20 ps are the top level's share.

.. The tables below are made by flow/integration_table.py (make eco-integration-figures).

The figures below come from run r18 on the ECO layout of release 1.1 (final DEF sha256
28451dbe...), timed flat at the SS, TT and FF corners with the functional constraints and
propagated clocks. Each clock edge starts at its pin with a transition of 0 ps. Insertion
delays are given as least, mean and most, in ps. The least is the earliest arrival at any clock
pin and the most the latest, and the mean is taken midway between early and late at each pin.
The spread is that of the midway arrivals at the registers that capture from a data input or
launch to an output, with ``scan_en`` left out because it reaches every flop.

====================================================  =====================  =====================  =====================
clock                                                 SS                     TT                     FF
====================================================  =====================  =====================  =====================
core_clk to 10,395 registers                          204.3 / 229.5 / 257.8  150.4 / 170.6 / 193.9  119.2 / 137.1 / 158.5
core_clk to 22 SRAM clock pins                        163.8 / 186.8 / 210.9  121.1 / 141.3 / 161.8  97.2 / 115.8 / 134.3
core_clk, largest transition at a register clock pin  51.6                   37.9                   31.8
core_clk, spread over 169 port registers              13.8                   15.0                   15.7
ctrl_clk to 268 registers                             209.4 / 225.4 / 242.5  155.1 / 167.1 / 180.8  123.5 / 133.3 / 145.0
ctrl_clk, largest transition at a register clock pin  31.0                   22.2                   18.1
ctrl_clk, spread over 94 port registers               2.4                    2.7                    3.0
====================================================  =====================  =====================  =====================

The capacitance of an input is that of its net inside the block, the wire from the SPEF and the pins that it drives, which is also the pin capacitance of the Liberty views. The ranges leave out the inputs that drive nothing inside the block: ``ctrl_araddr`` (2 bits), ``ctrl_arprot`` (3 bits), ``ctrl_awaddr`` (2 bits), ``ctrl_awprot`` (3 bits).

================  =====  =============  =============  =============
inputs            ports  SS (fF)        TT (fF)        FF (fF)
================  =====  =============  =============  =============
sample_inputs     67     0.72 to 2.94   0.74 to 2.97   0.79 to 3.01
report_inputs     1      3.48 to 3.48   3.52 to 3.52   3.57 to 3.57
beam_inputs       1      2.08 to 2.08   2.11 to 2.11   2.15 to 2.15
control_inputs    79     0.69 to 11.41  0.71 to 11.44  0.76 to 11.48
reset_inputs      2      1.60 to 2.04   1.63 to 2.07   1.67 to 2.11
scan_core_inputs  8      1.78 to 8.07   1.83 to 8.10   1.89 to 8.14
scan_ctrl_inputs  1      2.05 to 2.05   2.08 to 2.08   2.12 to 2.12
================  =====  =============  =============  =============

Every output is driven by a cell of the kind named below, through the net inside the block. The transition is the largest at the pin under the constraints' load of 10 fF.

=================  =====================================  ===============  =======  =======  =======
outputs            driving cell                           net inside (fF)  SS (ps)  TT (ps)  FF (ps)
=================  =====================================  ===============  =======  =======  =======
sample_outputs     BUFx2_ASAP7_75t_SL                     4.24 to 4.24     84.0     59.2     46.1
report_outputs     BUFx2_ASAP7_75t_R, BUFx2_ASAP7_75t_SL  0.17 to 5.78     99.1     67.1     53.1
beam_outputs       BUFx2_ASAP7_75t_L, BUFx2_ASAP7_75t_R   0.26 to 3.72     112.3    72.8     52.6
control_outputs    BUFx2_ASAP7_75t_R                      0.16 to 4.39     121.4    79.9     58.8
scan_core_outputs  BUFx2_ASAP7_75t_R, BUFx3_ASAP7_75t_R   0.46 to 18.12    199.2    164.6    148.9
scan_ctrl_outputs  BUFx2_ASAP7_75t_R                      0.21 to 0.21     81.7     51.2     35.4
=================  =====================================  ===============  =======  =======  =======

Release 1.0's layout (release run r11, commit f7b3407) differs only in the clock rows below.
The ECO added 18 flops on three existing ``core_clk`` leaf buffers and no clock buffer, and
eleven of them went on ``clkbuf_leaf_278_core_clk``, which now drives 38 sinks. That leaf
sets the largest transition of release 1.1. The insertion and the spread moved by less than
1 ps. The ``ctrl_clk`` rows, the input capacitances and the output drives are the same.

====================================================  =====================  =====================  =====================
clock, release 1.0                                    SS                     TT                     FF
====================================================  =====================  =====================  =====================
core_clk to 10,377 registers                          204.5 / 229.3 / 257.3  150.6 / 170.4 / 193.7  119.3 / 136.9 / 158.3
core_clk to 22 SRAM clock pins                        163.9 / 186.7 / 210.5  121.2 / 141.2 / 161.5  97.2 / 115.8 / 134.1
core_clk, largest transition at a register clock pin  36.9                   27.1                   23.2
core_clk, spread over 169 port registers              13.4                   14.6                   15.3
====================================================  =====================  =====================  =====================

The Liberty views model the same insertion in two ways: every setup, hold and clock-to-output
arc counts from the clock pin and so includes the tree, and the clock pins carry
``min_clock_tree_path`` and ``max_clock_tree_path`` tables. The views carry no clock
uncertainty and, on their clock-to-output arcs, no derate, so the top level applies its own
35 / 8 ps (55 / 28 ps between the clocks) and its 5% cell derate. The reset pins' bound of one
core period, a ``set_max_delay -ignore_clock_latency`` in the block's constraints, has no
Liberty form and stands only in the hand-off SDC.

Power
-----

- ``VDD`` and ``VSS`` are on the block's M7 straps, which the top level connects.
- The block does not use M8 or M9.
- The block's grid takes at most 25% of the M7 tracks and 15% of the M6 tracks.
- The static IR drop limit inside the block is 3% per rail, judged with 1.5 mW added for
  each SRAM macro.
- On the workload bench run at TT the block takes 107.8 mW, of which 87.4 mW are the 22
  SRAMs' Liberty power and stated 1.5 mW each, and its static drop is 1.11% on VDD and
  1.08% on VSS (release run r11). The ECO layout of release 1.1 gives the same figures (run
  r18).
- That drop holds only when the top level ties every one of the 26 M7 straps of each rail
  (0.544 um wide, every 11.52 um) to its grid along the strap. Fed at one point every 20 um
  along each strap the drop grew to 1.32%, every 40 um to 1.61%, and with every second strap
  left open to 1.29% (run r09). The IR report of the hand-off lists the straps.

In a hierarchy the drops of the levels add. The top level's own grid must therefore keep
its share below the chip budget minus the block's 3%.

Modes
-----

==========  =========================  ============  =============
mode        clocks                     ``scan_en``   resets
==========  =========================  ============  =============
functional  as in section "Clocks"     0             as needed
scan shift  both at 100 MHz, in phase  1             held inactive
==========  =========================  ============  =============

There are 8 scan chains, from ``scan_in[i]`` to ``scan_out[i]``. Chain 7 holds the
``ctrl_clk`` flops and chains 0 to 6 the ``core_clk`` flops. Note that a chain may invert
(Uzhhorod-BSC interface, section "Scan").

Hand-off views
--------------

============  ===========================================================================
view          contents
============  ===========================================================================
GDS           the routed block with its cells and macros merged in
LEF abstract  outline, pins in the order of ``flow/pin_order.txt``, M7 straps, blockages
Liberty       timing of the block's ports
netlist       the routed netlist with the scan chains stitched
SPEF          parasitics of the routed block
SDC           both modes' constraints with every value resolved, the clock skew term included
technology    ``flow/make_platform.py``, which builds the seven-layer ASAP7 setup
ICG views     ``flow/icg_views.py``, which writes the kit's sequential views for shift mode
IR report     static drop per rail, with its assumption of 1.5 mW per SRAM macro
============  ===========================================================================

``make handoff`` builds the views from the final layout into ``build/bsc/handoff/`` and
lists them in ``SHA256SUMS``: the GDS, DEF, netlist and SPEF (one file, since ASAP7 has one
set of extraction rules), the LEF abstract with the pins in pin order on M5 and the supply
straps on M7, Liberty views at SS, TT and FF (functional mode, each written in a session of
its own from the constraints without the driving cell), the SDC of each mode, the pin order,
the seven-metal technology script, and the IR report of the sign-off run with the supply
feed it assumes and its 1.5 mW per SRAM. The target refuses to run when the sign-off report
was made on another GDS or DEF.

The hand-off SDC files read on their own, with no file of this project or of the sign-off
tool. They are written from a timing session of the final layout, with the clocks, the
uncertainty terms, the derates, the case analysis, the driving cell and load, the port
budgets and the reset bounds as the timer resolved them. The port budgets count from the
clock pin of one port register of each clock, the one nearest the mean clock arrival, as in
the block's own timing, and the header of each file gives that mean arrival at SS, TT and FF.
Before the hand-off folder is written, each file is read back in a fresh timing session
with the hand-off netlist, SPEF and the kit's Liberty (the sequential views from
``flow/icg_views.py``, below), one mode and corner a session, and
its worst setup and hold slack must agree with the sign-off run within 3 ps
(``make check-handoff-sdc``; ``make check-handoff-sdc-bad`` shows the check failing on a
renamed bus, a renamed port, budgets without their reference pins and a missing sign-off
figure). A top level that times the block from the Liberty views needs no port budget, since
each view holds the block's side of every port path.

Speed grade 983.04 MHz
----------------------

The speed grade is a drop-in replacement of release 1.1 for a modem that clocks this block at
983.04 MHz. Die, pins, pin order, layers, modes, resets, scan chains and the register map are
those above, and the grade's abstract has the same pins as release 1.1's in name, order,
layer and shape (``make g983-lef-pins``, run r20). What changes for the top level:

- ``core_clk`` has a period of 1,017.25 ps and ``ctrl_clk`` one of 2,034.50 ps, with the same
  20 ps pin-to-pin skew and the same uncertainty terms.
- The port budgets stay in picoseconds (section "Port timing budgets").
- ``s_ready`` can stay low after a repetition's last beat for up to the grade's measurement
  time plus the clear, 26,962 cycles on the workload against 26,934 (Uzhhorod-BSC plan,
  section "Speed grade 983.04 MHz").
- On the workload at TT the grade takes 125.5 mW, with 1.72 mW for each SRAM (1.5 mW scaled by
  32/28), and its static drop is 1.40% on VDD and 1.38% on VSS under the same strap feed (run
  r20).

``make g983-handoff`` builds the grade's views into ``build/g983/bsc/handoff/`` the same way
as release 1.0's, from the grade's sign-off run. The figures below come from the grade's
layout, timed flat as in section "Clock insertion and port loads" (``make
g983-integration-figures``, run r20).

====================================================  =====================  =====================  =====================
clock                                                 SS                     TT                     FF
====================================================  =====================  =====================  =====================
core_clk to 11,523 registers                          181.3 / 208.2 / 234.6  132.7 / 155.7 / 177.5  105.1 / 126.3 / 146.4
core_clk to 22 SRAM clock pins                        142.0 / 161.3 / 183.6  105.1 / 122.6 / 141.8  84.4 / 101.2 / 118.9
core_clk, largest transition at a register clock pin  37.6                   28.1                   23.9
core_clk, spread over 171 port registers              15.0                   15.4                   15.9
ctrl_clk to 268 registers                             236.7 / 254.7 / 272.6  175.9 / 188.9 / 202.2  140.0 / 150.3 / 160.9
ctrl_clk, largest transition at a register clock pin  32.8                   23.9                   19.7
ctrl_clk, spread over 94 port registers               3.1                    2.1                    1.7
====================================================  =====================  =====================  =====================

The capacitance of an input is that of its net inside the block, the wire from the SPEF and the pins that it drives, which is also the pin capacitance of the Liberty views. The ranges leave out the inputs that drive nothing inside the block: ``ctrl_araddr`` (2 bits), ``ctrl_arprot`` (3 bits), ``ctrl_awaddr`` (2 bits), ``ctrl_awprot`` (3 bits).

================  =====  =============  =============  =============
inputs            ports  SS (fF)        TT (fF)        FF (fF)
================  =====  =============  =============  =============
sample_inputs     67     0.68 to 3.41   0.70 to 3.44   0.74 to 3.48
report_inputs     1      0.98 to 0.98   1.03 to 1.03   1.10 to 1.10
beam_inputs       1      2.52 to 2.52   2.54 to 2.54   2.58 to 2.58
control_inputs    79     0.69 to 14.13  0.72 to 14.16  0.76 to 14.20
reset_inputs      2      0.95 to 1.15   0.98 to 1.18   1.02 to 1.22
scan_core_inputs  8      2.01 to 17.65  2.04 to 17.68  2.08 to 17.72
scan_ctrl_inputs  1      6.38 to 6.38   6.41 to 6.41   6.45 to 6.45
================  =====  =============  =============  =============

Every output is driven by a cell of the kind named below, through the net inside the block. The transition is the largest at the pin under the constraints' load of 10 fF.

=================  ===================================================================================================================  ===============  =======  =======  =======
outputs            driving cell                                                                                                         net inside (fF)  SS (ps)  TT (ps)  FF (ps)
=================  ===================================================================================================================  ===============  =======  =======  =======
sample_outputs     BUFx2_ASAP7_75t_L                                                                                                    0.84 to 0.84     71.5     47.5     34.6
report_outputs     BUFx2_ASAP7_75t_L, BUFx2_ASAP7_75t_R, BUFx2_ASAP7_75t_SL, BUFx3_ASAP7_75t_R, BUFx3_ASAP7_75t_SL, INVx1_ASAP7_75t_SL  0.21 to 19.82    185.5    132.6    107.5
beam_outputs       BUFx2_ASAP7_75t_L, BUFx2_ASAP7_75t_R, BUFx2_ASAP7_75t_SL                                                             0.18 to 5.50     114.8    83.7     68.0
control_outputs    BUFx2_ASAP7_75t_R, INVx1_ASAP7_75t_R                                                                                 0.16 to 7.75     158.7    106.8    86.9
scan_core_outputs  BUFx2_ASAP7_75t_R, BUFx3_ASAP7_75t_R, BUFx4_ASAP7_75t_R                                                              0.29 to 22.01    207.7    175.7    161.7
scan_ctrl_outputs  BUFx2_ASAP7_75t_R                                                                                                    6.34 to 6.34     134.9    87.7     63.6
=================  ===================================================================================================================  ===============  =======  =======  =======


Release 1.6
-----------

Release 1.6 is laid out again with release 1.4's floorplan, pins, grid, tree rules and spare
groups. Die, pins, pin order, layers, modes, port budgets and the register map stay as they
were, and the abstract has the same 297 pins as release 1.4's in name, order, direction, layer
and shape (``make r16-lef-pins``, run r31). What software and the top level must know:

- A core reset is seen at the fourth ``core_clk`` edge after ``core_rst_n`` falls, two cycles
  later than before, and ends two cycles later too. The minimum reset length stays 16 cycles.
- A held beam command no longer holds the next repetition's intake. The FFT's buffer for the
  time after ``s_last`` (section "Sample link") stays as it was, unless two repetitions in a row
  are still waiting for their commands.
- The first-path fields of report word 1 follow the new rule, so a strong beam's first path and
  power no longer sit near the noise threshold.
- ``TRP_CFG0`` refuses comb 4 with 6 symbols, and ``ID`` still reads 0xB5C0_0302.
- Chains 0 to 6 hold 1,533 or 1,534 flops and chain 7 holds 267. Test programs take release
  1.6's chain file.
- Clock insertion at SS, timed flat from a 0 ps edge at each clock pin, is 241.0 ps on average
  to ``core_clk``'s registers and 264.7 ps to ``ctrl_clk``'s (release 1.4: 270.1 and 276.2 ps),
  so the top balances this block about 29 ps earlier than release 1.4. The project's own check,
  with the flow's constraints, gives 265.8 and 270.0 ps, 4.2 ps apart.

``make r16-handoff`` builds its views into ``build/r16/bsc/handoff/`` from its sign-off run, as
for release 1.4, and ``make r16-views`` compares the timing views with flat timing. The SDC read back within -1.41 to +1.37 ps of sign-off in both modes at SS, TT and FF, the abstract
lists 295 signal pins on M5 and 2 supply pins on M7, and the timing views lie within -0.9 to
+0.9 ps of flat timing at every corner (run r31). The figures below come from release 1.6's
layout, timed flat as in section "Clock insertion and port loads" (``make
r16-integration-figures``, run r31).

====================================================  =====================  =====================  =====================
clock                                                 SS                     TT                     FF
====================================================  =====================  =====================  =====================
core_clk to 10,739 registers                          202.4 / 241.0 / 278.9  149.8 / 178.6 / 210.6  118.7 / 143.4 / 172.0
core_clk to 22 SRAM clock pins                        167.3 / 210.2 / 238.4  118.8 / 152.2 / 175.6  91.7 / 119.9 / 140.7
core_clk, largest transition at a register clock pin  43.5                   31.8                   26.2
core_clk, spread over 172 port registers              35.9                   31.2                   29.2
ctrl_clk to 269 registers                             246.3 / 264.7 / 284.1  184.2 / 198.1 / 213.9  148.1 / 159.8 / 173.2
ctrl_clk, largest transition at a register clock pin  31.2                   22.2                   17.9
ctrl_clk, spread over 94 port registers               3.1                    2.9                    3.5
====================================================  =====================  =====================  =====================


Release 1.5 (ECO 2 on release 1.4)
----------------------------------

Release 1.5 is release 1.4's layout changed in metal alone. Die, pins, pin order, layers,
modes, resets, port budgets and the clock tree are release 1.4's, and the abstract has the same
297 pins in name, order, direction, layer and shape (``make eco2-lef-pins``, run r29). What
software and the top level must know:

- ``ID`` reads 0xB5C0_0302 with two engines. Software tells release 1.5 from release 1.4 by
  bits [15:8] (3 against 2).
- A write and a read that wait together at the control port are taken in turn: after a write
  the read, after a read the write, the write first after ``ctrl_rst_n``. A status poll beside a
  run of back-to-back writes (a twiddle or tracker load) now waits for at most one more write.
  A core reset leaves the order as it was (interface, "Control port").
- The ``ctrl_*`` inputs keep +819.7 ps of setup at SS inside their 1,050 ps budget (release 1.4:
  +900.4 ps), since ``ctrl_awvalid`` passes two spare gates more. Hold at FF is +5.8 ps. Every
  other port group is as in release 1.4.
- Power (56.42 mW on the workload at TT, 12.40 mW of it outside the SRAMs), static drop (0.55%
  VDD, 0.57% VSS) and clock insertion (``core_clk`` 277.3 ps, ``ctrl_clk`` 281.8 ps at SS) are
  release 1.4's within 0.1 ps and 0.01 mW.
- Chain 7 has 267 flops (one spare flop stitched in); the other seven chains are unchanged.
  Test programs take the chain file of release 1.5.

``make eco2-handoff`` builds its views into ``build/eco2/handoff/`` from its sign-off run, as for
release 1.4. The SDC read back within 0.29 ps of sign-off in both modes at SS, TT and FF, and the
abstract lists 295 signal pins on M5 and 2 supply pins on M7 (run r29). The timing views lie
within -1.1 to +1.0 ps of flat timing at SS, TT and FF (``make eco2-views``, run r30). They time
each input of a gate on its own, as sign-off does; the views of run r29 counted the two inputs of
the spare AOI22 on ``ctrl_awvalid``'s path as switching together and asked 15.3 ps more hold there
at SS. ``make eco2-integration-figures`` gives release 1.4's tables below, except that
``ctrl_clk`` reaches 269 registers (mean 276.3 ps at SS, 0.1 ps later).

Low-power implementation (releases 1.3 and 1.4)
-----------------------------------------------

The low-power implementation is a drop-in replacement of release 1.1 at 860.16 MHz with clock
gates. Die, pins, pin order, layers, modes, resets, scan chains, port budgets and the register
map are those above, and its abstract has the same pins as release 1.1's in name, order, layer
and shape (``make lp-lef-pins``, runs r23 and r27). Release 1.4 adds 840 spare cells in 56
groups to its layout (plan, "Spare cells for metal-only fixes (release 1.4)"). They drive
nothing and take no clock, so the abstract, the timing views and the SDC see none of them, and a
later metal-only fix keeps the LEF. The figures below are release 1.4's. What changes for the
top level:

- The clock insertion is 40.6 ps longer than release 1.1's at SS (mean 270.1 ps against 229.5 ps
  above; release 1.3: 288.1 ps), since 5,913 flops and the 22 SRAMs sit behind a clock gate and
  its subtree. The gated and the free flops arrive together (mean 278.7 ps and 275.4 ps at SS in
  the flow's extraction), so the top balances the block to the mean below, as before.
- ``scan_en`` also opens the 84 register gates, so scan shift clocks every flop; the SRAMs'
  gates stay closed in shift unless their chip enable is high, as their ``ce_in`` would be.
- On the workload at TT the block takes 56.42 mW (release 1.1: 107.8 mW), 12.40 mW of it
  outside the SRAMs, and its static drop is 0.55% on VDD and 0.57% on VSS under the same strap
  feed (run r26). The SRAM part rests on the fakeram model, whose clock-pin energy the macro
  gates cut; a compiled SRAM may save less or more.

``make lp-handoff`` builds its views into ``build/lp/bsc/handoff/`` the same way as release
1.0's, from its sign-off run, and ``make lp-views`` compares its timing views with flat timing
(run r27: SDC read back within 0.29 ps in both modes at every corner, views within -1.2 to
+6.6 ps of flat timing; release 1.3's, run r25: 0.67 ps, -1.3 to +6.1 ps).

The kit's ICG cells put the condition ``(ENA) + (!ENA * SE)`` on their CLK to GCLK arc. With
``scan_en`` held at 1 by the shift mode's case analysis, the timer then passes no clock edge
through a gate, and every register behind one of the 84 register gates is left untimed in
shift mode, where sign-off times it (the 22 macro gates keep their test enable low). A top level that times this block's netlist in shift mode should read
the sequential views that ``flow/icg_views.py`` (in the hand-off folder) writes from the kit's,
with that one condition taken off each ICG cell; every other line is the kit's. The hand-off
SDC writer and its read-back check read those views. With the kit's views the read-back of the
shift mode gave hold +24.10 ps at SS against sign-off's +21.02 ps, since the worst hold path,
into a register behind bank 2's output gate, was not timed (run r25). The functional mode is
timed alike with either view, since no gate's enables are constant there. The figures below come from release 1.4's low-power layout, timed flat as in
section "Clock insertion and port loads" (``make lp-integration-figures``, run r27).

====================================================  =====================  =====================  =====================
clock                                                 SS                     TT                     FF
====================================================  =====================  =====================  =====================
core_clk to 10,395 registers                          235.0 / 270.1 / 303.1  172.8 / 199.7 / 225.1  137.1 / 159.6 / 181.6
core_clk to 22 SRAM clock pins                        225.9 / 250.4 / 278.8  161.6 / 181.2 / 203.3  126.2 / 142.3 / 160.7
core_clk, largest transition at a register clock pin  45.5                   33.0                   27.2
core_clk, spread over 173 port registers              20.1                   15.2                   13.1
ctrl_clk to 268 registers                             257.1 / 276.2 / 295.7  190.5 / 204.5 / 219.1  150.9 / 162.2 / 174.0
ctrl_clk, largest transition at a register clock pin  33.1                   23.9                   20.1
ctrl_clk, spread over 94 port registers               2.9                    2.3                    2.3
====================================================  =====================  =====================  =====================

The capacitance of an input is that of its net inside the block, the wire from the SPEF and the pins that it drives, which is also the pin capacitance of the Liberty views. The ranges leave out the inputs that drive nothing inside the block: ``ctrl_araddr`` (2 bits), ``ctrl_arprot`` (3 bits), ``ctrl_awaddr`` (2 bits), ``ctrl_awprot`` (3 bits).

================  =====  =============  =============  =============
inputs            ports  SS (fF)        TT (fF)        FF (fF)
================  =====  =============  =============  =============
sample_inputs     67     0.70 to 6.46   0.72 to 6.49   0.77 to 6.53
report_inputs     1      5.17 to 5.17   5.20 to 5.20   5.24 to 5.24
beam_inputs       1      1.21 to 1.21   1.24 to 1.24   1.28 to 1.28
control_inputs    79     0.69 to 15.40  0.72 to 15.43  0.76 to 15.47
reset_inputs      2      0.68 to 0.97   0.71 to 1.00   0.75 to 1.04
scan_core_inputs  8      2.46 to 18.82  2.48 to 18.85  2.53 to 18.89
scan_ctrl_inputs  1      5.14 to 5.14   5.19 to 5.19   5.25 to 5.25
================  =====  =============  =============  =============

Every output is driven by a cell of the kind named below, through the net inside the block. The transition is the largest at the pin under the constraints' load of 10 fF.

=================  ========================================================  ===============  =======  =======  =======
outputs            driving cell                                              net inside (fF)  SS (ps)  TT (ps)  FF (ps)
=================  ========================================================  ===============  =======  =======  =======
sample_outputs     BUFx3_ASAP7_75t_R                                         10.12 to 10.12   122.5    85.5     67.5
report_outputs     BUFx2_ASAP7_75t_R, BUFx3_ASAP7_75t_R                      0.20 to 6.91     117.7    76.7     55.6
beam_outputs       BUFx2_ASAP7_75t_L, BUFx2_ASAP7_75t_R, BUFx2_ASAP7_75t_SL  0.24 to 4.50     122.8    80.1     58.9
control_outputs    BUFx2_ASAP7_75t_R, INVx1_ASAP7_75t_R                      0.18 to 3.92     158.2    97.7     67.1
scan_core_outputs  BUFx2_ASAP7_75t_R, BUFx3_ASAP7_75t_R, INVx3_ASAP7_75t_R   0.20 to 13.46    158.2    119.2    101.4
scan_ctrl_outputs  BUFx3_ASAP7_75t_R                                         11.63 to 11.63   135.3    96.3     77.7
=================  ========================================================  ===============  =======  =======  =======
