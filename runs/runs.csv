run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
r01,2026-12-22,682fb63,synthesis,,,,,,22355,47499,first synthesis at BUTTERFLY_ENGINES 2; 1 and 4 synthesized for the size decision
r02,2026-12-22,3cd8c59,placement,11.5,0,34.2,,,23708,52940,first placement on the derived outline; ideal clocks; 53.2% utilization; 3.2% SLVT
r03,2026-12-22,2c60e78,function,,,,,,,,mutants 28 of 30 and 19 of 20 caught after the sweep run; coverage 99.8% lines 98.8% branches
r04,2026-12-23,fd64b94,signoff,84.5,0,6.1,6,0,24006,56083,first routed pass; sign-off FAIL: a cell and a net both named ctrl_clk_delay_0 stopped the netlist reader
r05,2026-12-23,d777e73,signoff,84.5,0,6.1,6,0,24006,56083,SIGNOFF PASS with 28 checks; IR drop 1.12% VDD 1.09% VSS; 107.8 mW on the workload
r06,2026-12-23,6e10a5b,signoff,84.5,0,6.1,6,0,24006,56083,SIGNOFF PASS with 29 checks from an empty build folder in 36 min; own scripts pass; figures as r05
r07,2026-12-23,6e10a5b,global route,58.7,0,,6,,,53341,register file fenced north (26 edges) / density cap (7) / placer aim (18) / taller middle band (11) / 100 router rounds (7): none kept; middle band is right for u_regs
r08,2026-12-23,c0a9bf2,signoff,73.8,0,5.1,7,0,,56136,clock trunk and branch nets on a double-spacing rule; register skew 22.6 to 19.5 ps; sign-off reads it
r09,2026-12-23,158fa72,ir,,,,,,,,flow IR 4.06% against sign-off 1.12% traced to power and corner; denser M5 routed (setup 52.8 ps and 21 edges) and not kept
r10,2026-12-23,158fa72,signoff,73.8,0,5.1,7,0,,56136,SIGNOFF PASS with 29 checks from an empty build folder in 36 min; DRC seeds 1-4 cover 236 of 496 windows with no marker
r11,2026-12-23,f7b3407,release,73.8,0,5.1,7,0,,56144,release 1.0: SIGNOFF PASS with the release bars from a fresh clone; hand-off built and checked; DEF equal to r10
r12,2026-12-23,d26c762,global route,55.0,0,,7,,,53341,overflow cause read (M5 strap columns and the bank 12-15 write gates); fences / density caps / M5 pitch: best 2 edges at 8.1 um M5 pitch for -12.9 ps routed setup and IR 1.29%; none kept
r13,2026-12-23,7c1e980,function,,,,,,,,mutant proofs: survivors 1 and 5 equivalent at ports and macro pins under the plan's clock/reset environment; two bad mutants fail; survivor 107 unproven (12-cycle induction unfinished after 4 h)
r14,2026-12-23,209e22d,final,73.8,0,5.1,7,,,56136,fresh clone: final DEF equal to r10/r11 bit for bit; CI from an empty HOME in 9 min 31 s
r15,2026-12-23,d26c762,drc,,,,,0,,,DRC drawn 13 times on the r10/r11 layout: 308 of 496 windows together with no judged marker (236 in r10)
r16,2026-12-23,4b7fc45,eco,74.2,0,5.1,,0,,56467,ECO 1 on the routed 1.0 database: 18 changed registers proved with ABC and z3; 751 cells added 428 removed 0 moved; two repair passes and tap buffers keep setup; chains rebalanced; record rows written
r17,2026-12-23,2f0d483,release,74.2,0,5.1,,0,,56467,release 1.1 from a fresh clone: SIGNOFF PASS with the release bars for 1.0 (DEF equal to r10/r11/r14) and for the ECO; own scripts, ECO hand-off and views checked; CI 11 min 53 s
r18,2026-12-23,850cb97,release,74.2,0,5.1,,0,,56467,release 1.1 hand-off: ctrl_irq rule across a control reset checked at every edge; every IRQ_STATUS bit set cleared and met by its clear; ECO layout's port groups and integration figures; 13 DRC draws on the ECO layout reach 163 of its 205 windows with 0 judged; fresh clone SIGNOFF PASS with release bars for 1.0 and 1.1
r19,2026-12-24,e159c81,placement,16.0,0,,,,,54186,speed grade trial: release 1.1's RTL placed at 1017.25 ps; no failing endpoint; 93 under 60 ps led by the butterflies (16.0) the detector (16.9) and rpt_ready (36.6); the grade's patch placed at +31.6 ps
r20,2026-12-24,7f24d59,signoff,43.8,0,3.6,14,0,,60503,speed grade: SIGNOFF PASS of bsc_983 with 28 checks; IR 1.40% with 1.72 mW per SRAM; 125.5 mW; mutants 27/30 18/20; own checks and abstract pins against 1.1 pass
r21,2026-12-24,d083974,release,43.8,0,3.6,14,0,,60503,release 1.2 from a fresh clone: SIGNOFF PASS with the release bars for bsc (29) bsc_eco1 (30) and bsc_983 (29); 1.0 and 1.1 DEFs unchanged; grade DEF as r20; own scripts and both hand-offs checked; CI 23 min 21 s
r22,2026-12-24,7ac5a1f,power,,,,,,,,release 1.1's power split from its own layout: logic 20.43 mW (flops 11.97 tree 4.96 other 3.50) SRAM Liberty 54.40 mW (clock pin 50.89) stated 33.00 total 107.82 mW
r23,2026-12-24,b8b1e2e,signoff,64.0,0,6.5,8,0,8088,51732,low-power implementation: SIGNOFF PASS of bsc_lp with 28 checks; 56.46 mW (logic 12.45 against 20.43); 106 gates duty equal to toggle rate; clocks 5.5 ps apart; IR 0.55%; mutants 27/30 19/20; unit proofs pass with the top in lockstep
r24,2026-12-24,b8b1e2e,release,64.0,0,6.5,8,0,8088,51732,release 1.3 from a fresh clone: SIGNOFF PASS with the release bars for bsc (29) bsc_eco1 (30) bsc_983 (29) and bsc_lp (29); DEFs of 1.0 1.1 and the grade unchanged; own scripts pass; lp hand-off SDC read-back misses by 3.07 ps in shift SS (tolerance 3.0)
r25,2026-12-24,50cfc99,handoff,64.0,0,6.5,,,,,low-power hand-off views from the release clone: SDC read back within 0.67 ps in both modes at SS TT FF once the writer and check read ICG views without the GCLK arc condition (shift SS hold +21.02 as sign-off; r24 +24.10); views within -1.3/+6.1 ps of flat timing; CI in two streams 15 min 22 s from a fresh clone; lp DRC draws default and seeds 1-8 cover 286 of 496 windows with no judged marker
r26,2026-12-24,2c2dff6,signoff,85.5,0,5.7,7,0,8192,52014,low-power layout with 56 spare groups (840 cells 104.5 um2 apart from the cell count): SIGNOFF PASS of bsc_lp with 29 checks; spare check worst 23.87 um placed and final (limit 25); 56.42 mW (logic 12.40); clocks 4.4 ps apart; 1269 hold buffers on SRAM inputs (r23 798) after an 8-level tree
r27,2026-12-24,2c2dff6,release,85.5,0,5.7,7,0,8192,52014,release 1.4 from a fresh clone in 188 min: SIGNOFF PASS with the release bars for bsc (29) bsc_eco1 (30) bsc_983 (29) and bsc_lp (29); DEFs of 1.0 1.1 and the grade unchanged and the low-power DEF as r26; own scripts pass on all four incl. spare check and its bad layouts; lp hand-off SDC read back within 0.29 ps and views within -1.2/+6.6 ps of flat timing
r28,2026-12-24,37ae8d1,drc,,,,,0,,,release 1.4 low-power layout: sign-off's DRC with seeds 1-4 beside the default draw covers 237 of 496 windows with no judged marker
r29,2026-12-25,d486307,eco,85.5,0,5.8,0,0,8192,52014,ECO 2 on release 1.4's routed database (metal only: 8 spares of groups 7 8 52; 21 nets rerouted M2-M5 against all other nets held as special wiring; V5-M7 identical): SIGNOFF PASS of bsc_eco2 with 29 checks; ctrl inputs +819.7 ps (1.4 +900.4); leaf arrival +0.3 to +1.1 ps; own equivalence check of the final netlist gave no answer so the proof runs in two steps; eco2-views fails (ctrl_awvalid hold view 15.3 ps pessimistic at SS); DRC default + seeds 1-14 clean and cover all 18 windows with a changed net; CI 22 min 27 s
r30,2026-12-25,5b484be,release,85.5,0,5.8,0,0,8192,52014,release 1.5 from a fresh clone: make signoff gave SIGNOFF PASS for bsc (29) bsc_eco1 (30) bsc_983 (29) and bsc_lp (29) in 177 min and SIGNOFF FAIL for bsc_eco2 (no patched copy or synthesis: a missing make prerequisite); at a5bc88f in the same clone make eco2-signoff gave SIGNOFF PASS (30 incl. record) and own checks pass in 59 min; all five final DEFs as before; ECO 2 views rebuilt with joint-input timing off within -1.1/+1.0 ps of flat timing; final netlist proved against the patched synthesis in the checker; CI from a fresh clone of 4c7577c 17 min 19 s
r31,2026-12-25,fa0d29f,release,90.1,0,6.5,9,0,8390,53182,release 1.6 (five mends of release 1.5) on its own low-power layout: first layout -67.0 ps (core flag gate on ctrl_*ready) so the core flag moved two flops later; ctrl_awaddr[3] port buffer restored after the resizer; ctrl_clk 15.2 ps after core_clk so 3 delay-chain buffers on SLVT in the final stage (4.2 ps apart); SIGNOFF PASS bsc_r16 with the release bars (29 checks) and own scripts pass; survivors 7 16 107; coverage 99.5/98.7%; CI from a fresh clone 57 min 39 s on a shared machine
