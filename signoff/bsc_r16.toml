# Release 1.6: release 1.5's function with five faults mended, on a layout of its own with the low-power flow and spare cells.
include = "signoff/bsc_lp.limits.toml"
design = "r16/r16.design.json"
patience = 3

[files]
synth = "build/r16/bsc/synth/bsc.v"
def = "build/r16/bsc/final/bsc.def"
gds = "build/r16/bsc/final/bsc.gds"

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
lef = ["build/r16/platform/asap7_m7/lef/asap7_tech_1x_201209.lef",
       "build/r16/platform/asap7_m7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
       "build/r16/platform/asap7_m7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
       "build/r16/platform/asap7_m7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
       "build/r16/platform/asap7_m7/lef/fakeram_256x64.lef"]
