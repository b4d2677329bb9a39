r03: mutants and the surviving ones
===================================

The first mutant run (``signoff run signoff/bsc.toml --only coverage,mutants``, commit
b8507b7, eleven bench runs) passed both bars, with 27 of 30 mutants caught over all modules
and 16 of 20 in control logic. Coverage was 99.8% of lines and 98.8% of branches. Seven
mutants survived, and each was answered with a better test (commit 2c60e78):

.. list-table::
   :header-rows: 1

   * - survivor
     - place and change
     - answer
   * - 3
     - ``bsc_sched.sv:208``, a bit of TRP 8's scheduler phase stuck at 0
     - run ``test=sweep``: nine descriptors on TRP 8 walk every phase; caught
   * - 4
     - ``bsc_ctrl_axi.sv:185``, the kept high half stays valid after a control reset
     - ``test=ctrl_reset`` reads the high half after each control reset that cuts a tracker read and expects SLVERR; caught
   * - 5
     - ``bsc_sched.sv:235``, the push condition stuck at 0 in the logic of ``cmd_accepted``
     - ``test=sweep``: a command accepted after its measurement must still label its own report; caught
   * - 6
     - ``bsc_sched.sv:239``, bit 26 of queue entry 1's start inverted
     - ``test=sweep`` pushes a start time that differs from TIME in bit 26 and checks the command to the cycle; caught
   * - 1
     - ``bsc_regs.sv:291``, ``push_valid`` keeps no reset
     - not caught, see below
   * - 2
     - ``bsc_ctrl_axi.sv:185``, ``state[1]`` stuck at 0 in the logic of ``kept_addr``
     - not caught, see below
   * - 7
     - ``bsc_sram_256x64.sv:50``, ``rd_pending`` of bank 7 resets to 1
     - not caught, see below

The second run with twelve bench runs: ``mutants: 28 of 30 caught (1 others proved
equivalent); control: 19 of 20 caught``. The bench took 5.9 s for all twelve runs.

The three left change nothing that a port can show under the specification:

- Survivor 1 can raise ``push_valid`` only at the first edge of a core reset, and only if a
  ``DESC_START`` write was being decoded. Its one reader, the scheduler, takes its reset from
  the same registered core reset, so it is in reset at the next edge as well whenever the
  reset lasts two cycles or more. The specification's minimum is 16 cycles, and the reset
  sweep of ``test=core_reset`` covers that edge.
- Survivor 2 matters only if the core's acknowledge is high at a control edge while the slave
  waits to return read data. The acknowledge falls at the core edge after the request falls,
  and the next control edge comes one core cycle later, because ``ctrl_clk`` is
  ``core_clk / 2`` with aligned edges. With equal clocks the acknowledge would still be seen,
  which is why a proof over free clocks does not close.
- Survivor 7 changes bank 7's read data register while the reset is asserted. Every reader
  (transform write-back, ingest accumulation, detector, estimate window) uses read data
  only for reads issued after the reset, since their pipelines are reset too, and each such
  read reloads the register before it is sampled.

Not done: a formal proof of the three arguments. They rest on the cycle-level reading above
and on the bench runs that reach those states.
