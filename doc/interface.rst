Uzhhorod-BSC interface
======================

The block takes the frequency-domain PRS resource elements of the active panel's two
polarization streams, measures one repetition at a time, keeps a table of 16 TRPs by 64
receive beams, and tells the RF controller which beam to apply next. This note gives what
is seen at the ports and in the registers, and the outcome wherever two requests can meet
on one address or resource. Algorithms and their exact arithmetic are in the plan
(Uzhhorod-BSC plan, sections "Ingest" to "Sweep scheduler").

Ports
-----

All ports are on the north edge, west to east in the order of this table. Every output is
driven from a flop, except that each valid and ready output is the AND of its flop and the
"out of reset" flag of its domain (section "Resets").

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``s_valid``, ``s_ready``
     - in, out
     - 1
     - core_clk
     - sample link handshake
   * - ``s_first``
     - in
     - 1
     - core_clk
     - first beat of a repetition
   * - ``s_last``
     - in
     - 1
     - core_clk
     - last beat of a repetition
   * - ``s_data``
     - in
     - 64
     - core_clk
     - one tone of both streams: [15:0] stream 0 I, [31:16] stream 0 Q, [47:32] stream 1 I, [63:48] stream 1 Q, two's complement
   * - ``rpt_valid``, ``rpt_ready``
     - out, in
     - 1
     - core_clk
     - report link handshake
   * - ``rpt_last``
     - out
     - 1
     - core_clk
     - last word of a report
   * - ``rpt_data``
     - out
     - 64
     - core_clk
     - report word
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     -
     - core clock, core reset (active low, asynchronous)
   * - ``ctrl_clk``, ``ctrl_rst_n``
     - in
     - 1
     -
     - control clock (core clock divided by 2 outside the block), control reset (active low, asynchronous)
   * - ``ctrl_awvalid``, ``ctrl_awready``, ``ctrl_awaddr[15:0]``, ``ctrl_awprot[2:0]``
     - in, out, in, in
     -
     - ctrl_clk
     - AXI4-Lite write address (prot is ignored)
   * - ``ctrl_wvalid``, ``ctrl_wready``, ``ctrl_wdata[31:0]``, ``ctrl_wstrb[3:0]``
     - in, out, in, in
     -
     - ctrl_clk
     - AXI4-Lite write data
   * - ``ctrl_bvalid``, ``ctrl_bready``, ``ctrl_bresp[1:0]``
     - out, in, out
     -
     - ctrl_clk
     - AXI4-Lite write response
   * - ``ctrl_arvalid``, ``ctrl_arready``, ``ctrl_araddr[15:0]``, ``ctrl_arprot[2:0]``
     - in, out, in, in
     -
     - ctrl_clk
     - AXI4-Lite read address (prot is ignored)
   * - ``ctrl_rvalid``, ``ctrl_rready``, ``ctrl_rdata[31:0]``, ``ctrl_rresp[1:0]``
     - out, in, out, out
     -
     - ctrl_clk
     - AXI4-Lite read data
   * - ``ctrl_irq``
     - out
     - 1
     - ctrl_clk
     - interrupt, level, active high
   * - ``beam_valid``, ``beam_ready``
     - out, in
     - 1
     - core_clk
     - beam command handshake
   * - ``beam_data``
     - out
     - 16
     - core_clk
     - [5:0] beam, [9:6] TRP, [13:10] repetition, [15:14] command
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, in, out
     - 1, 8, 8
     - both
     - scan shift; ``scan_out`` is 0 in the RTL and is driven by the chains after stitching

The three streaming links follow the usual valid/ready rules: a transfer happens in a cycle
in which valid and ready are both high, a source never withdraws valid or changes its data
before the transfer, and valid never waits for ready. The block keeps to this on
``rpt_*`` and ``beam_*`` and expects it on ``s_*``.

Sample link
-----------

A repetition is the beats of ``symbols`` PRS OFDM symbols in order, each of ``12 x prb``
beats (tone 0 first), so it has ``symbols x 12 x prb`` beats. ``s_first`` marks its first
beat and ``s_last`` its last. The values of ``symbols`` and ``prb`` come from the
configuration of the descriptor's TRP.

