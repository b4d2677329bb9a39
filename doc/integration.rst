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

Power
-----

- ``VDD`` and ``VSS`` are on the block's M7 straps, which the top level connects.
- The block does not use M8 or M9.
- The block's grid takes at most 25% of the M7 tracks and 15% of the M6 tracks.
- The static IR drop limit inside the block is 3% per rail, judged with 1.5 mW added for
  each SRAM macro.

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
SDC           the block's constraints, the clock skew term included
technology    ``flow/make_platform.py``, which builds the seven-layer ASAP7 setup
IR report     static drop per rail, with its assumption of 1.5 mW per SRAM macro
============  ===========================================================================

``make handoff`` builds the views from the final layout into ``build/bsc/handoff/`` and
lists them in ``SHA256SUMS``: the GDS, DEF, netlist and SPEF (one file, since ASAP7 has one
set of extraction rules), the LEF abstract with the pins in pin order on M5 and the supply
straps on M7, Liberty views at SS, TT and FF (functional mode, each written in a session of
its own from the constraints without the driving cell), both SDC files, the pin order, the
seven-metal technology script, and the IR report of the sign-off run with a note of its
1.5 mW per SRAM assumption. The target refuses to run when the sign-off report was made on
another GDS or DEF.
