# ECO 2 on release 1.4's routed low-power database: control port read/write alternation and ID version 3 (release 1.5).
include = "signoff/bsc_lp.limits.toml"
design = "eco/eco2.design.json"
patience = 3

[files]
synth = "build/eco2/bsc/synth/bsc.v"
def = "build/eco2/final/bsc.def"
gds = "build/eco2/final/bsc.gds"

[[macro]]
name = "fakeram_256x64"

[[mode]]
name = "func"
sdc = ["constraints/bsc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bsc_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched into eight chains after the first placement, and the register gates take scan_en on their test enable; the RTL ties scan_out and every test enable low"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "ctrl_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into a two-flop synchronizer of its own clock for assertion and release"

[[allow]]
what = "unread_input"
names = ["ctrl_awaddr[0]", "ctrl_awaddr[1]", "ctrl_araddr[0]", "ctrl_araddr[1]", "ctrl_awprot", "ctrl_arprot"]
reason = "the control port ignores AXI prot and the byte offset addr[1:0]"

[power]
workload = "test=workload,cases=cases"

[platform]
lef = ["build/lp/platform/asap7_m7/lef/asap7_tech_1x_201209.lef",
       "build/lp/platform/asap7_m7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
       "build/lp/platform/asap7_m7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
       "build/lp/platform/asap7_m7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
       "build/lp/platform/asap7_m7/lef/fakeram_256x64.lef"]

# ECO GOALS
# Release 1.4 (run r26): setup +85.5 ps at SS, hold +5.7 ps at FF. The 21 nets are those that
# flow/eco2.tcl lists as touched: every net whose pins the net list changes.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "setup_slack_ns"
min = 0.0805

[[goal]]
figure = "hold_slack_ns"
min = 0.0

[[goal]]
figure = "nets_rerouted"
min = 21
max = 21

[frozen]
start = "build/lp/bsc/final/bsc.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["V5", "M6", "V6", "M7"]