- ``s_ready`` is low while no descriptor is active, while the estimate memory is busy with
  the previous repetition, and during the 256-cycle clear that starts each repetition.
- Once a descriptor is active and the clear is done, ``s_ready`` is high. Beats are accepted
  and discarded until one with ``s_first`` high arrives. That beat is tone 0 of symbol 0.
  The FFT may therefore still hold the tail of a repetition that a core reset cut short, and
  the block finds the next start by itself.
- ``s_first`` is only looked at while the block waits for a first beat.
- The repetition ends at the beat with ``s_last``. If that beat is not beat
  ``symbols x 12 x prb - 1``, the report carries the framing flag. Beats past the expected
  count are accepted and not stored, and an early ``s_last`` leaves the missing tones at
  their cleared value of zero.
- After ``s_last``, ``s_ready`` stays low until the transform and the detection of this
  repetition are done and the next descriptor's clear has finished. This is at most the
  plan's measurement budget (section "Sequencer": 27,454 cycles at 2 engines, with the
  transform term scaling as 1 / ``BUTTERFLY_ENGINES``) plus 256 cycles after the last beat,
  whatever ``beam_ready`` does, unless the two repetitions before this one both still wait
  for their beam commands when its detection is done. The next clear then starts at most 8
  cycles after the older of the two has finished its tracker update, which needs its command
  to have been accepted.

The next repetition's first PRS symbol must come at least ``SPACING`` cycles after the last
beat of the previous one. A descriptor that breaks this is still measured, and its report
carries the spacing flag. The check takes ``start`` minus the ``TIME`` of the previous last
beat as a signed 32-bit difference. The first descriptor after a core reset has no previous
one and is never flagged.

Beam command link
-----------------

Every descriptor gets exactly one beam command, sent in descriptor order.

.. list-table::
   :header-rows: 1

   * - command
     - meaning
   * - 0
     - apply ``beam`` for this repetition
   * - 1
     - hold: the switch time could not be met, the panel keeps its current beam, and ``beam`` is that beam
   * - 2, 3
     - not used

The ``repetition`` field is the low 4 bits of the descriptor's sequence number (the report's
sequence number). The command for a descriptor becomes due once the previous descriptor's
last beat has been accepted and the previous command has gone out (at once for the first
descriptor after a core reset), and then goes out in the first cycle in which either

- the tracker update (and rescan, if any) of the previous repetition has finished, or no
  previous repetition is still being measured, or
- ``TIME`` has reached the descriptor's deadline, ``start - SWITCH_TIME``.

An update (for a late repetition, its tracker read) starts once its detection is done, its
command has been accepted and the tracker has finished the update, rescan and report of every
earlier repetition.

If the deadline has already passed when the command becomes due, a hold command is sent.
Otherwise the beam is chosen from the tracker as it stands in that cycle (plan, section
"Sweep scheduler") and command 0 is sent.

``beam_valid`` stays high, with the same data, until ``beam_ready``. A command that is
accepted in a cycle in which ``TIME`` is past its deadline (``TIME > start - SWITCH_TIME``,
as a signed 32-bit difference ``TIME - (start - SWITCH_TIME)``, as for the spacing check, and
so for the hold rule above) is late: the panel may have switched during the reception, so the repetition is measured
and reported with the late flag and the tracker is not updated. A hold command is sent after
its deadline, so it is always late as well. For a late repetition the tracker word is still
read, so that report word 3 can carry its stored power, but nothing is written and no
rescan follows. Its tracker read counts as its update in the next command's send rule. The
beam of every accepted command, 0 or 1, becomes the panel's current beam, which is 0 after a
core reset.

Report link
-----------

Each measured repetition gives one report of four 64-bit words, in order; ``rpt_last`` is
high on word 3. Reports wait in a FIFO of 4 reports. If the FIFO has no room for a whole
report when one is built, that report is dropped, ``DROP_COUNT`` counts it and
``IRQ_STATUS.drop`` is set. Back-pressure on ``rpt_ready`` never stops sample intake, beam
commands or measurement.

