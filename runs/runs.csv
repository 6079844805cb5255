run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
01,a31553e,place,-6.6,-12.3,,,,18938,55725,first full-size placement on the planned floorplan; ideal clocks; hold and routing not yet judged; area of the placed design before clock tree and routing
02,9dc6830,cts,27.9,0,12.0,,,19865,61208,placed trunk and 15 taps; core_clk skew 174 ps at SS (limit 80); 4644 hold buffers; detailed route then stopped on macro pins off the M4 tracks; area after the clock tree (the run stopped there)
03,9dc6830,gds,24.0,0,14.9,0,0,20075,63752,scratch floorplan with macros on tracks; router clean; ECO fixed 24 ps of FF hold; sign-off slack passes and port_buffers fails
04,f322594,gds,13.7,0,13.3,0,0,20165,64212,delay padding of early taps (scratch); skew 142 ps but insertion 390 ps and 6517 hold buffers; reverted
05,df3bed8,cts,20.7,0,12.0,,,19571,58098,tree built whole below the placed trunk with no list of nets and one buffer per SRAM clock; core_clk 272 ps and 53 ps skew at SS at the tree (taps of run 02: 356 ps and 184 ps); hold buffers at the tree 4333 to 1183; area after the clock tree (the run stopped there)
06,df3bed8,final,29.1,0,13.8,0,0,19725,60055,make gds on the project's floorplan; port buffers; sign-off slack clocks electrical placement grid routing macros pass; core_clk 272 ps and 44 ps skew at SS; fwd_clk3 116.5 ps; lane spread 29.2 ps
07,4aaffb4,final,27.6,0,13.4,0,0,19722,59862,lane write sides fenced into an 11 um column of their rows 2 um from the pins; forwarded insertion 80.7 to 83.5 ps at SS (fwd_clk3 was 116.5); core_clk 258 ps and 36 ps skew at SS; lane spread 19.2 ps
08,df3bed8,signoff,29.1,0,13.8,0,250,19725,53149,first whole sign-off on the run 06 layout: 26 checks pass; ir 3.88% and 3.51%; DRC M4.S.2 inside the SRAM abstracts; cleared by streaming them empty
10,e91ea21,final,31.1,0,13.4,0,0,19682,59449,M8 and M9 mesh of 2.0 um straps on 8.333 um (was 1.6 on 25) and an M5 to M7 stack over each 32x46 store; static drop at SS 1.29% VDD and 1.33% VSS (run 08 3.88% and 3.51%); sign-off slack grid power ir and drc pass; tightest global-route area 96%
11,f3dabe3,signoff,31.1,0,13.4,0,0,19682,52543,whole sign-off of the final layout with the run 10 grid: SIGNOFF PASS 29 checks; ir 1.33%; own checks pass
12,be134ee,release,31.1,0,13.4,0,0,19682,52543,release 1.0 from a clean checkout: make gds; make signoff SIGNOFF PASS 29 checks; --release SIGNOFF PASS with nothing added to the plain run; own checks and make handoff view checks pass; layout identical to run 11; FIFO latency 256 on every band; mutants 29/30 and 20/20
13,d37e1fa,final,29.3,0,3.5,0,0,,,hold repaired for misses at the tree stage and once at the ECO stage on extraction read back as SPEF with a 5 ps margin and no padding of endpoints that meet it; release 1.0 netlist; 120 hold buffers (2594 in release 1.0); sign-off slack and electrical only
14,6574cb1,final,,,,0,0,,,clock trees for the gated RTL in six scratch layouts: lane word gates off the tree on two drivers per lane and the free lane registers delayed to meet them; macro gates in place of the SRAM buffers; forwarded insertion 151 to 103 ps at SS; tree-stage hold buffers 1297 to 135; one whole sign-off (layout 4) failed only clock slew at TT (71.4 ps against 60)
15,3f92d32,release,25.5,0,3.6,0,0,18942,43176,release 1.1 from a clean checkout: make signoff SIGNOFF PASS 28 checks; --release SIGNOFF PASS 29 checks; own checks make handoff power_report hold_trace worst_paths pass; standard cells 9.35 mW (15.03); total 44.6 mW (77.2); 260 hold buffers (2594); die 36799 um2
16,5a21658,release,25.3,0,3.6,0,0,19024,43788,release 1.2 as an ECO on the release 1.1 database from a clean checkout: make signoff SIGNOFF PASS 29 checks; --release SIGNOFF PASS 30 checks; frozen check passes; 60 cells added and 24 removed with no start cell moved; 278 nets routed again; 48 spare clusters (576 cells); standard cells 9.37 mW (9.35); 260 hold buffers; LEF abstract equal to release 1.1
17,93910ba,release,27.9,0,2.0,0,0,19176,44951,release 2.0 from a clean checkout at 1.1875 GHz (setup and hold above) and 1.0625 GHz: pnt SIGNOFF PASS 28 checks; pnt_fast SIGNOFF OPEN on the locked bench lock_lost sweep; own checks pass at both grades; rotator operand stage; standard cells 11.23 mW (10.16 at 1.0625 GHz); 243 hold buffers; outline and 399 pins equal to release 1.2
18,30b75db,release,27.9,0,2.0,0,0,19176,44951,release 2.1 as a metal-only ECO of release 2.0 from a clean checkout: pnt_fast_eco and pnt_eco SIGNOFF PASS 29 checks each and --release PASS 30 each; frozen passes with 0 cells added/removed/moved/resized; 10 spare cells used and 24 nets routed again; own checks pass at both grades; 11.23 / 10.16 mW standard cells; LEF equal to release 2.0; DRC 228 of 374 windows (61.0%) with every changed wire drawn
19,c0ed095,release,16.7,0,1.8,0,0,19213,45259,release 2.2 new layout from a clean checkout: pnt_fast and pnt SIGNOFF PASS 28 checks each; standard cells 10.51 / 9.49 mW by threshold recovery and LVT clock-tree buffers and P-3; synchronizer flops LVT for MTBF (chip 1.6e7 / 6.6e10 years); own checks pass but worst_paths (362 hold buffers against 300); DRC 193 of 374 windows (51.6%)
20,a87e50f,release,16.9,0,1.8,0,0,19195,45102,release 2.2 second layout with scan chains ordered by clock arrival after the tree: pnt_fast and pnt SIGNOFF PASS 28 checks each (--record) and --release PASS 29 each from a clean checkout of a354076; hold buffers 362 -> 84; own checks pass at both grades; standard cells 10.54 / 9.52 mW; chip MTBF 2.8e7 / 1.1e11 years; DRC 323 of 374 windows (86.4%) over 32 draws
21,e7b6555,trial,13.0,0,,0,,,,compact derivative first layout (151.902 x 197.370 um): routed with 0 violations; ECO stage setup +13.0 ps and hold +2.7 ps as the flow logged them (its databases were overwritten by run 22); sign-off stopped after its SRAM checks once the APB pin run was moved off the die corner; 107 hold buffers
22,db7b467,trial,12.5,0,3.1,0,,,,compact derivative with the APB run ended at the core edge (setup and hold of the ECO stage as the flow logged them): sign-off FAIL (equivalence: band 2 SRAM wd_in[21] driven from a correlator register after the scan order moved a shared slew buffer; workload run failed); fixed in flow/scan_order.tcl
23,fdce095,release,18.2,0,0.9,0,0,19038,43775,release 3.0 compact derivative (29981 um2 at 1.2993): pnt_compact SIGNOFF PASS 28 checks (--record at d10fe1e); own checks pass (skew 76.8 ps of 80; 202 hold buffers); standard cells 9.40 mW; chip MTBF 1.0e12 years; released product's final DEF unchanged (a92fb2b9)
24,5418d98,release,12.4,0,2.0,0,0,19235,45452,release 2.3: the lane start fix as a functional ECO on run 20's layout (542 cells added incl. 44 registers; 192 removed; 1058 nets routed again; 0 moved); pnt_fast_eco and pnt_eco SIGNOFF PASS 29 checks each (setup +12.4 / +60.6 ps; hold +2.0 ps); own checks pass but standard-cell power (10.708 / 9.675 mW against 10.6 / 9.6)
25,5418d98,release,17.6,0,0.4,0,0,19079,44136,release 3.1: the lane start fix as a functional ECO on run 23's layout (544 cells added incl. 44 registers; 183 removed; 1062 nets routed again; 0 moved); pnt_compact_eco SIGNOFF PASS 29 checks (setup +17.6 ps; hold +0.4 ps); own checks all pass (standard cells 9.561 mW; core_clk skew 76.9 ps of 80; 204 hold buffers)
26,4adc618,release,12.9,0,1.5,0,0,19240,45491,release 2.4: the lane start fix with clock gates for each lane's edge count and reset sequencer as a functional ECO on run 20's layout (592 cells added incl. 44 registers and 8 gates with a buffer each; 203 removed; 1174 nets routed again; 0 moved; ECO cells on LVT; start fillers kept); pnt_fast_eco and pnt_eco SIGNOFF PASS 29 checks each (setup +12.9 / +58.6 ps; hold +1.5 ps); own checks all pass (standard cells 10.505 / 9.491 mW; core_clk skew 59.9 ps; 110 hold buffers); replaces run 24
27,4adc618,release,13.8,0,0.3,0,0,19085,44183,release 3.2: the same ECO on run 23's layout (594 cells added incl. 44 registers and 8 gates with a buffer each; 186 removed incl. one leaf clock buffer; 1220 nets routed again; 0 moved); pnt_compact_eco SIGNOFF PASS 29 checks (setup +13.8 ps; hold +0.3 ps); own checks all pass (standard cells 9.381 mW; core_clk skew 76.9 ps of 80; 210 hold buffers); replaces run 25
