r10: closure run with the clock trunk rule
==========================================

Main at 158fa72 carries the clock trunk rule of r08 and nothing else that reaches the
layout. It was cloned into a fresh folder with an empty ``build/``, and
``make signoff THREADS=8`` ran there (35 min 34 s). Sign-off gave SIGNOFF PASS with 29 checks
(``runs/excerpts/r10-signoff.txt``), and the project's own scripts all passed on the final
netlist and layout (``runs/excerpts/r10-own-checks.txt``).

.. list-table::
   :header-rows: 1

   * - figure
     - r06
     - r10
   * - setup slack, worst (func, SS)
     - +84.5 ps
     - +73.8 ps
   * - hold slack, worst (func, FF)
     - +6.1 ps
     - +5.1 ps
   * - register skew / port registers from the mean arrival
     - 22.6 / 9.6 ps
     - 19.5 / 8.2 ps
   * - clock slew at TT
     - 27.1 ps
     - 27.1 ps
   * - static IR drop VDD / VSS
     - 1.12% / 1.09%
     - 1.11% / 1.08%
   * - power on the workload, TT
     - 107.8 mW
     - 107.8 mW
   * - routed wire length (sign-off)
     - 623,767 um
     - 624,242 um
   * - global route edges over the derated capacity
     - 6
     - 7
   * - SLVT share
     - 4.1%
     - 3.9%

DRC on more of the die
----------------------

Sign-off's DRC deck runs on a sample of 100 of the die's 496 windows. The drc check ran again on
the same layout with seeds 1 to 4 (``signoff run signoff/bsc.toml --only drc --seed N --out
build/signoff_drc_N -j 3``, about 20 minutes each, side by side), and
``flow/drc_windows.py`` (``make drc-windows``) told the windows apart by their shapes and
checked that every run had read the same DEF (``runs/excerpts/r10-drc-windows.txt``):

.. list-table::
   :header-rows: 1

   * - draw
     - judged markers
     - windows not drawn before
   * - default (the sign-off run)
     - 0
     - 100
   * - seed 1
     - 0
     - 54
   * - seed 2
     - 0
     - 35
   * - seed 3
     - 0
     - 26
   * - seed 4
     - 0
     - 21

The five draws covered 236 of the 496 windows (47.6%) with no judged marker, so there was
nothing to fix in the flow. The draws overlap more with each seed, so the other 260 windows
were not checked. The stock-rule markers that sign-off does not judge numbered 43,701 to
46,332 per draw in 12 to 14 rules. ``flow/drc_windows.py`` was seen to fail when given the
sign-off run of r06 beside a draw of this layout ("the runs read 2 different layouts").

Worst paths
-----------

``flow/report_worst_paths.tcl`` on the final DEF with sign-off's SPEF, one corner a session
(``runs/excerpts/r10-worst-paths.txt``):

.. list-table:: Setup at SS, core_clk
   :header-rows: 1

   * - slack
     - unit
     - path
   * - +73.8 ps
     - u_xform
     - engine 1 multiplier, ``b_re[3]`` to ``prod_rr[26]``
   * - +75.4 ps
     - u_xform
     - ``b_re[3]`` to ``prod_rr[29]``
   * - +75.6 ps
     - u_xform
     - ``b_re[3]`` to ``prod_rr[27]``
   * - +76.0 ps
     - u_xform
     - ``b_re[3]`` to ``prod_rr[31]``
   * - +76.4 ps
     - u_xform
     - ``b_re[3]`` to ``prod_rr[30]``

The worst ``ctrl_clk`` path has +430.4 ps (``u_regs.ctl_ack`` to ``u_ctrl_axi.kept_data``).
The five worst setup paths are one cone, the product ``prod_rr`` of butterfly engine 1, where
``b_re[3]`` reaches 30 partial products through an INVx4 and the sum runs through five full
adders in eight arcs (FAx1, 70 to 80 ps transitions). The launch register's clock arrives 40.8 ps
after the capture register's, and the path gets 9.4 ps of that back as reconvergence
pessimism. The first thing to try for more margin is to bring the capture clock of the
``prod_*`` registers later by a buffer on their leaf net (useful skew, since the capture
clock is the early one), and next a product with fewer full adders in series.

.. list-table:: Hold at FF
   :header-rows: 1

   * - slack
     - path
   * - +5.1 ps
     - ``ctrl_araddr[10]`` to ``u_ctrl_axi.access_addr[10]``
   * - +5.4 ps
     - ``ctrl_awaddr[13]`` to ``u_ctrl_axi.access_addr[13]``
   * - +5.8 ps
     - ``scan_in[3]`` to ``u_report.rpt_data[55]`` (scan input)
   * - +6.3 ps
     - ``ctrl_awaddr[12]`` to ``u_ctrl_axi.access_addr[12]``
   * - +6.8 ps
     - ``ctrl_araddr[8]`` to ``u_ctrl_axi.access_addr[8]``

The worst hold paths run from control inputs, whose budget counts from the ``ctrl_clk``
reference register (127.3 ps at FF), to capture registers clocked 16 ps after it, with the
8 ps hold uncertainty on top. Hold repair stopped at its 5 ps margin (``HOLD_SLACK_MARGIN``).
A larger margin for the port inputs, or pulling their capture registers onto an earlier leaf,
would be tried first.

Per port group, the worst setup slack at SS and hold slack at FF:

.. list-table::
   :header-rows: 1

   * - group
     - setup at SS
     - hold at FF
   * - ``s_*`` inputs / ``s_ready``
     - +172.6 / +437.3 ps
     - +11.1 / +87.6 ps
   * - ``rpt_ready`` / ``rpt_*`` outputs
     - +111.0 / +272.9 ps
     - +31.7 / +51.8 ps
   * - ``beam_ready`` / ``beam_*`` outputs
     - +256.0 / +227.9 ps
     - +21.3 / +68.0 ps
   * - ``ctrl_*`` inputs / outputs
     - +898.0 / +982.2 ps
     - +5.1 / +54.6 ps
   * - ``scan_in[0:6]``, ``scan_en`` / ``scan_out[0:6]``
     - +547.8 / +576.5 ps
     - +5.8 / +62.3 ps
   * - ``scan_in[7]`` / ``scan_out[7]``
     - +1,637.3 / +1,546.1 ps
     - +27.2 / +108.4 ps

Scan ports are timed here in the functional mode, where ``scan_en`` is held at 0. The reset
pins are bounded by their maximum delay (+1,113.1 ps and +1,121.6 ps at SS).