.. list-table:: Word 0, header
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - sequence number: count of descriptors measured since the core reset, from 0, dropped reports included
   * - 23:16
     - beat count, always 4
   * - 27:24
     - TRP
   * - 33:28
     - measured beam (the beam of the accepted command)
   * - 34
     - detected: the peak power is above the threshold
   * - 35
     - hold: the command was a hold command
   * - 36
     - late: the command was accepted after its deadline, and the tracker was not updated
   * - 37
     - spacing: the repetition came less than ``SPACING`` cycles after the previous last beat
   * - 38
     - framing: ``s_last`` was not on the expected beat
   * - 39
     - rescan: the update started a rescan of the TRP
   * - 45:40
     - best beam of the TRP after the update and its rescan, if any
   * - 46
     - best beam valid, after the update and its rescan, if any
   * - 63:47
     - 0

.. list-table:: Words 1 to 3
   :header-rows: 1

   * - word
     - bits
     - field
   * - 1
     - 31:0
     - first-path power (the power of the first-path bin)
   * - 1
     - 43:32
     - first-path delay bin: the top of the earliest lobe that qualifies as a path, the peak when not detected
   * - 1
     - 55:44
     - peak delay bin
   * - 1
     - 63:56
     - 0
   * - 2
     - 31:0
     - peak power
   * - 2
     - 63:32
     - noise floor (mean power of the noise window)
   * - 3
     - 31:0
     - filtered power of the measured beam after the update (unchanged when late)
   * - 3
     - 63:32
     - filtered power of the best beam after the update and its rescan, if any

A report cut short by a core reset has no ``rpt_last``. The receiver recognises the next
report by its header, whose beat count is 4 and whose bits 63:47 are 0.

Control port
------------

The AXI4-Lite slave runs on ``ctrl_clk`` and handles one access at a time. It waits for
both ``ctrl_awvalid`` and ``ctrl_wvalid`` before it accepts a write, and takes both in the
same cycle. Every access is 32 bits wide, and ``addr[1:0]`` is ignored. Responses are OKAY
(0) or SLVERR (2). Read data is 0 with SLVERR.

An access leads to SLVERR, with no effect, when

- the address is not mapped, or a write goes to a read-only register or window,
- a write has ``wstrb`` other than 4'hF,
- a configuration write holds an illegal value (section "Registers"),
- a window rule below rejects it,
- it is a read of ``DESC_START``,
- the core is reset while the access is in flight, except a twiddle window write that the
  memory has already taken, which is answered OKAY.

A write and a read meet when both wait in the first ``ctrl_clk`` cycle after the previous
response is taken, when both wait while the readys are held low after a reset, or when both
start waiting in the same cycle. For other arrivals, which one is taken first is free. A write
is waiting only once both ``ctrl_awvalid`` and ``ctrl_wvalid`` are high. From release 1.5 the slave takes the two kinds in turn, and the
access taken first at a meeting depends on the last access it took, alone or at a meeting:

.. list-table::
   :header-rows: 1

   * - last access taken
     - releases 1.5 and 1.6
     - releases 1.0 to 1.4
   * - a write
     - the read
     - the write
   * - a read
     - the write
     - the write
   * - none since ``ctrl_rst_n`` was released
     - the write
     - the write
   * - a write or a read, then ``core_rst_n`` alone
     - as for that access without the reset
     - the write

