stage,level,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,commit,note
synth,dei_chan,,,,,,,94735,a5f9321,"N = 8; over the 90,000 of the size check"
synth,dei_chan,,,,,,,79739,d6b9b3f,N = 2 (sizing rule)
synth,dei_top,,,,,,,23405,d6b9b3f,partitions as placed views
place,dei_chan,-0.74,-190.97,,,,2038852,,d6b9b3f,"outline 2,608.8 x 1,096.2 um; 69.0% utilization"
place,dei_chan,-0.45,,,,,2047657,,d6b9b3f,"outline 2,846.4 x 1,096.2 um; 62.4% utilization"
place,dei_top,-14.25,,,,,,,d6b9b3f,"top region 1,050 um; 81.6% utilization"
place,dei_top,-2.16,-413.08,,,,13866983,,d6b9b3f,"top region 1,350 um; 64.3% utilization"
place,dei_chan,-0.12,-15.61,,,,,,943efc2,SRAM clocks modelled 0.6 ns early before the tree
place,dei_top,-2.92,-280.62,,,,,,943efc2,up_stall to chan3 (11.9 mm) and the partition reset release bind
place,dei_top,-2.26,-450.45,,,,,,fcb6dd8,stall stages and partition reset from the pin; wide partition nets off in global placement
place,dei_top,0.14,0.00,,,,13930941,,fcb6dd8,"top region 1,800 um; 61% of the region's free rows"
place,dei_chan,-0.12,-15.61,,,,2063622,,fcb6dd8,63.1% utilization (floorplan check)
place,dei_chan,-0.66,-25.31,,,,,,3e7ecc7,legalization moved a driver of the two-back SRAM's inputs away from it
place,dei_chan,-0.13,-12.11,,,,,,54605de,second setup repair on the legal places
place,dei_top,0.22,0.00,,,,,,54605de,second setup repair on the legal places
stitch,dei_chan,-0.13,-8.10,,,,,,24af984,chains stitched by location; setup repaired after stitching
stitch,dei_top,0.42,0.00,,,,,,24af984,scan paths false in func mode at the top
synth,dei_chan,,,,,,,84168,9a7bd0e,paired passes and double-buffered luma; block slot 247 cycles
synth,dei_top,,,,,,,28577,9a7bd0e,ten-beat skid store and two statistics sets per channel
place,dei_chan,-0.12,-17.15,,,,,,9a7bd0e,66.6% utilization (floorplan check)
stitch,dei_chan,-0.18,-12.21,,,,,,9a7bd0e,scan ends budgeted like the chain ports
place,dei_top,0.42,0.00,,,,13997076,,9a7bd0e,reset synchronizers and stall stages fixed; soft blockage over the band
stitch,dei_top,0.29,0.00,,,,,,9a7bd0e,
route,dei_chan,-0.762,-136.48,0.102,,0,,,63bfb6a,channel soft blockages; TopMetal1 tracks 3.28 um; grt overflow 275 edges
finish,dei_chan,-0.239,-76.27,0.116,275,0,2187623,,63bfb6a,after one ECO round; flow extraction; 63.4% utilization (own check)
signoff,dei_chan,-0.870,-119.3,0.088,,0,,,63bfb6a,signoff slow corner (1.12 x C); setup inside -0.512 ns; power 119.3 mW
route,dei_top,0.575,0.00,-0.037,,0,,,f81970d,partition clock trunk; SRAM channels 80/110 um; south pins spread
finish,dei_top,0.573,0.00,0.103,,0,,,f81970d,3 partition-pin nets over the antenna ratio in the flow's check
finish,dei_chan,0.037,0.00,0.113,,0,,,d78898d,trial without the ECO margin and the held read registers: Metal5 partition in 56 um SRAM channels; chain sides 3.0 ns; sign-off's corner factors in the flow
finish,dei_chan,0.079,0.00,0.109,,0,,,e9cf3d9,ECO aims at 0.1 ns; 59.7% utilization in 2846.4 x 1202.04 um
signoff,dei_chan,0.059,0.00,0.096,,0,,91231,e9cf3d9,whole run with the chain budgets in the configuration: SIGNOFF PASS; 117.5 mW
finish,dei_top,0.196,0.00,0.106,,0,,,41b0f1a,north band with lane port buffers; diodes by the partition pins
finish,dei_top,0.279,0.00,0.106,,0,,,6dd0adf,two delay cells behind each lane data port for the shift mode's hold
finish,dei_chan,,,,,,2158515,108087,e9cf3d9,area account with Liberty areas: interpolator 425854 um2 and input FIFO 166800 um2 of 1731446 um2 of standard cells
finish,dei_chan,0.110,0.00,0.104,,0,,,cdc7b20,"redrawn outline 1,898.88 x 1,738.80 um, 61.9% routed; SRAM read registers pulled through inverter pairs"
signoff,dei_chan,0.186,0.00,0.038,,0,,91231,cdc7b20,whole run on the redrawn outline: SIGNOFF PASS; 115.5 mW
route,dei_top,,,,719,105,,,b09f463,"top region 1,250 um: global route overflow at the SRAM stack and the chain head, 105 faults around TopVia1"
route,dei_top,,,,53,43,,,b09f463,"top region 1,400 um (setting changed by hand), TopMetal1 over the SRAMs not held back: 43 faults"
finish,dei_top,0.141,0.00,0.108,,0,,,8833ed6,"top region 1,400 um, a fifth of TopMetal1 kept over the SRAMs; core insertion 4.037 ns, skew 0.630 ns (slow)"
signoff,dei_chan,0.186,0.00,0.038,,0,,91231,a33ff49,"release run: SIGNOFF PASS, 30 passed"
signoff,dei_top,0.240,0.00,0.089,,0,,29880,ac0a2b3,"release run: SIGNOFF FAIL, antenna (2 chain nets) and electrical (1 SRAM output) over their limits"
finish,dei_top,0.112,0.00,0.108,,0,,,2e6c46d,"diodes under the north band; SRAM read nets with far registers buffered at the ECO; core insertion 4.045 ns, skew 0.629 ns"
signoff,dei_top,0.174,0.00,0.099,,0,,29880,b227a6a,"release run: SIGNOFF FAIL, 30 passed, antenna failed on the 2 listed chain nets (ratios 848 and 855)"
finish,dei_top,0.112,0.00,0.108,,0,,,fbf3580,"partition abstract with gate areas at each input pin's layer: the router's antenna repair saw 431 nets at global route; its own check lists 33 at Metal3 after the ECO"
signoff,dei_chan,0.186,0.00,0.038,,0,,91231,fbf3580,"release run on the unchanged partition layout: SIGNOFF PASS, 30 passed"
signoff,dei_top,0.174,0.00,0.099,,0,,29880,fbf3580,"release run: SIGNOFF PASS, 31 passed; antenna passes and the pending list is empty"
signoff,dei_top,,,,,,,,68b96de,"mutants only, bench's full_height run on channel 1 with vector reads 400 cycles late: 29 of 30 / 18 of 20 caught; survivors 28, 91, 96"
synth,dei_chan,,,,,,1190890,70463,ea39c87,"release 1.1 RTL: 75,834 cells as sign-off counts (91,231 at release 1.0)"
synth,dei_top,,,,,,626430,26175,ea39c87,"release 1.1 RTL: 27,241 cells as sign-off counts (29,880 at release 1.0)"
finish,dei_chan,0.121,0.00,0.103,,0,,,1caa91c,"wire estimates scaled by corner (slow only): 1,418 hold cells in one run with both corners; taken back"
finish,dei_chan,0.106,0.00,0.099,201,0,1484066,87565,ea39c87,"434 rows, 62.2% routed; input buffers returned to their pins (largest input wire 0.0068 pF); grt left 201 tracks of overflow on 51 edges, detailed routing clean"
finish,dei_top,0.083,0.00,0.041,,0,,,1caa91c,"scaled slow estimates: core insertion 5.241 ns and skew 1.252 ns; taken back"
finish,dei_top,0.060,0.00,0.108,,0,901486,38812,ea39c87,"top region 1,300 um, AXI outputs repaired at 3.2 ns; die 8,564.64 x 1,708.56 um; flat timing +0.095 / +0.067 ns"
signoff,dei_chan,0.186,0.00,0.033,,0,1482880,75834,ea39c87,"release run: SIGNOFF PASS, 30 passed; IR 0.731 mV; 106.8 mW"
signoff,dei_top,0.144,0.00,0.085,,0,896680,27241,ea39c87,"first release run: SIGNOFF FAIL on structure alone (20 constant AXI bits not listed); IR 0.842 mV; 467.9 mW"
signoff,dei_top,0.144,0.00,0.085,,0,896680,27241,b55d3e7,"release run with the constant AXI bits listed: SIGNOFF PASS, 31 passed"
eco,dei_top,0.060,0.00,0.108,,0,,,7a14bab,"functional ECO trials: equivalence failed on the read decode, then passed; 135 added, 40 removed, 343 nets rerouted"
eco,dei_top,0.060,0.00,0.108,,0,902395,38866,1f30962,"functional ECO of record: 91 added, 37 removed, none moved or resized, 298 nets rerouted; new paths +0.948 / +0.210 ns"
signoff,dei_chan,0.186,0.00,0.033,,0,1482880,75834,8434a41,"release run with the bench of release 1.2: SIGNOFF PASS, 30 passed; mutants 27 / 17"
signoff,dei_top_eco,0.144,0.00,0.085,,0,897589,27343,8434a41,"release run of the ECO's top: SIGNOFF PASS, 32 passed; IR 0.842 mV; 467.8 mW; mutants 29 / 18"
signoff,dei_chan,0.123,0.00,0.055,4,0,1498502,89355,997db84,"release 1.3, 28 spare groups: SIGNOFF PASS with --release, 30 passed; mutants 27 / 17; overflow column: single tracks over the adjusted capacity, none short"
signoff,dei_top,0.221,0.00,0.082,74,0,903299,27269,997db84,"release 1.3, 29 spare groups: SIGNOFF PASS with --release, 31 passed; IR 0.863 mV; 471.1 mW; mutants 30 / 18"
finish,dei_chan,0.100,0.00,0.311,,0,,,5b725d2,"release 1.4's corrections before the early strip release, in the outline of 3,771 sites by 444 rows"
finish,dei_top,-0.004,0.00,0.263,,0,,,fc8cd14,"flat timing: axi_awaddr 0.047 ns short of hold at the fast corner; repair then held the AXI outputs 0.2 ns past the top's mean"
signoff,dei_chan,0.145,0.00,0.050,9,0,1560120,79672,c994525,"release 1.4, whole run with --record: 27 passed, mutants 25 / 18 (all draw one short); IR 1.03 mV; 115.4 mW"
signoff,dei_top,0.154,0.00,0.092,12,0,922600,27746,c994525,"release 1.4, whole run with --record: 28 passed, levels fails on the partition's verdict; IR 2.59 mV; 506.8 mW; mutants 29 / 17"
signoff,dei_chan,0.145,0.00,0.050,9,0,1560120,79672,01c646c,"release 1.4, make signoff in a clean clone: SIGNOFF OPEN, 28 passed, open: mutants 25 / 18; same DEF as c994525"
signoff,dei_top,0.154,0.00,0.092,12,0,922600,27746,01c646c,"release 1.4, make signoff in a clean clone: SIGNOFF OPEN, 29 passed, open: levels; IR 2.59 mV; 506.8 mW; mutants 29 / 17; all 23 own checks passed"
finish,dei_chan,-0.016,-0.02,0.350,,0,,,0ffe117,"release 1.5 RTL: one ECO round left an interpolator gate 0.24 ns slower on its rerouted net; the top read a minimum period 0.016 ns over the clock's from the view"
finish,dei_top,0.099,0.00,0.307,,0,,,845bc74,"two ECO rounds; clock report: core insertion 5.254 ns against 5.1, region tree 13 to 15 levels"
finish,dei_top,0.046,0.00,0.106,,0,,,f20cb16,"tree from sg13g2_buf_8 and sg13g2_buf_16: core insertion 4.331 ns, skew 0.385 ns"
signoff,dei_chan,,,,,,,,f20cb16,"--record run: SIGNOFF FAIL on rtl, 50 registers of the lane decode and lane FIFO differ from the RTL; rewritten in packed vectors"
finish,dei_chan,0.114,0.00,0.112,30,0,1573244,,2dcf238,"the ECO hangs a late SRAM tap one level higher: window bank 2 offset 0.363 -> 0.545 ns"
finish,dei_top,0.024,0.00,0.105,85,0,,,2dcf238,"release 1.5's top layout"
signoff,dei_chan,0.176,0.00,0.058,30,0,1573244,80410,2dcf238,"release 1.5, whole run with --record: SIGNOFF PASS, 29 passed; mutants 28 / 19; IR 0.80 mV; 117.5 mW"
signoff,dei_top,0.040,0.00,0.099,85,0,991880,29544,2dcf238,"release 1.5, whole run with --record: SIGNOFF PASS, 30 passed; mutants 28 / 15; IR 1.01 mV; 517.8 mW"
signoff,dei_chan,0.176,0.00,0.058,30,0,1573244,80410,0ea71ad,"release 1.5, make signoff in a clean clone: SIGNOFF PASS, 29 passed; same DEF as 2dcf238"
signoff,dei_top,0.040,0.00,0.099,85,0,991880,29544,0ea71ad,"release 1.5, make signoff in a clean clone: SIGNOFF PASS, 30 passed; all 24 own checks passed; 75 min"
finish,dei_chan,0.102,0.00,0.114,,0,1779364,,a5e408b,"16-beat input FIFO, two previous strips in flight: full line at 200 cycles of read latency at most 281; utilization 70.3% routed against 61 to 63%, 68.8% placed against 68%; not kept"
finish,dei_top,0.103,0.00,0.111,,0,,,a5e408b,"top on the 16-beat FIFO's partition"
finish,dei_chan,0.109,0.00,0.104,4,0,1571829,,a52994e,"release 1.5's fetch with the lane-side correction; utilization 62.1% routed"
finish,dei_top,-0.304,-9.46,0.106,97,0,,,a52994e,"two ECO rounds, the second repaired 4,535 nets; flat timing -0.137 ns at axi_wdata[12]; sign-off slack +0.083 ns"
finish,dei_top,-0.177,-3.39,0.101,97,0,,,ae7b5ec,"one ECO round at the top; flat timing +0.002 / +0.101 ns; release 1.6's top layout"
signoff,dei_chan,0.164,0.00,0.071,4,0,1571800,80400,ae7b5ec,"release 1.6, whole run with --record: SIGNOFF PASS, 29 passed; mutants 28 / 19; IR 0.74 mV; 117.1 mW"
signoff,dei_top,0.066,0.00,0.079,97,0,1035400,29601,ae7b5ec,"release 1.6, whole run with --record: SIGNOFF PASS, 30 passed; mutants 28 / 15; IR 0.72 mV; 517.6 mW"
signoff,dei_chan,0.164,0.00,0.071,4,0,1571800,80400,913077c,"release 1.6, make signoff in a clean clone: SIGNOFF PASS, 30 passed; same DEF as ae7b5ec"
signoff,dei_top,0.066,0.00,0.079,97,0,1035400,29601,913077c,"release 1.6, make signoff in a clean clone: SIGNOFF PASS, 31 passed; all 24 own checks passed; 75 min"
