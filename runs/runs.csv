run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
r01,2026-12-22,682fb63,synthesis,,,,,,22355,47499,first synthesis at BUTTERFLY_ENGINES 2; 1 and 4 synthesized for the size decision
r02,2026-12-22,3cd8c59,placement,11.5,0,34.2,,,23708,52940,first placement on the derived outline; ideal clocks; 53.2% utilization; 3.2% SLVT
r03,2026-12-22,2c60e78,function,,,,,,,,mutants 28 of 30 and 19 of 20 caught after the sweep run; coverage 99.8% lines 98.8% branches
r04,2026-12-23,fd64b94,signoff,84.5,0,6.1,6,0,24006,56083,first routed pass; sign-off FAIL: a cell and a net both named ctrl_clk_delay_0 stopped the netlist reader
r05,2026-12-23,d777e73,signoff,84.5,0,6.1,6,0,24006,56083,SIGNOFF PASS with 28 checks; IR drop 1.12% VDD 1.09% VSS; 107.8 mW on the workload
r06,2026-12-23,6e10a5b,signoff,84.5,0,6.1,6,0,24006,56083,SIGNOFF PASS with 29 checks from an empty build folder in 36 min; own scripts pass; figures as r05
