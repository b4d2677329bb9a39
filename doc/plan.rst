Uzhhorod-BSC plan
=================

Uzhhorod-BSC measures positioning reference signals (PRS) from up to 16 TRPs and steers
the handset's receive beams toward them. For each PRS repetition it takes the resource
elements of the active panel's two polarization streams from the FFT, builds a 4,096-tone
channel estimate per stream, transforms it into a delay profile, finds the first path,
updates a table of 16 TRPs by 64 receive beams, selects the best beam of each TRP with
hysteresis, and tells the RF controller which beam to apply next. It is one flat block on
ASAP7 with M8 and M9 removed, clocked at 860.16 MHz (period 1,162.57 ps). The ports and
registers are in the Uzhhorod-BSC interface note.

Data flow
---------

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
     - macros
   * - ingest
     - ``bsc_ingest``, ``bsc_gold``
     - skid buffer, comb extraction, Gold descrambling, scaling, de-staggering with accumulation
     -
   * - estimate memory
     - ``bsc_est_mem``
     - 16 banks, bank map, port registers, read and write switch, clear
     - 16
   * - transform sequencer
     - ``bsc_xform``
     - stage and butterfly addresses, even/odd schedule, stage drains
     -
   * - butterfly engines
     - ``bsc_butterfly`` x ``BUTTERFLY_ENGINES``
     - radix-2 butterfly with one-half scaling
     -
   * - twiddle store
     - ``bsc_twiddle``
     - quarter-wave table and its expansion
     - 2
   * - first-path detector
     - ``bsc_detect``
     - power, noise floor, peak, first lobe above the threshold and the peak floor
     -
   * - beam-pair tracker
     - ``bsc_tracker``
     - filtered power per TRP and beam, best beam with hysteresis, rescan, clear
     - 4
   * - sweep scheduler
     - ``bsc_sched``
     - beam order and the beam command link
     -
   * - report builder
     - ``bsc_report``
     - report words, FIFO of 4 reports, report link
     -
   * - control
     - ``bsc_ctrl_axi`` (ctrl_clk), ``bsc_regs`` (core_clk)
     - AXI4-Lite slave, register file, window access
     -
   * - sequencer
     - ``bsc_seq``
     - descriptor queue and measurement state machine
     -
   * - wrappers
     - ``bsc_sram_256x64``, ``bsc_sync``, ``bsc_reset_sync``, and ``bsc_clock_gate`` in release 1.3 only
     - macro, synchronizers, clock gate (releases 1.0 to 1.2 have none)
     -

Ingest
------

The descriptor's TRP selects its configuration: sequence ID ``nid``, comb size ``K``
(2, 4, 6 or 12), comb offset ``koff``, symbol count ``L`` (2, 4, 6 or 12, a multiple of ``K``),
``prb`` (24 to 272, a multiple of 4) and the slot ``ns`` and first symbol ``l0`` of the
descriptor. A symbol has ``N = 12 prb`` tones, at most 3,264. Accepted beat ``j`` after the
first beat is tone ``k = j mod N`` of symbol ``l = j div N``.

Comb. The tone is a PRS element when ``(k - (koff + kp(l)) mod K) mod K = 0``, with ``kp``
from the standard's comb pattern:

.. list-table::
   :header-rows: 1

   * - K
     - kp(l) for l = 0, 1, 2, ..., repeating
   * - 2
     - 0, 1
   * - 4
     - 0, 2, 1, 3
   * - 6
     - 0, 3, 1, 4, 2, 5
   * - 12
     - 0, 6, 3, 9, 1, 7, 4, 10, 2, 8, 5, 11

The symbol index ``l`` counts from the repetition's first symbol, so ``kp`` takes ``l mod K``, while
``c_init`` takes the slot's symbol number ``l0 + l``. The element index in the symbol is ``m = k div K``. Over the first ``K`` symbols every tone
is seen once, and over all ``L`` symbols ``L / K`` times (the looks).

Gold sequence. ``c(n) = (x1(n + 1600) + x2(n + 1600)) mod 2`` with
``x1(n + 31) = x1(n + 3) + x1(n)``, ``x2(n + 31) = x2(n + 3) + x2(n + 2) + x2(n + 1) + x2(n)``
(mod 2), ``x1(0) = 1``, ``x1(1..30) = 0`` and ``x2(i)`` bit ``i`` of

    c_init = (2^22 floor(nid / 1024) + 2^10 (14 ns + l0 + l + 1) (2 (nid mod 1024) + 1) + (nid mod 1024)) mod 2^31

for each symbol. The sequence restarts at ``n = 0`` at tone 0 of every symbol. The element
``m`` uses ``c0 = c(2m)`` and ``c1 = c(2m + 1)``; ``m`` counts from the first PRS element of
the band, not from point A. The hardware reaches ``n = 1600`` at once by a constant 31 x 31
jump matrix over GF(2), and steps two bits per element.

Descrambling. With ``s0 = 1 - 2 c0`` and ``s1 = 1 - 2 c1``, each stream's element
``y = yi + j yq`` becomes ``d = y (s0 - j s1)``:

    di = yi s0 + yq s1,    dq = yq s0 - yi s1   (18-bit signed)

Scaling. ``e = d >>> sh`` (arithmetic shift, rounding toward minus infinity) with ``sh`` 3,
4, 4 and 5 for 1, 2, 3 and 6 looks. Since ``|d|`` is at most 2^16, a tone's magnitude summed
over its looks stays below 12,300, under 2^14.

De-staggering. The memory is cleared before the first beat (256 cycles, all banks at once),
and every element adds ``e`` into word ``bitrev12(k)`` of the estimate: 16-bit wrap-free add
of each component. Tones ``k >= N`` stay zero. Each element is one read on an even cycle and
one write on a later odd cycle. Elements are at least two beats apart, and a tone comes back
only one symbol later, so no read can see a write in flight.

Estimate memory
---------------

4,096 words of 64 bits (layout as ``s_data``) in 16 banks of 256 rows. Word address
``a[11:0]`` lies in row ``a[11:4]`` of bank

    bank = a[3:0] XOR (a4 * 3) XOR (a5 * 5) XOR (a6 * 7) XOR (a7 * 6) XOR (a8 * 9) XOR (a9 * 10) XOR (a10 * 11) XOR (a11 * 12)

where ``ai * c`` is the 4-bit constant ``c`` when bit ``i`` is set. The 12 columns of the map
(1, 2, 4, 8, 3, 5, 7, 6, 9, 10, 11, 12) are distinct and nonzero, and any three cyclically
adjacent columns are linearly independent, so the words that one read cycle of the transform
takes fall in distinct banks at 1, 2 and 4 engines. The model checks this exhaustively.