From release 1.5 a read that waits beside a run of back-to-back writes is therefore taken after
at most one more write, and a write and a read that are offered again after each response
alternate. A core reset does not change the order. An access counts as taken only in a
cycle in which its ready is high at the port, so a ready withdrawn by a core reset takes
nothing and leaves the record as it was.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - ``ID``
     - RO
     - 0xB5C0_03nn
     - [31:16] 0xB5C0, [15:8] version (3 in releases 1.5 and 1.6, 2 in releases 1.1 to 1.4, 1 in release
       1.0), [7:0] ``BUTTERFLY_ENGINES``, so release 1.6 reads 0xB5C0_0302 with two engines
   * - 0x0004
     - ``STATUS``
     - RO
     - 0
     - [0] ready (tracker clear done), [3:1] descriptors queued, [4] intake active (the descriptor's clear has ended and its last beat has not yet been taken), [5] measuring (from the cycle after a clear starts until the tracker update and rescan of that repetition have ended, including a wait for its command), [8:6] reports in the FIFO
   * - 0x0008
     - ``IRQ_STATUS``
     - W1C
     - 0
     - [0] report queued, [1] report dropped, [2] spacing, [3] late or hold command, [4] framing, [5] best beam changed (new in release 1.1)
   * - 0x000C
     - ``IRQ_ENABLE``
     - RW
     - 0
     - same bits as ``IRQ_STATUS``
   * - 0x0010
     - ``DROP_COUNT``
     - RO, clear on write
     - 0
     - [15:0] reports dropped, saturating at 0xFFFF; a write of any value clears it, and a drop in the cycle of the write is counted after the clear
   * - 0x0014
     - ``TIME``
     - RO
     - 0
     - core cycles since the core reset ended, wrapping; 0 in the second ``core_clk`` cycle in which the core flag is high
   * - 0x0018
     - ``DETECT``
     - RW
     - 0x0000_0808
     - [3:0] noise window log2 ``nw`` (4 to 10), [11:4] threshold factor ``tf`` in 1/16
   * - 0x001C
     - ``TRACK``
     - RW
     - 2
     - [2:0] filter shift ``k``
   * - 0x0020
     - ``HYST``
     - RW
     - 0
     - hysteresis, added to the best beam's power
   * - 0x0024
     - ``SWITCH_TIME``
     - RW
     - 0x100
     - [15:0] beam-switch time in core cycles
   * - 0x0028
     - ``SPACING``
     - RW
     - 64000 / ``BUTTERFLY_ENGINES``
     - minimum spacing of repetitions in core cycles, unsigned (a value of 2^31 or more flags every repetition)
   * - 0x002C
     - ``DESC_LO``
     - RW
     - 0
     - [3:0] TRP, [10:4] slot (0 to 79), [14:11] first symbol (0 to 13); not checked, so values outside these ranges are accepted and used as written
   * - 0x0030
     - ``DESC_START``
     - WO
     -
     - start time (``TIME`` of the first PRS symbol); a write pushes ``DESC_LO`` and this value into the queue
   * - 0x0034
     - ``BEAM_NOW``
     - RO
     - 0
     - [5:0] the panel's current beam
   * - 0x0038
     - ``BEST_CHANGED``
     - W1C
     - 0
     - [15:0] bit t is set when an update or a rescan changes ``BEST`` [t] (new in release 1.1)
   * - 0x0100 + 8t
     - ``TRP_CFG0`` [t]
     - RW
     - 0x0180_0000
     - [11:0] sequence ID, [13:12] comb (0: 2, 1: 4, 2: 6, 3: 12), [17:14] comb offset, [19:18] symbols (0: 2, 1: 4, 2: 6, 3: 12), [28:20] ``prb``
   * - 0x0104 + 8t
     - ``TRP_CFG1`` [t]
     - RW
     - 0x0001_00FF
     - [9:0] search window ``ws`` (bins before the peak, 0 to 1023), [18:16] neighbour step
   * - 0x0200 + 4t
     - ``BEST`` [t]
     - RO
     - 0
     - [5:0] best beam, [31] valid; changes once per update, when the update and its rescan, if any, have ended
   * - 0x1000
     - twiddle window
     - RW, 64-bit
     -
     - 512 words, word w at 0x1000 + 8w
   * - 0x2000
     - tracker window
     - RW, 64-bit
     - 0
     - 1,024 words, TRP t and beam b at 0x2000 + 8(64t + b)
   * - 0x8000
     - estimate window
     - RO, 64-bit
     -
     - 4,096 words, word n at 0x8000 + 8n

``TRP_CFG0`` rejects, with SLVERR, a comb and symbol pair that the standard does not allow
(the symbol count must be a multiple of the comb size: comb 2 with 2, 4, 6 or 12 symbols,
comb 4 with 4 or 12, comb 6 with 6 or 12, comb 12 with 12), a comb offset not below the comb
size, and ``prb`` outside 24 to 272 or not a multiple of 4. ``DETECT`` rejects ``nw`` outside 4 to 10.
Bits outside a register's fields read as 0 and are ignored on write.

A descriptor takes ``TRP_CFG0``, the ``ws`` field of ``TRP_CFG1`` and ``DETECT`` when its clear
starts, ``SPACING`` at its last beat, the neighbour step when its command goes out, and one
``SWITCH_TIME`` for its deadline, read between its push and its command (which cycle is free).
``TRACK`` and ``HYST`` are read in each cycle of an update and its rescan.

Release 1.0 answers any access to 0x0038 with SLVERR and has bits 4:0 of ``IRQ_STATUS`` and
``IRQ_ENABLE`` only, with bit 5 read as 0 and ignored on write.

Queue: ``DESC_START`` writes push into a queue of 4. A push into a full queue gets SLVERR
and is lost. A descriptor leaves the queue when its last beat is accepted.

Interrupt: ``ctrl_irq`` is high while ``IRQ_STATUS & IRQ_ENABLE`` is not zero. It follows a
change within 3 ``ctrl_clk`` cycles. The events of bits 0 to 4 come with a report. In the
cycle in which the report is built, bit 0 or bit 1 is set as it is queued or dropped, and bits
2 to 4 as its flags. A reset of one domain alone is covered in section
"Resets".

Best beam changes (new in release 1.1): an update or a rescan of TRP t that writes ``BEST`` [t]
with a beam or a valid bit other than the one it held sets bit t of ``BEST_CHANGED`` and bit 5
of ``IRQ_STATUS`` in the same cycle. Nothing else sets them. A late or hold repetition has
no update, an update that leaves the best beam and its valid bit as they were sets nothing
even when the filtered powers change, and neither a tracker window write nor the tracker
clear after a core reset moves ``BEST``. Both registers are write-one-to-clear, and a bit
written as 0 keeps its value. When two requests meet on one of these bits:

.. list-table::
   :header-rows: 1

   * - meeting
     - outcome
   * - a change of ``BEST`` [t] and a write of 1 to the same bit in the same cycle
     - the bit is set, because the event wins over the clear. Every bit of ``IRQ_STATUS``
       follows the same rule, in release 1.0 as well.
   * - a core reset
     - both registers are cleared
   * - a control reset
     - both registers keep their values, as the other status bits do

64-bit windows
~~~~~~~~~~~~~~

Each window word is two 32-bit halves, the low half at offset 0 and the high half at offset
4, accessed low half first.

- Write: a low-half write is staged in the slave, and answered OKAY. A high-half write to
  the same word commits both halves to the memory in one write, and clears the stage. A
  high-half write whose word has no staged low half gets SLVERR and writes nothing. A new
  low-half write replaces the stage. Of the two resets, only ``ctrl_rst_n`` clears the stage, so a core reset
  between the halves does not turn the high half into a write of a zero low half.
- Read: a low-half read reads the whole word, returns the low half and keeps the high half
  with the word's address. A high-half read of that word returns the kept half, so a word
  is never returned torn by a tracker update or a core reset. A high-half read of any other
  word gets SLVERR.
- Other accesses, refused ones included, leave the stage and the kept half as they are, and
  the kept half can be read again.

Window rules:

.. list-table::
   :header-rows: 1

   * - window
     - meeting
     - outcome
   * - twiddle
     - a high-half write or a low-half read while a transform runs
     - SLVERR, nothing written
   * - tracker
     - an access while an update, a rescan or the clear after reset is in flight
     - waits until it has finished, then completes. An update is in flight from its start until
       it has finished. An access and an update that has not yet started are served in either
       order.
   * - tracker
     - a write to the word that an update will read next
     - order is free; the update reads the word before or after the write, and the written
       value is the one that holds if the write lands after the update
   * - estimate
     - a low-half read while the memory is clearing, taking samples, transforming or detecting
     - SLVERR
   * - estimate
     - any write
     - SLVERR

A tracker write does not change ``BEST``, which is moved only by updates and rescans, so it
never sets ``BEST_CHANGED``.

Resets
------

Each reset input goes through a two-flop synchronizer of its own clock, for assertion and
for release. The "out of reset" flag of the control domain is its synchronizer's last flop,
so a control reset is seen from the second rising edge of ``ctrl_clk`` after the pin falls,
and stops being seen from the second rising edge after it rises. From release 1.6 the core
flag follows its synchronizer through two more ``core_clk`` flops, so a core reset is seen
from the fourth rising edge of ``core_clk`` after the pin falls and stops being seen from the
fourth after it rises. The control slave raises a ready only when the synchronizer shows no
core reset coming within those two cycles. Both clocks must run during reset.

Minimum length: 16 ``core_clk`` cycles for each reset, alone or together. This covers both
synchronizers, the registered reset tree and the handshake between the domains.

``core_rst_n`` alone:

- clears the core: the sequencer, estimate memory control, descriptor queue, tracker
  control and best beams, scheduler, report FIFO, register file (``IRQ_STATUS`` and
  ``BEST_CHANGED`` included) and ``TIME``;
- drops ``s_ready``, ``rpt_valid`` and ``beam_valid`` in the first cycle in which the flag is
  low; a report in progress is cut short;
- then clears the tracker memory in 256 cycles; ``STATUS.ready`` rises at the end;
- keeps ``ctrl_awready``, ``ctrl_wready`` and ``ctrl_arready`` low from the first
  ``core_clk`` cycle in which the flag is low until the clear has finished;
- completes a control access that the slave had accepted with SLVERR, except a twiddle
  window write that the memory has already taken, which is answered OKAY;
- does not clear the twiddle memory, the slave's staged low half or its record of the last
  access taken (section "Control port").

``ctrl_rst_n`` alone:

- clears the AXI slave: its state, staged low half, kept high half and record of the last
  access taken, and holds ``ctrl_irq`` low as given below;
- drops ``ctrl_awready``, ``ctrl_wready``, ``ctrl_arready``, ``ctrl_bvalid`` and
  ``ctrl_rvalid`` in the first cycle in which the flag is low;
- lets an access in flight in the core complete there; its response is dropped;
- after release, keeps the slave's readys low until the core has no access in flight, so
  that an old response can never answer a new access;
- does not stop the core, which keeps measuring, and clears no core register, so
  ``IRQ_STATUS`` and ``BEST_CHANGED`` keep their bits.

Both together act as each alone. An access made in the first cycle after the readys rise
again completes normally.

``ctrl_irq`` is a flop of the slave. It takes the core's interrupt flop at every ``ctrl_clk``
edge, except while the slave's registered reset is high, which follows the control flag one
edge later. The rising edges of ``ctrl_clk`` are counted from the one that first samples the
pin at its new level (edge 1), so the flag changes at edge 2. The value after each edge is:

.. list-table::
   :header-rows: 1

   * - ``ctrl_rst_n``
     - edges 1 to 3
     - edge 4 on
   * - falls
     - ``IRQ_STATUS & IRQ_ENABLE`` as before the reset
     - low while the flag is low
   * - rises
     - low
     - ``IRQ_STATUS & IRQ_ENABLE`` again, within the 3-cycle rule

So with an interrupt enabled and pending, an interrupt controller sees ``ctrl_irq`` high for
three more ``ctrl_clk`` cycles after the pin falls (the last two of them with the flag already
low), never unknown, and high again from edge 4 after the release, because the core keeps
``IRQ_STATUS`` and ``IRQ_ENABLE``. With ``core_rst_n`` as well, ``ctrl_irq`` is low from edge
4, as for ``ctrl_rst_n`` alone, and because the core clears both registers it stays low after
the release until an interrupt is enabled and pending again.

Scan
----

In shift mode both clock ports run at 100 MHz in phase, ``scan_en`` is 1 and both resets are
held inactive. There are 8 chains from ``scan_in[i]`` to ``scan_out[i]``. Chain 7 holds the
``ctrl_clk`` flops and chains 0 to 6 the ``core_clk`` flops. Reset synchronizers and macros
are not on the chains. The scan flop has only an inverted output, so a chain may invert: the
value seen at ``scan_out[i]`` is the value shifted in, inverted once for every inverting
link. In functional mode ``scan_en`` must be 0.
