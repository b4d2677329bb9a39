r19: Speed grade trial at 1,017.25 ps and the grade's RTL
==========================================================

Release 1.1's RTL (``build/eco1/src``) went through synthesis, floorplan, scan and placement with
the grade's constraints (``constraints/bsc983_func.sdc``: core_clk 1,017.25 ps, ctrl_clk
2,034.50 ps, 35 / 8 ps uncertainty, 5% OCV, 10% on the SRAMs, the port budgets in picoseconds),
with scan flops and clock gates in, by ``make g983-place G983_DIR=build/g983_trial G983_PATCH=
THREADS=6``. The clock tree followed (``make g983-cts``). Release 1.0's floorplan scripts ran
unchanged.

Trial
-----

No endpoint failed at SS, either at placement (ideal clocks, +16.0 ps) or after the tree
(+18.1 ps setup at SS, +1.7 ps hold at FF). ``flow/report_failing.tcl`` grouped the 93
endpoints within 60 ps of failing at placement:

.. list-table::
   :header-rows: 1

   * - group
     - endpoints under 60 ps
     - worst slack
     - worst path
   * - ``u_xform`` (butterflies)
     - 59
     - +16.0 ps
     - ``w_im[0]`` to ``prod_ri[23]`` of engine 1, a 16 x 16 product through five full adders
   * - ``u_detect``
     - 31
     - +16.9 ps
     - ``u_est_mem.rd_data[48]`` to ``square[123]``
   * - ``report_inputs``
     - 1
     - +36.6 ps
     - ``rpt_ready`` to ``u_report.report_count[2]``, through the take and a 3-bit add
   * - ``u_ingest``
     - 1
     - +44.7 ps
     - ``u_est_mem.rd_data[32]`` to ``u_ingest.in_wr_data[47]``
   * - ``u_sched``
     - 1
     - +51.7 ps
     - ``u_regs.time_now[1]`` to ``u_sched.late_next``

::

  u_xform.g_engine[1].u_butterfly.w_im[0]$_DFF_P_/QN   87.7   87.7 ^
  rebuffer5772/Y (BUFx2_ASAP7_75t_L)                  85.6  173.4 ^   fanout 23
  ... five FAx1 carries ...                                    616.3 v
  u_xform.g_engine[1].u_butterfly.prod_ri[23]$_DFF_P_/D       ~1001 v
                                                       16.0   slack (MET)

The three groups the plan expected lead the list, so the grade's RTL changes are exactly
those: the butterfly products, the detector's squares, sum and threshold product, and the
``rpt_ready`` path. The tracker's decision and update did not appear under 60 ps and stay as
they are. The other port groups had more than 60 ps. The full table and the three worst paths
are in ``runs/excerpts/r19-trial-endpoints.txt``.

The grade's RTL
---------------

``g983/g983.patch`` touches five files under ``rtl/`` (plan, section "Speed grade 983.04 MHz",
"RTL changes"). The butterfly takes one more cycle, the transform writes back 11 cycles after
its read instead of 9, the detector takes 2 more cycles a pass, and the report link keeps its
edges. ``measurement_cycles`` went from 26,934 to 26,962 (53,924 with 2 engines, limit
64,000). The locked release 1.1 bench passes all 12 runs on the grade's RTL with
``+period_ns=1.01725`` (the same runs pass on release 1.1's RTL at that period). The bench
figures that moved are the meeting cycles of the interrupt sweep, by the same 28 cycles:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - grade
   * - ``measurement_cycles``
     - 26,934
     - 26,962
   * - ``IRQ_STATUS`` bits 0 and 1, meeting cycle
     - 27,469
     - 27,497
   * - bit 2
     - 55,193
     - 55,249
   * - bit 3
     - 27,466
     - 27,494
   * - bit 4
     - 26,907
     - 26,935

Checks of the RTL
-----------------

- Schedule: ``bsc_est_mem`` stops the simulation with ``$error`` when a transform read and a
  write share a cycle (outside synthesis). It never fired in the 12 runs. On
  ``g983/even_distance.patch`` (the write-back at 10 cycles) ``make g983-even-distance`` shows
  it firing in the workload run: ``%Error: bsc_est_mem.sv:233: Assertion failed in
  bsc_tb.dut.u_est_mem: estimate memory: transform read and write in the same cycle``.
- Units with unchanged boundaries: ``make g983-units`` proves ``bsc_report`` and
  ``bsc_est_mem`` sequentially equivalent to release 1.1's at their ports (mode ``reset``,
  registers free, one-cycle ``rst``, the grade's RTL also against its own netlist), 5 to 6 s
  each. The other twelve files are identical, and the butterfly, transform and detector change
  latency on purpose and are not proved. ``make g983-units-bad`` registers the take of
  ``rpt_ready`` and gets ``UNIT NOT EQUIVALENT bsc_report`` (the designs differ at
  ``report_count[0]`` in frame 22).
- Arithmetic: the split butterfly matched release 1.1's one cycle later over 2 million random
  and corner vectors, the split square matched the old one for all 65,536 inputs, and the
  split threshold product over 2 million vectors (scratch simulations, not kept as tests; the
  bench's runs are the kept check).

The grade's RTL placed at +31.6 ps (ideal clocks, 57,789 cells, 3.8% SLVT), against +16.0 ps
for release 1.1's, with 41 endpoints under 60 ps. Run r20 takes it to sign-off.

Not done
--------

- The changes were made at 2 engines. A scratch run at 4 engines passed the 12 runs with
  14,674 measurement cycles. At 1 engine the model's case generator fails its own sweep-case
  check, so that count was not run.
- The trial stopped after the clock tree. Global and detailed routing of release 1.1's RTL at
  the new period were not run.