Reads are on even cycles and writes on odd cycles (cycle parity of a free-running bit), so no
bank sees both in one cycle. A read returns its data 3 cycles after the request (request
registered in the bank's channel, macro, data captured in the middle band).

Transform
---------

An in-place 4,096-point inverse transform, decimation in time, on both streams at once. The
input is in bit-reversed order, so delay bin ``n`` ends in word ``n``. Stage ``s`` (0 to 11)
pairs word ``i`` (bit ``s`` clear) with ``i + 2^s``, twiddle index
``kw = (i mod 2^s) << (11 - s)``.

Words read together: at 1 engine, one pair per read cycle; at 2 engines, pairs ``i`` and
``i XOR 2^t`` with ``t = (s + 1) mod 12``; at 4 engines, ``i``, ``i XOR 2^t1``,
``i XOR 2^t2``, ``i XOR 2^t1 XOR 2^t2`` with ``t1 = (s + 1) mod 12`` and
``t2 = (s + 2) mod 12``. The order of butterflies within a stage is free, since each touches
its own words. Every read cycle takes ``2 E`` words (``E = BUTTERFLY_ENGINES``) and the
matching write cycle writes as many back. Before stage ``s + 1`` reads, stage ``s`` drains
(16 cycles).

Butterfly, per stream, with 16-bit two's complement ``a``, ``b`` and twiddle ``w``:

    pr = br wr - bi wi,    pi = br wi + bi wr
    x0 = (a 2^15 + p + 2^15) >>> 16,    x1 = (a 2^15 - p + 2^15) >>> 16

for real and imaginary parts alike, ``x0`` to word ``i`` and ``x1`` to word ``i + 2^s``. The
results are taken as 16 bits. With inputs below 2^14 in magnitude and ``|w| <= 1``, each
stage keeps the largest magnitude below 2^14 plus one LSB per stage, so nothing overflows.
At 2 engines, engine 0 takes stream 0 and engine 1 stream 1. The engine pipeline is
multiply, multiply-add, add with rounding, 3 cycles after its input register.

Twiddles. Software loads ``C[r] = round(32767 cos(2 pi r / 4096))`` and
``S[r] = round(32767 sin(2 pi r / 4096))`` for ``r`` 0 to 1023 into the twiddle window:
word ``w`` holds ``C[2w]`` in bits 15:0, ``S[2w]`` in 31:16, ``C[2w+1]`` in 47:32 and
``S[2w+1]`` in 63:48. Word ``w`` sits in macro ``w mod 2``, row ``w div 2``. For
``kw = 1024 q + r``: ``w = C[r] + j S[r]`` when ``q = 0`` and ``w = -S[r] + j C[r]`` when
``q = 1``. The factors of one read cycle lie in at most two words, ``r div 2`` and the next,
which sit in different macros, so both macros read once per cycle serve 1, 2 and 4 engines.

First-path detector
-------------------

Pass 1 reads bins 0 to 4,095, two per cycle. Power per bin is
``P(n) = I0^2 + Q0^2 + I1^2 + Q1^2`` (32 bits, which the scaling bound guarantees). It
keeps the peak (largest ``P``, the lowest bin on a tie) and the sum of ``P`` over the noise
window, the last ``2^nw`` bins (``4096 - 2^nw`` to 4,095). The noise floor is
``noise = sum >> nw`` and the threshold ``thr = (noise x tf) >> 4``.

Pass 2 reads ``ws + 1`` bins, from ``(peak - ws) mod 4096`` up to the peak, two per cycle
in address order with wrap. A bin qualifies when ``P(n) > thr`` and ``P(n) > Ppeak >> 3``,
where ``Ppeak`` is the peak power. The second bound lies 9 dB below the peak. It is needed
because the estimate covers only ``12 x prb`` of the 4,096 tones, so every path has slowly
falling sidelobes (the first is 13.3 dB down), and those of a strong path would cross any
threshold taken from the noise up to ``ws`` bins early. The first path starts at the first
qualifying bin and climbs its lobe: while the next bin of the window has a higher power, the
first path moves to it, at the latest to the peak. The first-path power is ``P`` of the bin
where the climb stops. If the peak itself is not above the threshold, the repetition is not
detected and the first path is the peak. The measurement ``M`` is the first-path power when
detected and 0 when not.

Both bins of a pair are judged in the cycle in which they arrive. Each is compared only with
registers: the threshold, ``Ppeak >> 3`` and the first-path power, which while climbing is
the bin just before the pair. Pass 2 therefore still takes one cycle per pair.

The rule has known limits:

- A first path more than 9 dB below the peak is not reported, and a later path is taken.
- Sidelobes of several strong paths can add up above the floor and still be taken.
- Noise can stop the climb a bin before the top of the lobe, and two paths closer than a
  main lobe (``4096 / (12 x prb)`` bins) are climbed as one, up to the stronger.

Beam-pair tracker
-----------------

One word per TRP and beam, word address ``64 t + b``, in 4 macros (macro ``t div 4``, row
``64 (t mod 4) + b``): [31:0] filtered power ``P``, [43:32] last delay bin, [59:44] stamp
(the report's sequence number), [62:60] measurement count (saturating at 7), [63] valid.
Flops hold each TRP's best beam, its valid bit and its filtered power.

Update for TRP ``t``, beam ``b``, measurement ``M``, delay ``d``:

1. Read the word. If it is not valid, ``P' = M``, else ``P' = P + ((M - P) >>> k)``
   (33-bit signed difference).
2. Write ``{1, min(count + 1, 7), stamp, d, P'}`` back.
3. Decide in one cycle: with no valid best, ``b`` becomes best with ``P'``. If ``b`` is the
   best beam, the best power becomes ``P'``, and when ``P'`` is below the old best power a
   rescan follows. Otherwise ``b`` becomes best when ``P' > Pbest + HYST`` (33-bit compare).

Rescan: read the TRP's 64 words in beam order 0 to 63 and, for each valid word, make it the
best when its ``P > Pbest + HYST``, with the same one-cycle decision and the best as it
stands after the previous word. From SRAM read to write-back an update takes at most 8
cycles, and a rescan about 70.

After a core reset the tracker writes zero to all 1,024 words (256 cycles, four macros at
once) before any port is ready.

Sweep scheduler
---------------

Per TRP the scheduler keeps a 2-bit phase and a 6-bit sweep pointer, both 0 after reset.
When a command of type 0 goes out for TRP ``t``:

- without a valid best beam (the init pass), the beam is the sweep pointer, which then
  steps by one (mod 64);
- otherwise, by phase: 0 the best beam, 1 best plus the neighbour step, 2 best minus the
  step (mod 64), 3 the sweep pointer, which then steps by one (a stale revisit); the phase
  then steps by one (mod 4).

A hold command changes neither. The send rule is in the interface note, section "Beam
command link".

Sequencer
---------

One repetition is measured at a time, since the estimate memory holds one. The states are
idle, clear (256 cycles), intake, drain of the ingest, transform, detection pass 1 and pass
2. The memory is then free for the next descriptor's clear, while the tracker update and
the report of this one run on. A repetition whose command has not been accepted when its
detection is done moves, with a copy of the detector results, to one of two waiting records
in the scheduler. Its update and report start from there once the command is accepted, in
sequence order, so a held beam command does not hold the next clear. The spacing flag compares the descriptor's start time with
the ``TIME`` of the previous repetition's last beat.

Cycle budget at 2 engines, from the cycle in which the last beat is offered to the first
report word:

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - ingest pipeline tail
     - 16
   * - transform, 2 x 12 x 2,048 butterflies at 2 per cycle
     - 24,576
   * - stage drains, 12 x 16
     - 192
   * - detection pass 1
     - 2,048
   * - detection pass 2, at most 1,024 bins
     - 512
   * - detector pipeline, tracker update, report
     - 40
   * - rescan
     - 70
   * - total
     - 27,454 (limit 32,000)

The transform term scales as 1 / ``BUTTERFLY_ENGINES``, so ``measurement_cycles x
BUTTERFLY_ENGINES`` stays below 64,000 at 1, 2 and 4 engines.

Verification
------------

The model in model/ is bit-exact to this plan and writes the cases in tests/cases/, one
folder a case. The testbench in tb/ drives each case through the ports and compares every
beam command and report word with the case's expectations. All numbers in the files are
hexadecimal, one item a line, and ``#`` starts a comment.

.. list-table::
   :header-rows: 1

   * - file
     - line
     - meaning
   * - ``setup.txt``
     - ``ADDR DATA``
     - 32-bit control writes made in order after reset, the twiddle load included
   * - ``desc.txt``
     - ``DESC_LO START BEATS READY_DELAY``
     - one descriptor: ``START`` counts from the case's time base (see below),
       ``BEATS`` is the number of beats the bench feeds for it, and the bench holds
       ``beam_ready`` low for ``READY_DELAY`` cycles after ``beam_valid`` rises
   * - ``samples.txt``
     - ``FL DATA``
     - one beat: ``FL`` bit 1 is ``s_first``, bit 0 ``s_last``, ``DATA`` is ``s_data``
   * - ``beam.txt``
     - ``DATA``
     - each expected ``beam_data`` in order
   * - ``report.txt``
     - ``DATA``
     - each expected report word in order, dropped reports left out
   * - ``final.txt``
     - ``ADDR DATA``
     - expected register reads after the last report (``BEST``, ``DROP_COUNT``, tracker words)
   * - ``case.txt``
     - ``KEY VALUE``
     - options: ``rpt_hold`` (1: ``rpt_ready`` stays low until every descriptor's
       measurement has ended), ``stall`` (percent of cycles with ``s_valid`` low)

The time base is ``TIME`` read after the setup writes, plus 0x1000. The bench pushes every
descriptor with ``START`` plus the base, and offers a descriptor's beats from the cycle in
which ``TIME`` reaches its start, as an FFT would. The model predicts, with a coarse timing
model, which tracker state each beam command sees and whether it is a hold, and generates
only cases whose decisions have at least 2,000 cycles of margin.

Clocks, resets and modes
------------------------

``core_clk`` runs every unit but the AXI slave, at 860.16 MHz (28 x 30.72 MHz, period
1,162.57 ps). ``ctrl_clk`` is ``core_clk`` divided by 2 outside the block, supplied on its
own pin with rising edges aligned to every other ``core_clk`` rising edge. The constraints
create it as a generated clock of ``core_clk`` on its port, so every path between the two
clocks is timed in one core period with no exception, and the control handshake needs no
synchronizer. The skew between the two pins is limited to 20 ps at the top level, and those
20 ps are added to the setup and hold uncertainty of every path between the clocks.

Each reset pin passes a two-flop synchronizer of its own clock (``bsc_reset_sync``) for
assertion and release alike, so no flop and no neighbour sees a reset edge at an arbitrary
phase. The last synchronizer flop gates every ready and valid output of its domain and feeds
a registered reset tree, one flop per unit. Every other flop has a synchronous reset,
because ASAP7 has no scan flop with an asynchronous reset. A reset therefore needs a running
clock. The minimum length of 16 core cycles covers the two synchronizer flops (2 core or 4
core cycles on the control side), the tree flop and the control handshake.

From release 1.6 the core flag is the synchronizer's output delayed by two more core flops.
The control slave decides its readys at a control edge from the core state of the core cycle
before, so a ready raised there stays high for a whole control cycle. A gate on the port from
the core flag of the current cycle would have to reach ``ctrl_*ready`` within one core period
less the 1,050 ps output budget, which no path can do. Instead the slave raises a ready only
when the synchronizer output and its first delayed copy are both high, so the core flag cannot
fall during a control cycle in which a ready is high. A core reset is seen two core cycles
later than in release 1.5 at every core port.

Scan shift runs both clock pins at 100 MHz in phase with ``scan_en`` high. Chains 0 to 6
hold the ``core_clk`` flops and chain 7 the ``ctrl_clk`` flops. Synchronizers and macros
are not on chains.

Clock tree
~~~~~~~~~~

The clock pins sit near the middle of the north edge, between the report and control pin
groups, so the root buffer is placed there and the tree spreads south and to both sides.
Tree wires are estimated on M5 (19 ohm/um against the platform's 51 ohm/um default), with
LVT buffers. The trunk and branch nets of both trees, 30 nets that drive only clock
buffers, are routed at twice the spacing, and the leaf nets keep the default rule to leave
the rows' tracks to the signals. The rule cut the register skew from 22.6 to 19.5 ps and the
port-register skew from 9.6 to 8.2 ps, and setup slack at SS came out 10.7 ps lower
(run r08).

- Each macro's clock pin is taken off the tree before it is built and afterwards driven by
  a BUFx12 of its own, fed from the branch two levels above the leaf of the macro's input
  registers and placed within 45 um of the pin. Hung straight on that leaf, the macro was
  clocked about 40 ps after its registers at FF and hold repair wanted 4,682 buffers (run
  r04). With its own buffer, hold at FF on the macro inputs is met with 0.81 buffers per
  input.
- The ``ctrl_clk`` tree is far smaller than the ``core_clk`` tree, so BUFx4 stages are added
  at its root until the two mean latencies at SS agree within half a stage. Without them the
  paths between the clocks missed hold by 85 ps at SS.

Floorplan
---------

The outline is 2:1 with the long edge north and is fixed at RTL freeze. It is sized so that
the cells, with every flop counted at its scan-flop area, and the macros fill 52% of the
core at the floorplan. The 22 macros cover 22 x 16.72 x 42.0 = 15,449 um2.

    core area = (cell area + 15,449 um2) / 0.52,    height = sqrt(core area / 2),    width = 2 height

``flow/floorplan.py`` reads the synthesized netlist, derives these numbers and writes the
floorplan script, so the outline follows the netlist until RTL freeze.

Macros stand upright in back-to-back pairs (R0 on the left with its pins west, MY on the
right with its pins east), so the pins of neighbouring pairs face one shared vertical
channel. Each macro's input registers and their hold buffers sit in its channel, and read
data is captured in the band. A channel of 12 um holds two rows of about 5 um of cells
between 2-um halos, enough for one macro's 74 input registers and two hold buffers each.

From the south:

.. list-table::
   :header-rows: 1

   * - band
     - height
     - contents
   * - row S
     - 42 um and a 2-um halo
     - estimate banks 0 to 7 in the west and centre, the 4 tracker macros at the east end
   * - middle band
     - at least 32 um
     - butterfly engines and the read and write switch at the centre, detector east of them, tracker logic in the east
   * - row M
     - 42 um and 2-um halos
     - estimate banks 8 to 11, the twiddle pair at the centre above the engines, banks 12 to 15
   * - north band
     - the rest, about 21 um
     - ingest under the sample pins, report builder under the report pins, clock root, AXI slave and the register file's bus side under the control pins, scheduler under the beam pins

Row S holds 12 macros in 6 pairs, 6 x 33.44 = 200.6 um, and 7 channels. The first synthesis
(run r01) gave 7,682 um2 of cells at scan-flop area, so 52% needs a core of 44,484 um2. At
2:1 in whole rows of 0.27 um this is a core of 300.78 x 148.23 um and a die of
305.10 x 152.55 um, which leaves row S channels of 14.1 to 14.6 um. Row M holds 10 macros in
5 pairs above row S pairs 0, 1, 4 and 5, with the twiddle pair in the centre and a 38.3-um
gap on each side of it for the engines' wiring. The middle band came out at 36.9 um and the
north band at 21.3 um, split by the cell area of the units they hold (run r02). The
register file's window and spacing registers are read by the scheduler and the tracker in
the middle band and are placed there. Fenced into the north band, they made the wires 14%
longer and placement 107 ps slower (run r07).
ASAP7's tap rule puts a tap at both ends of every row segment, so short rows in the
channels are legal, and every cell stays within 30 um of a tap.

All 295 pins are on the north edge on M5, west to east: ``s_*``, ``rpt_*``, ``core_clk``
and ``core_rst_n``, ``ctrl_*``, ``beam_*``, ``scan_*``. The order is held in one file,
``flow/pin_order.txt``.

Power grid
~~~~~~~~~~

M1 and M2 rails follow the rows. M5 straps (0.12 um every 5.4 um) cross the logic, and
denser M5 straps (every 2.7 um) cross every macro, where they join the macro's M4 stripes.
M6 and M7 carry the block's straps in pairs of VDD and VSS, and the M7 straps are the
block's supply pins. A strap of width ``w`` on a layer of track pitch ``p`` blocks the
tracks whose centres lie within ``(w + p) / 2`` of its centre, about ``(w + p) / p`` tracks,
so a VDD and VSS pair every ``P`` um uses about ``2 (w + p) / P`` of the layer's tracks.

.. list-table::
   :header-rows: 1

   * - layer
     - track pitch
     - strap width
     - pair pitch
     - tracks used
     - limit
   * - M6
     - 0.064 um
     - 0.288 um
     - 7.56 um
     - 9.0%
     - 15%
   * - M7
     - 0.064 um
     - 0.544 um
     - 11.52 um
     - 9.5%
     - 25%

The shares are those that ``flow/check_grid.py`` measured on the placed design of run r02's
flow (``make checks``). The straps leave over 90% of M6 and M7 to the wide buses and the
butterfly-to-bank paths.

Static IR drop is judged at the typical corner on the workload, with 1.5 mW added for each
SRAM macro, against 3% of the supply per rail.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit e3f011e. The outline is fixed there at 549 rows: a core of
300.78 x 148.23 um and a die of 305.10 x 152.55 um, which the cells at scan-flop area and the
macros fill to 51.9% at the floorplan (run r02's derivation on that netlist). The Makefile
holds the row count, so later netlists no longer move the outline. A later RTL change needs a
reason from a report, a review or a failing test, named in its commit message.

Timing plan
-----------

- Setup at SS (0.63 V, 100 C), hold at SS and FF, uncertainty 35 ps for setup and 8 ps for
  hold, 5% OCV on cells and nets and 10% on the SRAMs, whose Liberty has one typical view.
- Port budgets of the specification count from the mean clock arrival at the port
  registers: ``s_*`` 465 ps, ``rpt_*`` 580 ps, ``beam_*`` 630 ps and ``ctrl_*`` 1,050 ps
  on ``ctrl_clk``. Every interface signal is registered at the boundary.
- SRAM paths: address and data registered in the bank's channel, read data captured in the
  middle band, then the switch and a register at the engine. The macro's clock-to-output is
  218 ps before derate, and its setup and hold are 50 ps.
- The butterfly multiplies in two stages and adds with rounding in a third. The hysteresis
  decision of the tracker is one cycle by requirement.
- LVT is the base flavour for flops and the clock tree. SLVT is used only by timing repair
  and is held to 28% of cells by the floorplan check.

Speed grade 983.04 MHz
----------------------

The speed grade is release 1.1's function on a layout of its own for modems that clock the
FFT and this block at 983.04 MHz (32 x 30.72 MHz). It keeps the die, the pins and their order,
the registers (``ID`` version 2) and every cycle rule of the interface, so it drops into the
modem's floorplan in place of release 1.1. Releases 1.0 and 1.1 keep building unchanged.

Clocks and margins
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - release 1.1
     - speed grade
   * - ``core_clk``
     - 860.16 MHz, 1,162.57 ps
     - 983.04 MHz, 1,017.25 ps (rounded down from 1,017.253 ps)
   * - ``ctrl_clk``
     - 2,325.14 ps
     - 2,034.50 ps, still divided by 2 outside the block
   * - uncertainty, OCV, corners, modes
     - 35 / 8 ps, 5% (10% on the SRAMs), setup at SS, hold at SS and FF, ``func`` and ``shift`` at 100 MHz
     - the same
   * - SRAM power for IR
     - 1.5 mW per macro
     - 1.72 mW per macro (1.5 mW x 32 / 28 = 1.714 mW, rounded up)

The constraints are release 1.0's with the core period set before they are read
(``constraints/bsc983_func.sdc`` and ``bsc983_flow.sdc``), so that every derived value, the
control period, the scan budgets in ``func`` and the reset bound follow it.

Port budgets
~~~~~~~~~~~~

The budgets stay in picoseconds, because they come from the neighbours' wires and output
stages, which do not speed up with this block. The time left inside the block for a port path
is the period less the budget and the 35 ps of setup uncertainty, so every core port path
loses the whole 145.3 ps that the period loses, and every control port path loses 290.6 ps.
The last column adds that loss to release 1.1's worst slack of the group at SS (run r18).

.. list-table::
   :header-rows: 1

   * - group
     - budget
     - inside the block, 1.1
     - inside the block, grade
     - 1.1's worst slack moved to the grade
   * - ``s_*`` inputs
     - 465 ps
     - 662.6 ps
     - 517.3 ps
     - +172.4 - 145.3 = +27.1 ps
   * - ``rpt_ready``
     - 580 ps
     - 547.6 ps
     - 402.3 ps
     - +110.9 - 145.3 = -34.4 ps
   * - ``rpt_*`` outputs
     - 580 ps
     - 547.6 ps
     - 402.3 ps
     - +273.4 - 145.3 = +128.1 ps
   * - ``beam_*`` outputs
     - 630 ps
     - 497.6 ps
     - 352.3 ps
     - +227.8 - 145.3 = +82.5 ps
   * - ``ctrl_*`` inputs
     - 1,050 ps on ``ctrl_clk``
     - 1,240.1 ps
     - 949.5 ps
     - +898.0 - 290.6 = +607.4 ps
   * - scan ports in ``func``
     - 20% of the period
     - 232.5 / 465.0 ps
     - 203.5 / 406.9 ps
     - scan is idle in ``func``
   * - every port in ``shift``
     - 20% of 10 ns
     - 2,000 ps
     - 2,000 ps
     - unchanged

Only ``rpt_ready`` would fail as release 1.1 stands. Hold budgets are 0 ps in both grades.

RTL changes
~~~~~~~~~~~

A trial synthesis and placement of release 1.1's RTL at the new period (run r19) failed no
endpoint at SS, but left 93 within 60 ps of failing: 59 on the butterfly products (worst
+16.0 ps), 31 on the detector's squares and sum (+16.9 ps) and ``rpt_ready`` (+36.6 ps), with
every other unit above +44 ps. The grade's patch (``g983/g983.patch``, applied after
``eco/eco1.patch``) splits exactly those paths with hand-written stages.

.. list-table::
   :header-rows: 1

   * - unit
     - change
     - latency
   * - butterfly
     - each 16 x 16 product as two registered 16 x 8 half products (``w``'s signed high byte and unsigned low byte), added in the next stage
     - output 4 cycles after the input register (was 3)
   * - transform
     - write-back 11 cycles after the read (was 9); the first result is held two cycles and the second one
     - +2 cycles per stage boundary, +24 per transform
   * - detector
     - each square as three byte products (high squared, low squared, cross) added in the next stage; the sum of four squares as two sums per stream, then their total; the threshold product as two 16 x 8 halves of the noise floor, added in the first cycle of pass 2
     - +2 cycles per pass, +4 to the end of detection
   * - report link
     - ``rpt_ready`` only selects between precomputed next states of ``used``, ``report_count`` and ``rpt_valid``
     - none: counts, room test and handshake change on release 1.1's edges
   * - tracker
     - none; the one-cycle hysteresis decision and the 8-cycle update are closed by placement and sizing
     - none

The read-to-write distance of the transform must stay odd. Each bank port ORs the read and
write addresses of its lane and every bank of a group takes the write enable, so a write in a
read cycle corrupts both. One added engine cycle therefore moves the write-back by two, never
by one. A simulation check in ``bsc_est_mem`` stops the bench if a transform read and write
share a cycle. A registered take of ``rpt_ready`` is not allowed either: ``used`` would lag
one cycle, and a report built in the cycle after the fourth take of a full FIFO would be
dropped although it fits.

Cycle budget at 2 engines, as in section "Sequencer":

.. list-table::
   :header-rows: 1

   * - step
     - release 1.1
     - speed grade
   * - ingest pipeline tail
     - 16
     - 16
   * - transform
     - 24,576
     - 24,576
   * - stage drains
     - 12 x 16 = 192
     - 12 x 18 = 216
   * - detection passes 1 and 2
     - 2,560
     - 2,560
   * - detector pipeline, tracker update, report
     - 40
     - 44
   * - rescan
     - 70
     - 70
   * - total
     - 27,454
     - 27,482 (limit 32,000)
   * - measured on the workload (``FIGURE measurement_cycles``)
     - 26,934 (run r18)
     - 26,962 (run r19)

Floorplan, clock and power
~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade starts from release 1.0's floorplan scripts, grid and clock plan unchanged: 549
rows, the same macro rows and bands, the same pin script and order, the same tree rules and
the same straps. Run r19 found no path, congestion or picture that gave a reason to move a
macro, a band or the clock root. Total power rises about in proportion to the clock, so
the IR drop is judged again with 1.72 mW per SRAM against the same 3% per rail.


Low-power implementation (release 1.3)
--------------------------------------

Release 1.3 is release 1.1's function at 860.16 MHz with clock gates, on a layout of its own
with release 1.1's die and pins. Releases 1.0 to 1.2 have no clock gate: every register with an
enable recirculates through a mux, and every flop and every SRAM takes every edge. Releases 1.0,
1.1 and 1.2 keep building unchanged. The sign-off configuration is ``signoff/bsc_lp.toml`` with
the locked ``signoff/bsc_lp.limits.toml``: release 1.1's clocks, ports, corners, modes and
limits, and ``power_mw`` at most 65.0 mW on the workload at TT.

Power split
~~~~~~~~~~~

``flow/power_split.py`` splits sign-off's instance powers into flops, clock gates, clock tree,
other logic, the SRAMs' Liberty power (clock pin, leakage, other pins) and the stated 1.5 mW
per SRAM. Release 1.1's own layout gives the baseline (run r22):

.. list-table::
   :header-rows: 1

   * - part
     - release 1.1, mW
   * - flops (10,663)
     - 11.97
   * - clock tree (430 cells)
     - 4.96
   * - other logic
     - 3.50
   * - logic, all but the SRAMs
     - 20.43
   * - SRAMs, Liberty (clock pin 50.89, leakage 2.84, other 0.67)
     - 54.40
   * - SRAMs, stated
     - 33.00
   * - total
     - 107.82

The fakeram model charges its clock-pin energy on every edge whatever ``ce_in`` is, and its
chip enables are high 17.1% of the time in the estimate banks, 31.3% in the twiddle banks and
0.1% in the tracker. Gating each macro's clock with its chip enable removes about 43 mW of
modelled power. A compiled SRAM draws less with ``ce_in`` low, so that part is an estimate of
the model, and it is quoted apart from the logic part.

Targets
~~~~~~~

- Total power at most 65.0 mW, the locked goal. It rests mostly on the SRAM model: the macro
  gates alone give about 54.4 - 43.1 + 33.0 + 20.4 = 64.7 mW.
- Logic power, everything but the 22 macros, at most 15.0 mW against 20.43 mW. This part does
  not depend on the SRAM model, and the register gates must earn it. ``make lp-power-split``
  checks it on the sign-off run.
- SLVT at most 28%, nothing above M7, the grid shares, IR drop at most 3% per rail with 1.5 mW
  per SRAM and ``measurement_cycles x engines`` at most 64,000, as in release 1.1.

Gating rule
~~~~~~~~~~~

``lp/lp.patch`` is applied after ``eco/eco1.patch`` and touches only files under ``rtl/``. It
adds ``bsc_clock_gate``, the kit's integrated clock gate (``ICGx2``, latch open while the clock is
low) with its test enable tied low.

- A register group gets a gate when it has one enable, at least 8 flops and an enable that is
  high clearly less than half of the workload.
- A register with a synchronous reset takes ``enable | rst`` as its gate enable, so that a reset
  of 16 cycles reaches every gated flop.
- A group whose enable depends on a port input in the same cycle (``rpt_ready``, ``beam_ready``,
  ``s_valid``, the AXI valids and readies) keeps its mux. Making that enable earlier means
  registering the take, which drops a report that fits (finding 13). Every enable below comes
  from registers.
- The tracker's decision stays one cycle and its update within 8 cycles. The reset
  synchronizers and the scan ports are not gated.

.. list-table::
   :header-rows: 1

   * - unit
     - gate
     - flops
     - enable
     - duty on the workload (run r23)
   * - ``bsc_sram_256x64`` (22)
     - input
     - 72 (address, write data)
     - ``req``
     - 17.1% (estimate), 31.3% (twiddle), 0.1% (tracker)
   * - ``bsc_sram_256x64`` (22)
     - output
     - 64 (read data)
     - ``rd_pending``
     - 8.6%, 31.2%, 0.03%
   * - ``bsc_sram_256x64`` (22)
     - macro
     - the macro's clock pin
     - ``req_q``, which also drives ``ce_in``
     - as the input gate
   * - ``bsc_est_mem``
     - window address
     - 12
     - ``win_req``
     - under 0.1%
   * - ``bsc_twiddle``
     - window data
     - 64
     - ``win_pipe[2]``
     - 0.2%
   * - ``bsc_report``
     - result
     - 121
     - ``upd_start``
     - under 0.1%
   * - ``bsc_report``
     - FIFO word (16)
     - 65 each
     - ``writing`` and ``wr_ptr`` at that word
     - under 0.1%
   * - ``bsc_regs``
     - access
     - 79
     - idle and ``ctl_req``
     - 0.2%
   * - ``bsc_regs``
     - TRP configuration
     - 672
     - ``rst`` or a write to a TRP configuration
     - under 0.1%
   * - ``bsc_regs``
     - settings
     - 163
     - ``rst`` or a write to another register
     - under 0.1%
   * - ``bsc_tracker``
     - update, access
     - 71, 75
     - ``upd_start``, ``win_req``
     - under 0.1%
   * - ``bsc_tracker``
     - best-beam entry (16)
     - 39 each
     - ``rst`` or the commit of that TRP
     - under 0.1%

That makes 84 register gates over 5,913 flops and 22 macro gates. The wrapper's address and
write-data registers had no enable in release 1.1; they now load only with a request, which
changes nothing that a port sees, because the macro acts only in a cycle with ``ce_in`` high.
Groups left with their mux: ``rpt_data`` and ``used`` (port enable), ``bsc_est_mem``'s read data
(loaded every cycle and seen at the unit's ports), ``ctl_rdata`` and the tracker's working
registers (enables spread over the state machine), and the datapaths of the transform, detector,
ingest and scheduler, which load in most cycles of a measurement.

Clock structure
~~~~~~~~~~~~~~~

The floorplan, grid, pins, macro rows and tree rules are release 1.0's. The tree is built
through the gates:

- A register gate is a sink of the tree, and the placer puts it among its flops, since its
  output net pulls it there. The tree builder then gives each gated net a subtree of its own.
- A macro gate comes off the tree before it is built, as the macro clock pins do in release
  1.0. After the tree it is placed beside its macro's clock pin, and the macro's own clock
  buffer (fed two levels above the leaf that clocks the wrapper's input gate) drives it.
- The scan step connects the test enable of every register gate to ``scan_en``, so that every
  flop shifts. The macro gates keep their test enable low, since the macros are on no chain.
- ``ctrl_clk`` gets delay buffers ahead of its tree until its mean insertion at SS is within
  12.5 ps of ``core_clk``'s at placement, as before. After routing the two must lie within
  15 ps of each other (release 1.0: 3.9 ps, the speed grade: 46.5 ps), reported by clock and
  gate level by ``make lp-clock-insertion``.
- Clock gating checks are timed as sign-off times them, in both modes at every corner.

Checks
~~~~~~

- The locked bench's 12 runs on the RTL and on the netlists (sign-off bench and gatesim, which
  also starts from three random states and from all ones, so every gated register with a reset
  that matters must be reset by ``enable | rst``).
- ``bsc_sram_256x64`` asserts in simulation that its macro clock rises exactly in the cycles
  with ``ce_in`` high. ``make lp-macro-clock-bad`` shows the check stopping the workload run of
  a copy with the macro gates tied open, which no port and no proof can see.
- The wrapper is proved alone against release 1.1's with a macro model that acts only on an
  edge with ``ce_in`` high, and every unit is proved against release 1.1's at its ports with the
  wrapper as a black box (``make lp-units``, ``make lp-units-bad``).
- ``make lp-gate-list`` lists every gate with its unit, flop count, enable duty and clock toggle
  rate from sign-off's workload activity, and fails where rate and duty differ by more than
  0.005, where a register gate has fewer than 8 flops or a duty of one half or more.
  ``make lp-gate-list-bad`` forces one gate open in a copy of the activity and must fail.
- Scan flush through all 8 chains with the gates in shift, the four-state check on RTL and
  netlist, equivalence of the final netlist, grid, layers, SLVT share, the floorplan and scan
  check, and the abstract's pins against release 1.1's.


Spare cells for metal-only fixes (release 1.4)
----------------------------------------------

The low-power implementation is the tape-out base. A fault found after its base layers are made
is cheapest to fix in metal, with every cell where it is. Releases 1.0 to 1.3 have no cell to
spare, and ECO 1 needed 751 new ones. Release 1.4 adds groups of spare cells to the low-power
layout. Its RTL, function, floorplan, pins, grid, tree rules and gates are release 1.3's, and
every target of release 1.3 holds again. A later metal-only fix may use only the spares, the pins
of cells already placed and the tie cells, and its sign-off holds the base layers with the
``[frozen]`` table (``base_layers``).

Group mix
~~~~~~~~~

Every group holds 15 cells of the L flavour at the smallest drives the flow allows, chosen for
the small control fixes that metal-only changes usually carry:

.. list-table::
   :header-rows: 1

   * - cell
     - count
     - use
   * - ``INVx1``, ``BUFx2``
     - 2 each
     - polarity, a delay or a copy of a net
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - a qualifier or an extra term
   * - ``AOI22x1``, ``OAI22x1``, ``XOR2x1``
     - 1 each
     - a mux or a compare bit
   * - ``SDFHx1``
     - 2
     - a register, the design's scan flop
   * - ``TIELOx1``
     - 1
     - holds every input of the group
   * - ``TIEHIx1``
     - 1
     - no load, a constant 1 for a fix

A group is 1.87 um2. It is laid out as three rows of about 2.9 um around its point, and
detailed placement makes it legal.

Groups per region
~~~~~~~~~~~~~~~~~

The channel fences hold the SRAM input registers until detailed placement ends, and the placer
puts no cell of another group inside a fence. A whole-core grid would miss most channels and the
north band, so the groups are laid out by region, from the floorplan by query
(``flow/spare_cells.tcl``):

- Band rows. The north band gets one row on its center line (139.86 um), the middle band two, at
  a quarter and three quarters of its height (55.35 and 73.71 um). Along a row, the groups stand
  over each of the 7 channels of row S and halfway between, 13 in a row and 22.4 to 23.9 um
  apart. Each channel's mouth so has a group right above or below it.
- Channel groups. Each of the 15 channel fences gets one group, which joins the fence's group
  before detailed placement. Its x is the middle of the fence's registers, which keep to the
  macro pins. The band rows serve about 20 um into a channel, and the channel group sits in the
  middle of the stretch that they leave: 18.76 um in row S (16.6 um above the macro base, since
  the core edge closes those channels) and 106.79 um in row M (21.7 um above the base).
- Open gaps. The two gaps beside the twiddle pair, 13.66 um wide between the fences of the
  est_mem and twiddle macros, hold about 3,960 cells with no fence, 32 um from the nearest band
  row. Each gets a group at the row M channels' height.

That gives 56 groups and 840 cells, 104.5 um2, which is 0.23% of the core and 1.6% of the
routed cells. The spare check's figure is the Manhattan distance from a function cell's center
to the nearest spare of each kind, at most 25 um. In run r26 the worst was 23.0 um in the bands,
23.9 um in the channels (the seam between a row S channel group and the band row above) and 23.3
um in the open gaps, on the placed and the final layout.

Stage and marks
~~~~~~~~~~~~~~~

- The stage runs only where the low-power make passes ``SPARE_CELLS``, so releases 1.0, 1.1
  and the speed grade keep their flow and their DEFs. It runs after the timed global placement
  and after the scan swap and stitch, so no spare is on a chain.
- Every spare is named ``spare_<group>_<kind><n>``. Every input sits on the group's tie-low net
  ``spare_<group>_lo``, and every output is open.
- Every spare but the flops is marked don't-touch, and so is the tie-low net, so that repair,
  resizing and buffer removal leave them. A marked flop stops the tree builder, so the spare
  flops stay unmarked, and their clock pin on the tie net keeps them out of the tree.
- Spares are left out of the cell count and the SLVT share, and reported on their own line
  (``cells spare``). They drive nothing, so no equivalence and no scan chain sees them.

Using a spare
~~~~~~~~~~~~~

- A gate is taken off its group's tie-low net pin by pin and wired to the nets of the fix. Inputs
  it does not need stay on the tie net, and ``TIEHIx1`` gives a nearby 1.
- A spare flop gets its clock from a nearby leaf net of its clock, its D from the fix, and is
  stitched into the nearest chain of that clock in metal: SI from the chain, QN to the next SI,
  with the chain file updated. Its SE goes to the ``scan_en`` net.
- The chain-balance rule of the floorplan and scan check (core chains within one flop of each
  other) then reads the base's chain lengths and accepts exactly the growth by the stitched
  spares. The 7 core chains hold 1,484 or 1,485 flops in release 1.4.

Checks
~~~~~~

- ``make lp-spare-check-placed`` and ``lp-spare-check-final`` list every group and spare with its
  master and location, and fail unless every spare input is on its own group's tie-low net, every
  output is open, the marks are as above, every channel fence holds exactly one group and every
  function cell lies within 25 um of a spare of each kind. The worst figure is given by region.
  ``make lp-spare-check-bad`` plants three faults in the placed database and each must fail,
  naming cells of its area: channel S3's group removed, the middle top-row XOR moved 10 um
  north, and a spare NAND driving a function inverter.
- The placed-design check (unclocked flops, unconstrained endpoints) and the floorplan and scan
  check (every scan flop on a chain, every scan enable on ``scan_en``) set aside exactly the
  ``spare_*`` cells whose inputs all sit on their own group's tie-low net, and print how many. A
  function flop clocked from a spare tie net must fail the first (``make
  lp-check-placed-tie-bad``), and a function ``SDFH`` off its chain and a spare flop with its SE
  on ``scan_en`` must fail the second (``tests/floorplan_bad/spare_flop.sh``).
- The power split gives the spares, tie cells included, a row of their own inside the logic part.
- CI runs the spare check and its bad inputs on the placed low-power design, and ``make
  signoff`` on the placed and final ones.

Metal-only ECO 2 on the tape-out base (release 1.5)
---------------------------------------------------

Release 1.4's low-power layout is the tape-out base, and ECO 2 is the first change made on it in
metal alone. It fixes two things on the routed database: every cell stays where it is, spare
cells take the new logic, and only wires and vias change. The shapes on V5, M6, V6 and M7 stay as
they are, so those four masks are reused.

Faults
~~~~~~

- Control port order. The slave took the write whenever a write (``ctrl_awvalid`` and
  ``ctrl_wvalid``) and a read waited in the same idle cycle. An interconnect that presents writes
  back to back, as during a twiddle or tracker load, held a waiting status read until the load
  ended. From release 1.5 the two alternate when both wait: a register ``last_write`` is set when
  a write is taken and cleared when a read is taken, and it is 0 after ``ctrl_rst_n``, so the
  first meeting after a control reset still takes the write. A core reset leaves it alone.
- ``ID`` version 3 (0xB5C0_0302 at two engines), so that software can tell the fixed block.

The RTL change is ``eco/eco2.patch`` on top of the low-power patch. ``last_write`` follows
``awready`` and ``arready``, which are high exactly in the cycle after a take, and the idle state
takes the write only when ``write_wins = awvalid && wvalid && !(arvalid && last_write)``.

Netlist change
~~~~~~~~~~~~~~

The change is the net list ``eco/eco2_nets.txt`` (30 pins on 11 cells) and nothing else. We
chose each point so that the smallest change of the routed netlist gives the patched RTL's next
state in every register:

- Write request. The slave's only use of the two valids is one ``AND2`` (``u_ctrl_axi._1257_``),
  whose output and its inverse feed the write take, the read take and the state enables. Gating
  ``awvalid`` at that gate's input with ``!(arvalid && last_write)`` makes its output
  ``write_wins``, so every use downstream follows with no other pin moved. An ``INVx1`` and an
  ``AOI22x1`` of group 7 do it, the AOI's second pair both on the inverted ``awvalid``.
- ``last_write``. The spare flop ``spare_8_dff0`` keeps its name. Its D is
  ``!rst & (awready | (!arready & last_write))`` from an ``INVx1``, a ``NAND2x1`` and an
  ``AOI22x1`` of group 8, with the slave's synchronized control reset (``u_ctrl_axi._0208_``) on
  both pins of the AOI's second pair. The reset so acts through D, and the control reset lasts at
  least 6 ``ctrl_clk`` edges.
- ``ID`` bit 8. The register file's read data is a tree of active-low terms, one AND5 branch of
  which (``u_regs._0567_``) carries bit 8 of the register mux ahead of the error and reset gating.
  The ``ID`` select's own term (``u_regs._0587_``, low when ``ID`` is addressed) is ANDed into that
  branch by a ``NAND2x1`` and an ``INVx1`` of group 52, which is where the RTL puts the constant.
  A write to ``ID`` and a core reset after an ``ID`` read so load what the RTL loads.
- Clock, enable and chain. The flop's clock comes from ``clknet_leaf_5_ctrl_clk``, reached from
  ``ctrl_clk`` through buffers alone, with 25 sinks and no ``access_addr`` flop, whose input hold
  is the block's worst. SE goes to ``net7529``, a ``scan_en`` branch of the neighbouring flops.
  The flop is stitched into chain 7 between ``u_ctrl_axi.stage_data[24]`` and
  ``u_ctrl_axi.core_wdata[24]``, both on the same leaf and within 3.1 um of it, so chain 7 grows
  from 266 to 267.

The groups used are 7 and 8 in the north band (the control slave's, 8 to 12 um from its take
logic) and 52 in the row M channel beside the register file. Seven gates and one flop are used.
No tie-high cell is needed. ``make eco2-netlist-check`` applies the net list to release 1.4's
final netlist and proves it equal to the patched RTL's synthesis register by register, with
``spare_8_dff0`` paired with ``last_write`` and the 111 unused spare flops set aside. A net list
without the ``ID`` tap fails it at ``u_regs.ctl_rdata[8]``.

Touched nets and layers
~~~~~~~~~~~~~~~~~~~~~~~

A net whose pins change loses its wire and is routed again. The ECO script lists every such net
before it changes anything, and stops unless each has no shape on V5 to M7 in the base. There
are 21: 8 new nets, the 3 tie nets of the groups used, the clock leaf, the ``scan_en`` branch,
the chain net at the stitch and 7 function nets. None has a V5 to M7 shape in the base, which is
why these points were taken.

The router would move neighbours to clear its own violations, and a rip-up of a net with M6 or
M7 wiring redraws it. So routing runs in a scratch database read from the DEF, in which every
other net is turned into special wiring: fixed shapes that the router respects and never rips
up. Global routing has no congestion iterations (an overflow stops the stage), signal nets are
limited to M2 to M5 (M1 carries no routing in this flow) and clock nets to M4 and M5. The routed
wires then go back into the ECO database as the decoder's own sequence, so each is rebuilt
exactly as routed. After routing, the DEF compare allows only the 21 nets to differ from the
base, and the layer compare checks V5, M6, V6 and M7 shape by shape.

Checks
~~~~~~

- ``signoff/bsc_eco2.toml`` includes the low-power limits with a ``[frozen]`` table from
  release 1.4's final DEF (``base_layers``, ports, pins, pin order, outline, and the four layers)
  and the goals: no cell added, removed, moved or resized, setup at SS at least +80.5 ps, hold
  not below 0, and exactly 21 nets rerouted.
- The spare check lists the used spares with their connections, checks every unused spare as in
  release 1.4, and reports the distance figure by region without holding it to 25 um.
- The floorplan and scan check reads release 1.4's chain file: every chain must have exactly its
  base length plus the spares stitched into it, and one more flop must fail it.
- Scan flush through all 8 chains, the four-state check, equivalence with the patched RTL, power
  split, clock insertion, the macro clock check, and hold and clock arrival at every sink of the
  tapped leaf against release 1.4's.
- Equivalence runs in two steps, both in the equivalence checker: the patched RTL against its
  synthesis, then the final netlist against that synthesis with the spare flop under
  ``last_write``'s name. The checker gave no answer on the final netlist against the RTL
  directly (run r29).
- The power split counts the used spares as function cells of ``u_ctrl_axi`` and the unused ones
  on the spare row.

Release 1.6: mends of release 1.5 on a layout of its own
--------------------------------------------------------

Release 1.6 mends five function faults of release 1.5 and is laid out again with the
low-power flow, its floorplan, pins, grid, tree rules, clock gates and spare groups. The RTL is
release 1.5's with ``r16/r16.patch`` on top of ECO 2's patched copy.

.. list-table::
   :header-rows: 1

   * - fault
     - mend
     - units
   * - a strong path's sidelobe reported as its first path, with about the threshold's power
     - a bin must also be above the peak power less 9 dB, and the first path climbs its lobe
       (section "First-path detector")
     - ``bsc_detect``
   * - a held beam command holds the next repetition's clear
     - two waiting records take a measured repetition and its detector results until its
       command is accepted (section "Sequencer")
     - ``bsc_sched``, ``bsc_report``
   * - a twiddle write answered SLVERR after the macro took it
     - a window write is acknowledged in the cycle in which it is issued, so the answer is
       OKAY exactly when the macro has taken the write
     - ``bsc_regs``, ``bsc_twiddle``
   * - a control ready high while the core flag is low
     - the core flag trails the synchronizer by two flops, and the slave raises a ready only
       with no core reset due (section "Clocks, resets and modes")
     - ``bsc``, ``bsc_ctrl_axi``
   * - ``TRP_CFG0`` takes comb 4 with 6 symbols
     - the pair is refused, and the ingest's shift entry for it is gone
     - ``bsc_regs``, ``bsc_ingest``

Why a new layout
~~~~~~~~~~~~~~~~

The waiting records add 350 flops behind two clock gates, the report unit gives up its 121
result flops to the scheduler, and the detector gains one flop and three 32-bit compares. The
56 spare groups hold 112 flops and 616 small gates, spread over the die, so the change cannot be
made in metal. The floorplan has room: synthesis gives 42,078 cells and 11,008 flops, against
41,154 and 10,663 for release 1.4.

ECO 2's scripts, its net list and ``signoff/bsc_eco2.toml`` stay in the tree, unused by the
build. They run at commit 2006718 (``make eco2-signoff`` there).

Checks
~~~~~~

Release 1.6 is signed off with ``signoff/bsc_r16.toml``, which includes the low-power limits,
and ``make r16-checks`` runs the low-power implementation's own scripts on it with the spare
checks of release 1.4. Each fault has a bench test (``first_path``, ``held_beam``,
``twiddle_reset_cut``, ``ready_core_reset``, ``cfg0_pairs``) that must pass on release 1.6's RTL
and end in BENCH FAIL with its own error line on release 1.5's RTL under the same bench and
cases (``make r16-bench r16-bench-base``). The sign-off bench runs them chained onto existing
lines, since it allows 12 runs.
