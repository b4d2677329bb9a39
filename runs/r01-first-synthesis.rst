r01: first synthesis and the engine count
=========================================

The first synthesis of the whole RTL (commit 682fb63, ``make synth``, slow LVT and RVT
libraries, registers kept) gave 47,499 cells and 22 macros at ``BUTTERFLY_ENGINES = 2``.
Cells by unit, from ``build/bsc/synth/cells_by_unit.txt``, against the plan:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
     - plan
   * - estimate memory (``u_est_mem``)
     - 11,249
     - 2,560
     - 11,000
   * - transform sequencer and 2 engines (``u_xform``)
     - 6,912
     - 1,135
     - 13,500
   * - tracker (``u_tracker``)
     - 5,994
     - 1,675
     - 3,500
   * - detector (``u_detect``)
     - 4,913
     - 610
     - 5,000
   * - report builder (``u_report``)
     - 4,361
     - 1,254
     - 2,000
   * - register file (``u_regs``)
     - 3,760
     - 1,040
     - 4,000 with the AXI slave
   * - scheduler (``u_sched``)
     - 3,741
     - 853
     - 3,000
   * - ingest (``u_ingest``)
     - 3,100
     - 736
     - 4,000
   * - twiddle store (``u_twiddle``)
     - 1,400
     - 431
     - 1,000
   * - top (reset tree, port gates, port buffers)
     - 1,011
     - 11
     - 500 of wrappers
   * - AXI slave (``u_ctrl_axi``)
     - 888
     - 265
     -
   * - sequencer (``u_seq``)
     - 164
     - 71
     - 500
   * - total
     - 47,499
     - 10,645
     - 48,000

The engines came out at about half the plan's 6,000 cells each, because the multiply
stages map to compact partial-product trees at this period. The tracker and report FIFO
are larger, since their per-TRP flops and the 16-word FIFO were counted low in the plan.

Engine count
------------

The same RTL was synthesized at 1 and 4 engines with the same script and constraints
(scratch runs, ``read_rtl -parameter``):

.. list-table::
   :header-rows: 1

   * - ``BUTTERFLY_ENGINES``
     - cells and macros
     - distance from 48,000
   * - 1
     - 41,147
     - 6,853
   * - 2
     - 47,521
     - 479
   * - 4
     - 61,046
     - 13,046

The design keeps 2 engines, the planned value. The planned size of the plan stands, and nothing was
padded or cut.
