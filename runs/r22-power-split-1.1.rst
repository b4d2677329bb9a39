r22: Power split of release 1.1
===============================

The plan's power table came from release 1.0's layout. The baseline of the low-power work is
release 1.1's own: the ECO layout in ``build/eco1/final`` (release 1.1 as built by ``make eco``),
run through sign-off's power check alone (``signoff run signoff/bsc_eco1.toml --only power``) on
the workload at TT, 860.16 MHz, and split by ``flow/power_split.py``. The script sorts every
instance of sign-off's ``power/instances.tsv`` into flops, clock gates, clock tree (the buffers
and inverters that drive a clock net of the DEF), other logic and the SRAMs. The SRAMs' clock-pin
part is the Liberty energy of their clock pin (1.345 pJ a transition) times the toggle rate that
sign-off's activity gives that pin; leakage is Liberty's. The script fails when the parts do not
add up to the run's ``power_mw`` within 0.05 mW, when an SRAM clock pin has no activity, or when
a line can't be read; ``tests/power_split_bad`` shows both faults failing.

.. list-table::
   :header-rows: 1

   * - part
     - cells
     - mW
   * - flops
     - 10,663
     - 11.97
   * - clock gates
     - 0
     - 0.00
   * - clock tree
     - 430
     - 4.96
   * - other logic
     - 45,374
     - 3.50
   * - logic, all but the SRAMs
     -
     - 20.43
   * - SRAMs, Liberty clock pin
     - 22
     - 50.89
   * - SRAMs, Liberty leakage
     -
     - 2.84
   * - SRAMs, Liberty other pins
     -
     - 0.67
   * - SRAMs, stated 1.5 mW each
     - 22
     - 33.00
   * - total (``power_mw``)
     -
     - 107.82

The total equals release 1.0's 107.8 mW. The flops average 1.12 uW, almost all of it clock-pin
energy, and 93.5% of the SRAMs' Liberty power is their clock pin, charged on every edge whatever
``ce_in`` is. By unit the flops split as ``u_est_mem`` 2,560 (3.01 mW), ``u_tracker`` 1,675
(1.80 mW), ``u_xform`` 1,135 (1.60 mW), ``u_report`` 1,254 (1.34 mW), ``u_regs`` 1,058
(1.15 mW), ``u_sched`` 853, ``u_ingest`` 736, ``u_detect`` 610, ``u_twiddle`` 431, the rest
349. The 22 SRAM wrappers hold 2,992 of the flops (136 each), none of them with a gate.

The logic target of 15.0 mW asks 5.4 mW of the register gates and the tree behind them. Only the
logic part is independent of the fakeram model.
