r08: a double-spacing rule on the clock trunk
=============================================

The first pass built the trees with ``-apply_ndr none``, because sign-off then read the DEF
with the nine-metal technology LEF, where a rule without widths for M8 and M9 stopped the DEF
reader. ``signoff/bsc.toml`` names the seven-metal LEF in ``[platform]`` since r05, so that
reason no longer holds.

The tree builder's own rule (``-apply_ndr half``) reached only 4 nets: the two root nets, the
``core_clk`` pin net and the first ``core_clk`` level. ``flow/cts_repair.tcl`` now creates a
rule at twice the spacing (``create_ndr -spacing *2``) once the tree and the macro and
``ctrl_clk`` buffers stand, and gives it to every clock net that drives only buffers: 30 trunk
and branch nets of both trees, the ``ctrl_clk`` delay chain included. The leaf nets and the
macro clock nets keep the default rule. The DEF carries the rule in its NONDEFAULTRULES
section, and sign-off read it: parasitics, slack, clocks and routing passed on the routed
layout, with the note "nets with a non-default rule were held to the LEF's spacing, not to
that rule's". The whole sign-off run r10 on this layout gave SIGNOFF PASS.

Figures before (r06) and after (r10), from the flow's report script
(``flow/report_layout.tcl`` on the final layout with the flow's extraction), except where a
row names sign-off:

.. list-table::
   :header-rows: 1

   * - figure
     - r06, no rule
     - r10, trunk rule
   * - global route edges over the derated capacity
     - 6
     - 7
   * - global route wire length
     - 748,861 um
     - 749,392 um
   * - ``core_clk`` mean register latency SS / FF
     - 240.9 / 143.2 ps
     - 236.4 / 140.5 ps
   * - ``ctrl_clk`` mean register latency SS / FF
     - 231.0 / 136.1 ps
     - 230.6 / 135.9 ps
   * - ``core_clk`` latency range at SS, macros included
     - 172.3 to 272.3 ps, skew 100.0 ps
     - 170.0 to 265.4 ps, skew 95.4 ps
   * - ``ctrl_clk`` latency range at SS
     - 214.4 to 249.0 ps, skew 34.6 ps
     - 214.0 to 248.2 ps, skew 34.2 ps
   * - register skew (sign-off)
     - 22.6 ps
     - 19.5 ps
   * - port registers from the mean arrival (sign-off)
     - 9.6 ps
     - 8.2 ps
   * - clock slew at TT (sign-off)
     - 27.1 ps
     - 27.1 ps
   * - setup slack, func SS (sign-off)
     - +84.5 ps
     - +73.8 ps
   * - hold slack, func FF (sign-off)
     - +6.1 ps
     - +5.1 ps
   * - hold buffers, tree and global route
     - 1,897 + 416
     - 1,897 + 501

Per corner, from ``make integration-figures`` (one timing session a corner, each clock edge
starting at its pin with 0 ps transition; least / mean / most insertion in ps):

.. list-table::
   :header-rows: 1

   * - figure
     - r06 SS
     - r10 SS
     - r06 FF
     - r10 FF
   * - ``core_clk`` insertion, 10,377 registers
     - 207.0 / 233.8 / 264.2
     - 204.5 / 229.3 / 257.3
     - 120.5 / 139.6 / 162.3
     - 119.3 / 136.9 / 158.3
   * - ``core_clk`` insertion, 22 SRAM clock pins
     - 166.2 / 190.9 / 217.2
     - 163.9 / 186.7 / 210.5
     - 98.4 / 118.3 / 138.5
     - 97.2 / 115.8 / 134.1
   * - ``core_clk`` largest clock-pin transition
     - 37.0
     - 36.9
     - 23.2
     - 23.2
   * - ``core_clk`` spread over 169 port registers
     - 16.6
     - 13.4
     - 17.8
     - 15.3
   * - ``ctrl_clk`` insertion, 268 registers
     - 209.9 / 225.9 / 243.4
     - 209.4 / 225.4 / 242.5
     - 124.0 / 133.6 / 145.6
     - 123.5 / 133.3 / 145.0
   * - ``ctrl_clk`` largest clock-pin transition
     - 31.0
     - 31.0
     - 18.1
     - 18.1
   * - ``ctrl_clk`` spread over 94 port registers
     - 2.3
     - 2.4
     - 3.0
     - 3.0

The rule routed clean and shortened and evened the trees a little. Setup and hold slack
came out lower, and both still meet. The worst setup paths of both layouts are multiplier
products of butterfly engine 1 (``runs/excerpts/r10-worst-paths.txt``), which points to the
repairs after the tree taking another course rather than to the clock nets, but no run
separated the two. The rule was kept.
