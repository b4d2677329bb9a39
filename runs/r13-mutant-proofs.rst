r13: proofs of the surviving mutants
====================================

Sign-off's mutant check, with its default draw, leaves three mutants of the frozen RTL alive
(runs r05 and r06; ``runs/excerpts/r06-signoff.txt`` gives them in the numbering used here).
Run r03 argued that none of them changes what a port shows, and no bench run that keeps to
the interface can catch them. This run proves it for two of them; the proof of the third did not end.

.. list-table::
   :header-rows: 1

   * - survivor
     - place and change (sign-off's note)
     - what it would take to see it
   * - 1
     - ``bsc_regs.sv:291``, ``u_regs.rst`` stuck at 0 in the logic of ``u_regs.push_valid``:
       a ``DESC_START`` write decoded at the first edge of a core reset still raises it for
       one cycle
     - a core reset of one cycle, since the scheduler takes its reset from the same
       registered core reset and ignores the pulse whenever the reset lasts two cycles
   * - 5
     - ``bsc_ctrl_axi.sv:185``, ``u_ctrl_axi.state[1]`` stuck at 0 in the logic of
       ``kept_addr``: it also loads in ``S_RRESP`` when the core acknowledges a window read
       there
     - a core acknowledge at a control edge while the slave holds a read response, which only
       a core reset shorter than 16 cycles gives (see below)
   * - 107
     - ``bsc_sram_256x64.sv:50``, ``rd_pending`` of estimate bank 7 resets to 1, so the bank's
       read data register takes the macro output during a reset
     - nothing within the interface: every reader takes read data only for reads issued
       after the reset, and each of them reloads the register first

Proof
-----

``make mutant-proofs`` proves each mutant equal to the RTL at the ports and macro pins. The
mutated copy is made afresh in ``build/mutants/N/rtl/`` by ``tests/mutants/make_mutant.py``,
which stops if a line that it edits no longer reads as it did at the RTL freeze (e3f011e).
Both copies run inside ``tests/mutants/bsc_env.sv``, which gives them the environment of the
Uzhhorod-BSC plan, section "Clocks, resets and modes":

.. list-table::
   :header-rows: 1

   * - assumption
     - how it is made
   * - ``ctrl_clk`` is ``core_clk`` divided by 2 with aligned rising edges
     - a latch clock gate on ``core_clk``, which Yosys turns into an enable
   * - every reset lasts at least 16 core cycles
     - a reset input that goes low holds its pin low for 15 more cycles
   * - power-up
     - every register starts at 0 in both copies, and both resets are held for the first 16
       core cycles
   * - functional mode
     - ``scan_en`` tied to 0, ``scan_out`` left out
   * - macros
     - cut at their pins: their inputs are compared like outputs, and their outputs are free
       inputs that both copies share
   * - x of the RTL
     - read as 0 in both copies (it occurs only as case defaults that no branch reaches)

Yosys pairs the signals of the two copies by name. A bounded search from power-up (ABC's
``bmc3``) compares every paired signal in the first 24 cycles, and an induction
(``equiv_induct``, 8 cycles for survivors 1 and 5, 12 for 107) proves that they stay equal
from then on. The outputs and macro pins are always paired. A signal that the mutant changes
on purpose is left unpaired, and the proof has to show that the difference never reaches a
paired one:

- survivor 1: ``push_valid`` and its two aliases;
- survivor 5: none, but the induction assumes the assertion ``ACK_INVARIANT`` of
  ``bsc_env.sv``, that the register file's acknowledge is low at every control edge at which
  the slave, out of reset, holds a read response. ABC's ``pdr`` proves it first on each copy
  alone from power-up;
- survivor 107: bank 7's pending and valid flags, its read data, and the read data lanes and
  datapath registers behind them (detector squares and powers, butterfly pipelines, the
  write data of the ingest and the transform), 74 names in ``make_mutant.py``.

Results on main at 7c1e980 (``make mutant-proofs PROOF_MUTANTS="1 5"``, 5 min 14 s on one
core for both; ``make mutant-proofs-bad``, 6 min 43 s):

.. list-table::
   :header-rows: 1

   * - mutant
     - verdict line
   * - 1
     - ``EQUIVALENT: Of those cells 27166 are proven and 0 are unproven; induction over 8 cycles, no difference in 24 frames``
   * - 5
     - ``ACK_INVARIANT holds on the gold copy: Property proved. Time = 1.60 sec``, the same on
       the gate copy (2.51 s), then ``EQUIVALENT: Of those cells 27169 are proven and 0 are
       unproven; induction over 8 cycles, no difference in 24 frames``
   * - 107
     - no verdict: the induction over 12 cycles had not ended after 4 hours (see below)
   * - bad: ``u_ctrl_axi.irq`` resets to 1
     - ``NOT EQUIVALENT: Output 0 of miter ".../bad/bmc" was asserted in frame 4``, as it must
   * - bad: survivor 5 without its assertion
     - ``NOT PROVED: 13 signal bits unproven, first u_bsc.u_ctrl_axi.kept_addr[12]``, as it
       must

The 16-cycle reset matters for survivor 5. In a first environment that let resets last 2
cycles, survivor 1 still came out equivalent, but ``ACK_INVARIANT`` failed at frame 286: a
core reset of 4 cycles ended while the slave's read request was up and ``STATUS.ready`` still
low, so the register file took the request at the edge at which the slave gave it up with
SLVERR, and acknowledged it while the slave held the response. The proof of survivor 5
therefore rests on the minimum reset length of the plan. To see that the final environment
still reaches control accesses, an assertion that the acknowledge never rises was tried once:
``bmc3`` found it high in frame 285, after the tracker clear.

The project's equivalence tool was tried first on survivor 1, and its search found no
relation between the registers in 760 s (no answer, exit 2; ``tools/logs/r13-mutant-equiv.txt``),
so Yosys and ABC stand in for these proofs.

Survivor 107: open
------------------

The proof of survivor 107 did not end. Its bounded search passed (``No output asserted in 24
frames``), and ``equiv_simple`` proved 21,499 of the 22,248 paired signal bits, leaving 749
to the induction. The tries on those, all on one core each, with other jobs on the machine:

.. list-table::
   :header-rows: 1

   * - try
     - outcome
   * - ``equiv_induct`` over 12 cycles (``make mutant-proofs``)
     - still running after 4 hours, no verdict
   * - ``equiv_induct`` over 4 cycles, the same copies
     - NOT PROVED after 2 hours: all 749 bits unproven, among them 256 of the lanes' write
       data (``u_est_mem.lane_wdata``), 64 each of the control read data on its way out
       (``u_regs.ctl_rdata``, ``u_ctrl_axi.core_rdata``), the detector's noise sum and pair
       power, and the powers to the sequencer and the report
   * - ABC ``&scorr`` and ``pdr -T 3600`` on the miter of every paired signal
     - signal correspondence merged 1,536 of 20,652 registers; pdr UNDECIDED at 3,600 s
   * - ABC ``&scorr -F 12`` on the same miter
     - merged 842 registers, the miter output left open
   * - ABC ``dprove``
     - no verdict in 5,400 s (stopped)

The 4-cycle failure shows why the proof is hard: the read return of the estimate memory
takes ``rd_data <= bank_rdata[bank_sel_3]`` every cycle, with the bank selects kept from the
last read and not reset, so bank 7's stale word reaches the lanes' read data whenever a
select points at bank 7. It is used only when a read of bank 7 has returned, which reloads
the word first, but the induction must see that whole read in its window of cycles, and
the unpaired pending flag of bank 7 hides it. Survivor 107 therefore stays unproven and
rests on the argument of run r03. ``make mutant-proofs`` keeps it in its list and does not
pass; a proof would need an invariant that ties bank 7's pending flag and the bank selects to
the read pipeline, or a longer run of the 12-cycle induction.

Equivalence of u_detect.square
------------------------------

Sign-off's rtl check is not a full proof: ``383 of 33711 compare points rest on 20000 random
cycles (u_detect.square[105], ...)``. The project's own equivalence of the final netlist with
the RTL (``make equiv``, inside ``make signoff`` of release run r11,
``tools/logs/r11-eqcheck.txt``) is EQUIVALENT, exit 0, and its proof was checked
independently. It has 1,776 compare points, the 126 outputs and the 1,650 macro input pins, and
compares all of them, none open, broken or skipped and none left to random cycles.
Registers are free in this mode, so the 248 bits of ``u_detect.square`` are not compare
points of their own: the run proves every output and macro pin equal whatever these
registers hold, which covers them wherever they reach a port, but does not pair them one by
one with the RTL as sign-off's rtl check tries to.

Not checked
-----------

- The proofs start from a power-up with every register at 0, not from any power-up that the
  two copies share, and read x as 0.
- They are proofs of the RTL mutants that ``make_mutant.py`` writes from the notes of the
  sign-off report, not of the sign-off tool's own mutated netlists.
- Only ``BUTTERFLY_ENGINES`` = 2 is proved.
- ``make ci`` does not run the proofs.
- The mutant check of sign-off gives the same survivors, since neither the RTL nor the bench
  changed; sign-off's mutant check of r11 passed (2 of 2 items), and its survivors were not
  read again.
