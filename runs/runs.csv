run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,utilization_pct,cells,note
sampler-synth-1,1bf8b3f,dcn_sampler,synth,,,,,,4896,,36662,first synthesis; flops came out as RVT DFFHQx4 until other-Vt flops were kept out
sampler-gpl-1,1bf8b3f,dcn_sampler,gpl,-191.5,-37864.1,,2.41,,5605,58.4,,array multipliers; Booth mapping adopted
sampler-place-1,1bf8b3f,dcn_sampler,place,-101.9,-1030.4,-12.3,0.08,,6035,59.1,49869,Booth netlist; scan enable buffered for repair; hold-buffer strips removed after global placement
top-synth-1,8c22ea0,dcn_top,synth,,,,,,4750,,37216,2.3 times the estimate of 16000 cells
top-place-1,8c22ea0,dcn_top,place,-130.7,-976.1,-11.8,,,5673,72.5,41973,partition views from its global placement; top placed for timing only
sampler-place-2,57ed262,dcn_sampler,place,-13.6,-108.8,-12.3,0.24,,5697,55.9,45856,RTL weights over stages 1 and 2 and carry-save stage 6; inside the placed target
top-place-2,16f0cd5,dcn_top,place,-154.4,-3947.0,-13.0,,,5769,72.6,42980,"views from the placed partition; RTL paths in reset gating, offset head, partial adder and requantizer"
sampler-place-3,16f0cd5,dcn_sampler,place,-13.6,-189.6,-12.3,0.30,,5915,57.8,48830,rerun on later RTL; the top views come from it (recorded in sampler-place-2)
sampler-cts-1,f81f4dd,dcn_sampler,cts,-136.5,,-259.7,,,6143,59.9,50449,"banks taken off the tree and hung on the nearest register leaf: 306 ps skew; banks kept on the tree instead (122 ps skew, setup -140.9, hold -76.5)"
sampler-cts-2,f81f4dd,dcn_sampler,cts_repair,-105.7,-2622.9,6.5,,,,62.0,54368,repair on sampler-place-1; hold met with about 3500 buffers on chain QN to SI joins
sampler-cts-3,f81f4dd,dcn_sampler,cts_repair,-55.2,-274.4,8.8,,,6303,60.4,52655,repair on sampler-place-2; tree skew about 150 ps between gated subtrees
sampler-route-1,f81f4dd,dcn_sampler,groute,-53.0,-1007.3,5.6,0,,6322,60.5,52808,no overflow; stopped before detailed routing by the -30 ps floor
top-cts-0,f81f4dd,dcn_top,cts,,,,,,,72.5,,trial top placement; partition views from placement gave 3.4 ns insertion and 627 delay buffers; stitch by clock root cut lockups 126 to 35
sampler-route-2,f81f4dd,dcn_sampler,droute,-53.0,-1007.3,5.6,0,,6322,60.5,52808,"global route repeated, identical; detailed route stopped by DRT-0255 at the east bank pins, 6 nm off the M4 tracks; probe with pins on track passed"
sampler-place-4,c257541,dcn_sampler,place,-24.6,-262.7,-12.2,,,5915,57.8,48858,memory pins on M4 tracks (stacks 6 nm north); within the placed target
top-place-3,f106a31,dcn_top,place,-67.0,-111.1,-11.7,,,5595,72.4,39678,fixed RTL paths pass; 4 endpoints left on the memory access read lane across the die
top-place-4,bb5be09,dcn_top,place,-34.3,-164.8,-11.8,,,5598,72.5,39198,access word registered; inside the placed target; 8 endpoints left (offset head position counter)
sampler-cts-4,c257541,dcn_sampler,cts_repair,-21.9,-42.5,4.0,,,6309,60.4,52924,tree and repair on sampler-place-4 (pins on track); insertion 320.2 ps
sampler-route-3,c257541,dcn_sampler,groute,-26.8,-946.3,5.1,0,,6334,60.6,53107,no overflow; detailed route first pass without DRT-0255 at the bank pins; later passes not finished
sampler-route-4,21002fa,dcn_sampler,route,-16.9,-53.9,0.9,0,6,6335,60.6,53128,"stitch, tree, repair and global route again from sampler-place-4; detailed route 64 passes, 6 M4 spacing violations at abutted bank pins; figures on extracted wire"
sampler-eco-1,21002fa,dcn_sampler,eco,,,,,,,,,"ECO on the routed database stopped in setup repair with RSZ-0074 in six variants (one crash); the final stage took the routed database"
top-cts-1,21002fa,dcn_top,cts_repair,-173.5,-6823.1,-128.5,,,6371,73.2,47582,"partition views from its tree stage (not the routed views); 700 ps insertion, top registers spread 555 to 984 ps; hold repair stopped (RSZ-0064)"
top-groute-1,21002fa,dcn_top,groute,,,,19,,,,,"global route 2 h 3 min, 19 overflowed edges in the channel between partitions 1 and 2 above the south band; repair stopped unfinished"
signoff-sampler-1,fb73602,dcn_sampler,signoff,-16.9,-53.9,0.9,,6,6335,60.6,53128,"whole run, both modes, SS TT FF: 24 pass; slack, routing, clocks (slew 132.1 ps at TT, port skew 47.3 ps) and record fail; IR 0.21%, 57.9 mW"
top-cts-2,278e63c,dcn_top,cts_repair,-140.4,-5814.8,-125.0,,,6360,73.2,47470,"routed partition views (262 ps at SS); 655 ps insertion, 260 ps skew; hold repair stopped (RSZ-0064)"
sampler-place-5,4114778,dcn_sampler,groute,-19.4,-442.6,7.3,0,,6337,60.6,53098,"banks 0.48 um apart in each stack; placed -17.8 ps, tree repair -9.6 ps; detailed route not finished"
top-place-5,cc34523,dcn_top,cts_repair,-151.4,-3567.9,-11.8,,,6483,73.3,49160,"partitions 1.2 um west; placed -25.6 ps with 5 endpoints; after the tree lockup latches and out_ready hold setup; global route running"
top-cts-3,7e63cce,dcn_top,cts_repair,-123.2,-3200.6,-104.1,,,6357,73.2,47413,"buffer chains ahead of the partition clock pins (7 buffers); hold repair stopped by RSZ-0064 after 432 buffers; lockups and out_ready still worst"
top-groute-3,d1a7881,dcn_top,groute,,,,20256,,,,,"10 passes only (cap since removed), clock non-default rules off; overflow on M2 and M4 in the north band and over partitions 2 and 3; stopped before repair"
sampler-route-5,4114778,dcn_sampler,route,-5.6,-10.3,5.0,0,0,6337,60.6,53098,"banks 0.48 um apart: 0 router violations in 60 min; 2 endpoints at SS"
sampler-eco-2,bc79052,dcn_sampler,eco,,,,,,,,,"two-round ECO: 23 far clock pins, 5 moved, 11 clock buffers; round-one detailed route stopped with DRT-1231 on a neighbour pin"
sampler-eco-3,bc79052,dcn_sampler,eco,,,,,,,,,"neighbour nets rerouted too (354 nets); round-one detailed route stopped again with DRT-1231 on the same pin; final made from the routed database"
signoff-sampler-2,bc79052,dcn_sampler,signoff,-5.6,-10.3,5.0,,0,6337,60.6,53098,"whole run, both modes, SS TT FF: 23 pass; three stale open rows fail, electrical new (data slew 13 to 25 pins); pending updated"
signoff-sampler-3,bc79052,dcn_sampler,signoff,-5.6,-10.3,5.0,,0,6337,60.6,53098,"SIGNOFF OPEN: 24 pass; slack (-5.6 ps), clocks (slew 144.7 ps at TT, 22 pins) and electrical (data slew) open; IR 0.30%, 58.0 mW"
top-groute-4,d1a7881,dcn_top,groute,-4422,,,34,,,,,"50 passes: 34 overflowed edges at the north mouth of the channel between partitions 2 and 3; -4,422 ps on global-route wire; repair stopped with GRT-0229"
top-cts-4,5fe2d5e,dcn_top,cts_repair,-107.2,-1752.6,-24.9,,,6529,73.4,49756,"trial by hand: clock gates moved or delayed to the ungated mean (branches within -14 to +25 ps); hold repair completes (5,560 buffers); adopted"
top-groute-5,252942e,dcn_top,groute,-527.2,-56697.5,,0,,,,,"trial by hand: partition abstract without its M6 obstruction; 0 overflow after 28 passes, demand 1.26 M against 1.67 M; no repair"
sampler-eco-4,a969b9e,dcn_sampler,eco,,,,,323,,,,"DRT-1231 retry passes; round one leaves 323 router violations (spacing to VDD/VSS on M1/M2); round two running when recorded"
sampler-place-6,f2bb147,dcn_sampler,cts_repair,-0.8,-0.8,8.4,,,6304,60.4,52917,"signals and clock on M2-M5; tree repair -0.8 ps; global route running when recorded"
top-place-6,d468a3b,dcn_top,place,-0.6,-0.6,-11.8,,,5645,72.5,39796,"tail gate without out_ready, lockup false path, M6-open abstract of sampler-place-6; one endpoint (guide_valid)"
sampler-route-6,f2bb147,dcn_sampler,route,-8.0,-31.7,-0.4,0,0,6325,60.5,53081,"M2-M5: global route 0 overflow at -21.7 ps; detailed route 44 min, 0 violations; views insertion SS 269.3 ps; final and views from the routed database"
sampler-eco-5,aa57593,dcn_sampler,eco,,,,,305,,,,"on sampler-route-6 (M2-M5, layers consistent): round clock moves 19 far clock sinks (2 to a nearer leaf, 9 new buffers), 312 nets rerouted; detailed route 940 then 309 and 305 violations; stopped to free the threads for the top; final from the routed database"
top-cts-5,aa57593,dcn_top,cts_repair,-80.7,-1853.1,7.1,,,6694,73.5,51880,"partition pins by one-buffer rounds (within -0.4 to +13.7 ps of target); gated branches -8 to +15 ps; hold met at SS and FF"
top-groute-6,aa57593,dcn_top,groute,-472.9,-60614.0,-328.5,0,,,,,"on top-cts-5: 0 overflow after 50 passes (45 min); setup repair of 169 endpoints took 55 min to -226.0 ps; hold then -328.5 ps on 1,921 endpoints; stopped, no database"
signoff-sampler-4,f2bb147,dcn_sampler,signoff,-8.0,-31.7,-0.4,,0,6325,60.5,53081,"sampler-route-6 without ECO, both modes, SS TT FF: 24 pass; slack (setup -8.0 ps, 7 endpoints; hold -0.4 ps at FF, 1), clocks (slew 137.1 ps at TT, 22 pins) and six stale electrical rows"
top-groute-7,4367b8f,dcn_top,groute,,,,16,,,,,"30 passes in 26 min, 16 overflowed edges; GRT-wire clock latency 354 to 1,023 ps at the registers; repair_design made no repair in 50 min (each repeater re-runs the maze passes), stopped; no database"
signoff-sampler-5,59f85e1,dcn_sampler,signoff,-5.8,-25.0,4.2,,0,6325,60.5,53081,"threshold-voltage ECO (3 swaps); SIGNOFF OPEN, 25 pass; setup -5.8 ps (7 endpoints) and clock slew 137.1 ps (22 pins) open; port skew 26.3 ps, IR 0.30%, 57.9 mW"
top-groute-8,59f85e1,dcn_top,groute,,,,,,,,,"30 passes, no repair: the stage still legalised (1% of wire length moved) and the router rerouted 15,708 nets incrementally for over 45 min; stopped; the stage now skips both when it makes no repair"
top-groute-9,3ac281f,dcn_top,groute,-436.4,-115158.4,-192.6,16,,6694,73.5,51880,"30 passes, no repair, no legalisation: 16 overflowed edges; on its wire hold -182.7/-192.6 ps (partial adder split-gate branch: 198 ps into its first delay buffer, 119 ps on a last clock wire), setup -436.4 ps (pass select through hold buffers); detailed route started"
top-route-1,3ac281f,dcn_top,route,,,,,21608,,,,"on top-groute-9, 8 threads: 21,608 violations after the first pass (35 min); second pass running at the end of the session, no database"
top-groute-10,8a7f5aa,dcn_top,groute,-262.0,-37621.1,-91.9,0,,6485,73.3,48804,"trial by hand: clock gates split by place (12 gates, 2 to 5 groups) ahead of the tree, M6-obstructed views; register clock at SS 707 to 865 ps (5th to 95th percentile) against 704 to 889; tree repair left hold at -60.9 ps (FF)"
top-route-2,8a7f5aa,dcn_top,route,-391.2,-96956.7,-177.1,16,1,6694,73.5,51880,"on top-groute-9, 8 threads, 1 h 45 min: 21,608 violations after pass 0, 1 left (M4 spacing at an offset weight SRAM pin where two SRAMs abut); final database and GDS made from it; 445 slew misses on routed wire, worst the single TIELO net (10.1 ns)"
signoff-top-1,088eb3f,dcn_top,signoff,-391.2,-96956.7,-177.1,,1,6694,73.5,51880,"whole run, both modes, SS TT FF, on top-route-2: SIGNOFF FAIL, 20 pass; equiv and rtl (partition scan inputs; 464 registers against the RTL), structure (lockups unlisted), routing (1 marker), ir 3.01%, slack, clocks, electrical; 77 min"
top-groute-11,088eb3f,dcn_top,groute,-347.7,-80802.0,-91.7,4,,6454,73.3,48379,"gate stage (12 gates split) and current partition views (M6 open); tree repair -90.2 ps, hold met; register clock at SS 702 to 853 ps (5th to 95th percentile); worst setup a hold buffer driving a long SRAM write-data wire"
top-route-3,088eb3f,dcn_top,route,-208.2,-76721.1,-81.8,4,1,6454,73.3,48379,"on top-groute-11, 8 threads, 1 h 33 min: 19,368 violations after pass 0, 1 left (the SRAM abutment marker of top-route-2); final database and GDS; 461 slew misses"
signoff-top-2,0be7dbd,dcn_top,signoff,-208.2,-77530,-56.2,4,1,6454,73.3,48379,"whole run, both modes, SS TT FF, on top-route-3 (flow 088eb3f): SIGNOFF FAIL, 22 pass; failed only on the stale pulse-width pending row (since removed); open rtl, routing, ir, clocks (slew 116.4 ps), electrical, slack; 77 min"
top-cts-6,5823f9c,dcn_top,cts_repair,-47.3,-222.4,7.7,,,6393,73.2,47160,"by hand on the gate database of top-route-3 with the far-sink mend's root mended in a scratch copy; tree stage: clk port registers -19.8 to +14.7 ps of the mean at SS (-35.6 to +84.3 ps at 036b771), 10 of 5,331 registers beyond 45.5 ps (996), 175 buffers ahead of leaves; after repair hold +7.7/+5.0 ps, port registers -19.3 to +16.8 ps; the shared mend as committed moves ten cfg_clk registers onto clk leaves"
top-shift-reset-1,9a4ff62,dcn_top,signoff,,,-44.4,,,6454,73.3,48379,"shift mode at SS on top-route-3 by hand: resets held at 0, the cfg_rst_n synchronizer's removal miss (-118.1 ps) is no longer checked; worst shift hold -44.4 ps (scan_in[7] into conv_data[405]) unchanged"
top-groute-12,036b771,dcn_top,groute,-68.0,-2911.7,-91.7,4,,,,,"trial by hand of the first top repair stage on the old outline's global route read back from its database: 84 long-wire hold buffers out, repair_design (291 buffers) -153.3 ps, setup repair to -68.0 ps after 981 moves, then GRT-0228 (edge usage 65535): the router cannot update a global route read from the database; no database"
top-groute-13,036b771,dcn_top,groute,-51.2,-4158.5,-91.7,4,,,,,"trial by hand of the top repair stage routing in its own session (old outline, tree repair database): pin access 7.8 min, global route 23.4 min (4 overflowed edges, -347.7 ps), repair_design 3.8 min (-167.1 ps), setup repair -51.5 ps after 190 moves and -51.2 ps after 740 (16 min, -repair_tns 100); stopped at 52 min, no database; pin access dropped and setup repair cut to the worst fifth"
top-groute-14,c982585,dcn_top,groute,-169.7,,7.0,4,,,,63182,"trial by hand of the capture-pin hold passes on the old outline's global route read back (repair_design only, no setup repair): stale path list stopped the session twice (signals 6, 11), then each insert_buffer ran the global router over the grid; with pads estimated from placement while inserted, hold -91.7 to +7.0 ps in 2 min, 3,805 pads on 1,431 endpoints, setup unchanged"
top-eco-1,c982585,dcn_top,eco,-3.9,-7.6,5.0,,,,,62632,"trial by hand on the routed database of top-route-3 with its SPEF: slew 461 pins, repair_design 143 buffers; setup -208.2 to -3.9 ps by 467 resizes (277 flavour swaps), every buffering move RSZ-0075; hold -81.8 to +5.0 ps with 3,394 capture pads; reroute of 23,996 nets (18,566 beside changed cells) used 18 GB and was killed by the out-of-memory killer at 30% of the first pass; no database. Figures before extraction"
top-groute-15,3fba048,dcn_top,groute,-151.7,-24302.0,-83.7,0,,,,,"trial by hand of the top repair stage without pin access (old outline, tree repair database): global route 14.0 min, no overflow after 24 passes, -303.5 ps, 400 slew misses; repair_design 10.1 min and setup moves at 20 a minute, every incremental update in the router's passes against overflow (stack samples); stopped at 26.5 min, no database; incremental updates now run no pass"
top-groute-16,3fba048,dcn_top,groute,,,,0,,,,,"trial by hand: router pass count set to 0 after the full route (16.6 min, no overflow, -303.5 ps); repair_design still in the router's passes after 5 min (stack samples): the count reaches the routing core only when it sets up its grid; stopped, no database; changed nets now timed on a placement estimate and routed once at the end"
top-groute-17,3d87eaa,dcn_top,groute,-232.7,-82881.9,-8.1,1,,,,50021,"trial by hand: changed nets timed on a placement estimate and routed once at the end; repair quick (repair_design 25 s, setup 4 min, stage 20.4 min) but on the route setup -232.7 ps against -74.1 in session, 293 slew misses of 400, 1 overflowed edge; not kept"
sampler-route-7,036b771,dcn_sampler,route,-20.0,-74.6,-9.8,0,0,6350,60.7,53361,"2:1 outline (79.802 x 192.510 um): 52 far clock sinks mended in the tree stage; tree repair -17.4 ps, global route 0 overflow at -24.5 ps, detailed route 66 min, 0 violations"
sampler-eco-6,ad4565d,dcn_sampler,eco,,,,,,,,,"two-round ECO on sampler-route-7: no far clock sink left; timing round met setup (+0.003 ps) and hold (+5.0 ps) before the reroute with 25 resizes and 15 hold buffers, but the global router rerouted only 32 of the 1,430 unwired nets and the detailed route read 808,867 violations at 60%; stopped"
sampler-eco-vt-2,ad4565d,dcn_sampler,eco_vt,-9.8,-59.1,-1.8,,0,6350,60.7,53361,"threshold-voltage ECO on sampler-route-7 (10 setup swaps, 8 hold swaps, no wire changed); final database and views made from it"
top-place-8,3346737,dcn_top,place,-9.9,-24.9,-12.1,,,5685,71.8,40435,"RTL with the strip split and packed registers on the 2:1 outline (457.38 x 228.69 um)"
top-cts-7,3cefafc,dcn_top,cts_repair,-158.9,-2580.5,7.4,,,6536,72.6,48838,"top tree stage of 5823f9c, far sinks keyed by port, scan_out gates; 210 far sinks; insertion 747.4 ps; worst the reset port's maximum delay counted from the mean-arrival register's clock (SDC fixed in 42aa646), then guide_valid into the offset head at -146.0 ps"
top-place-9,42aa646,dcn_top,place,-44.7,-223.0,-12.0,,,5698,71.8,40546,"the same RTL placed again after the reset-port SDC change; not used by top-route-4"
signoff-sampler-6,821ead4,dcn_sampler,signoff,-9.8,-59.1,-1.8,,0,6350,60.7,53361,"whole run, both modes, SS TT FF, on sampler-eco-vt-2: SIGNOFF FAIL, 26 pass; slack (setup -9.8 ps, hold -1.8 ps at FF), clocks (port skew 97.0 ps on part_valid, slew 60.43 ps on 1 pin) and record (wire length) fail; IR 0.23%, 58.1 mW"
top-route-4,42aa646,dcn_top,groute,-134.5,-14794.5,-68.8,,,,,60266,"global route with repair in one session on top-cts-7: route 20 min at -166.1 ps, repair_design made setup worse (-234.5 ps), setup repair reached -134.5 ps after 284 moves and the router stopped with GRT-0228; no database"
top-groute-18,42aa646,dcn_top,groute,-198.6,-26194.5,-22.6,0,,6536,72.6,48838,"shared global route stage without repair on top-cts-7 (30 passes, clock rules off): 0 overflow; hold -14.8 ps at SS and -22.6 ps at FF on its wire; detailed route started from it (run top-route-5)"
top-route-5,55f4fd3,dcn_top,route,-196.4,-42169.5,-44.3,0,0,6536,72.6,48838,"detailed route by hand on top-groute-18, 8 threads, 1 h 21 min: 18,933 violations after pass 0, then 0; SRAM abutment marker gone; hold -35.3 ps at FF; 534 slew misses; final and GDS from it"
sampler-kit-eco-1,201b5db,dcn_sampler,eco,-16.8,-71.5,5.7,,258,6326.3,60.5,53083,"kit-update ECO round on a copy of signoff-sampler-5's database, updated kit (-15.3 ps before): 6 registers upsized, 91 pin swaps, 418 nets rerouted; router cut at 2 passes with 258 markers, 227 of them clock nets rerouted under their double-spacing rule beside the rails"
sampler-kit-eco-2,201b5db,dcn_sampler,eco,-12.8,-23.5,5.7,,0,6326.7,60.5,53083,"clock network held, no pin swaps, clock non-default rules off: 91 nets rerouted, 0 violations after 4 passes in 38 min; worst an XNOR chain into u_interpolator.sample_s6[7]"
sampler-kit-eco-3,201b5db,dcn_sampler,eco,-13.7,-27.7,5.7,,0,6327.0,60.5,53083,"second round on sampler-kit-eco-2, registers free: repair to -12.4 ps, 25 nets rerouted, 0 violations, but -13.7 ps extracted; one round made the default"
sampler-kit-eco-4,a6c8023,dcn_sampler,eco,-12.5,-23.3,5.7,,0,6326.7,60.5,53083,"make sampler-eco-kit end to end on the copy: 63 flavour swaps, 37 upsized, 2 hold buffers, 92 nets rerouted, 0 violations; abstract equal to the frozen one; views insertion 274.8 ps at SS; 48 min"
sampler-kit-eco-5,3a4be1f,dcn_sampler,eco,-25.1,-120.2,-3.5,,0,6371.5,60.9,53624,"round 1 on the frozen partition (signoff-sampler-6), updated kit (-18.7 ps, -8.6 ps hold before): all 17 far-sink clock buffers moved up a level, 263 cells added, 593 nets rerouted, 0 violations; the gated ones cost the accumulator its margin, so only ungated ones move since"
sampler-kit-eco-6,3a4be1f,dcn_sampler,eco,-11.4,-31.9,5.3,,0,6373.5,60.9,53649,"two rounds on the frozen partition (signoff-sampler-6), updated kit (-18.7 ps setup, -8.6 ps hold at FF before): 11 far-sink clock buffers moved, 288 cells added, 25 resized, 177 threshold-voltage swaps, 639 nets rerouted, 0 violations; abstract unchanged; views insertion 278.7 ps at SS; 50 min"
top-kit-eco-2,3a4be1f,dcn_top,eco,-257.9,-68733.4,-34.5,,,,,48838,"round 1 on top-route-5 with the partition views of sampler-kit-eco-6, updated kit: figures before the round; 7 far clock buffers moved, 1174 cells added, 2826 nets to route; detailed route refused with DRT-0222 on two cfg_clk leaves left with their driver alone"
signoff-top-3,3a4be1f,dcn_top,signoff,-196.4,-42170,-50.0,,0,6536.4,,48838,"whole run, both modes, SS TT FF, on top-route-5: SIGNOFF FAIL, 23 pass; rtl and M4 rows cleared (removed); open setup, hold, clock slew 100.2 ps, port skew 54.2 ps; data slew 513 pins and 2 capacitance pins; levels (partition FAIL) and record fail; IR passes; 296.8 mW"
sampler-kit-eco-7,af765dd,dcn_sampler,eco,-7.1,-15.0,-0.9,,0,6373.9,60.9,53654,"round 3 (clock tuning) on sampler-kit-eco-6: 9 far-sink buffers to the middle of their wire, 5 delay buffers ahead of 6 interpolator registers, 21 nets rerouted, 0 violations; left sample_s6[6] -5.5 ps and a new tap_decode miss from the spread (-7.1 ps, hold -0.9 ps)"
signoff-sampler-eco-3,af765dd,dcn_sampler,signoff,-7.1,-15.0,-0.9,,0,6373.9,,53654,"dcn_sampler_eco.toml on sampler-kit-eco-7, updated kit, --record: SIGNOFF FAIL, 28 pass, only slack fails (setup -7.1 ps on 5, hold -0.9 ps at FF on 2); clocks and frozen pass; 58.5 mW"
signoff-sampler-eco-2,3a4be1f,dcn_sampler,signoff,-11.4,-31.9,5.3,,0,6373.5,,53649,"dcn_sampler_eco.toml on sampler-kit-eco-6: SIGNOFF FAIL, 27 pass; slack (setup -11.4 ps), clocks (slew 108.22 ps on 7 pins behind the far buffers moved up a level) and record (no figures yet) fail; port skew, hold and frozen pass"
own-checks-1,ef12922,both,own checks,-196.4,,-59.3,,,,,,"make own-checks on signoff-top-3 and signoff-sampler-6: all pass but flat timing (setup -196.4 ps, hold -59.3/-35.3 ps, as the top); four-state now 0 unknown, IR sum 1.91%, scan shift 0 wrong bits, accumulate loop +33.4 ps"
sampler-kit-eco-8,5c4d5ba,dcn_sampler,eco,-5.4,-7.8,4.9,,0,6375.0,60.9,53670,"round 4 (repair) on sampler-kit-eco-7: 16 hold buffers, 1 threshold-voltage swap, 32 nets rerouted, 0 violations; setup -5.4 ps on 4 endpoints (sample_s6[6]), hold met; views insertion 277.5 ps at SS"
top-kit-eco-3,1b48bfa,dcn_top,eco,-139.0,-9445.9,5.0,,18810,,,,"round 1 on top-route-5 with the partition views of sampler-kit-eco-6: in-session repair to -139.0 ps on 26 endpoints (estimate), 929 hold buffers, 1,167 cells added, 2,813 nets to route; detailed route stopped twice with DRT-1231 (after passes 1 and 3, 18,810 violations after pass 2) and was stopped after 2 h 15 min"
signoff-sampler-eco-4,5c4d5ba,dcn_sampler,signoff,-5.4,-7.8,4.9,,0,6375.0,,53670,"dcn_sampler_eco.toml on sampler-kit-eco-8, updated kit, --record: SIGNOFF FAIL, 28 pass, only setup at SS fails (-5.4 ps on 4 endpoints); clocks, frozen, DRC, LVS, IR 0.24% pass; 58.5 mW"
sampler-kit-eco-9,f7b2ae7,dcn_sampler,eco,-15.6,-45.2,-8.9,,0,6376.0,60.9,53683,"round 5 trial on sampler-kit-eco-8 (scratch build): 7 launch registers moved one clock buffer up, 13 hold buffers, 0 router violations; session estimate +1.1 ps, extracted -15.6 ps (the upper clock net, routed again, slowed its leaves); round 6 stopped, round reverted at e6b64a3"
top-kit-eco-4,25adbca,dcn_top,eco,-198.6,-16831.4,-19.2,,0,6641.0,72.7,50006,"round 1 on top-route-5 with the partition views of sampler-kit-eco-8, every net routed again: 930 hold buffers, 1,168 cells added, 0 router violations after 6 passes (1 h 20 min); extracted setup -198.6 ps (core reset into the partitions), hold -19.2/-7.9 ps, 373 slew misses; database removed after a Tcl error from a script edited during the run"
top-kit-eco-5,25adbca,dcn_top,eco,-198.6,-16831.4,-19.2,,0,6641.0,72.7,50006,"repeat of top-kit-eco-4 from a checkout of its own, the same figures: round 1 on top-route-5 with the partition views of sampler-kit-eco-8, every net routed again, 0 router violations; final database and GDS; setup -198.6 ps, hold -19.2/-7.9 ps, 373 slew misses"
signoff-top-eco-1,954b537,dcn_top,signoff,-198.6,-16980,-18.4,,0,6641.0,,50006,"dcn_top_eco.toml on top-kit-eco-5, updated kit, --record: SIGNOFF FAIL, 24 pass; slack (setup -198.6 ps on 412 endpoints, hold -7.9 ps FF, -18.4 ps shift FF), clocks (slew 268.9 ps on 62 pins, port skew 60.4 ps), electrical (362 slew pins), levels fail; ir and crossings failed on a stale configuration and passed on the same database at d43d622 (IR 1.67%); frozen, DRC, LVS pass"
own-checks-eco-1,0566a66,both,own checks,-269.1,,-24.0,,,,,,"make own-checks-eco on signoff-top-eco-1 and signoff-sampler-eco-4: all pass but flat timing (setup -269.1 ps flat on the core reset into u_sampler_0/rst_s0, -198.6 ps at the top alone) and the IR sum (no figure in the main run's report; 1.91% by hand on the ir-only rerun); four-state, scan shift, accumulate loop (+28.5 ps), banned cells, SLVT pass"
top-kit-eco-6,08390aa,dcn_top,eco,,,,,,,,,"two starts of the top's round 2 without a database: the first (e1bb97d) stopped with a Tcl error when delay_capture_clocks met a macro pin; the second was ended by the kernel for memory in its detailed route, with two partition trial rounds beside it"
top-kit-eco-7,08390aa,dcn_top,eco,-148.5,-17344.3,-36.8,,0,6704.8,72.8,50650,"round 2 on round 1: 14 inputs past hold buffers, 6 far-sink clock buffers to mid-wire, 64 one-buffer capture delays, 217 repeaters, every net routed again, 0 router violations; setup -198.6 to -148.5 ps, slew misses 373 to 231, hold at FF -7.9 to -36.8 ps on cfg_clk registers behind the tuned tree"
sampler-kit-eco-10,4ca816c,dcn_sampler,eco,0.8,0.0,5.0,,0,6375.3,60.9,53672,"rounds 5 to 7 on round 4: two sample_s6 registers pulled halfway toward their input's driver with their strongest SLVT drive (-5.4 to -1.0 ps), a repair round that changed nothing, and cts_far_buf_6 from BUFx12 L to R for tap_sum_signed[17]; 0 router violations"
signoff-sampler-eco-5,f396686,dcn_sampler,signoff,0.8,0,5.0,,0,6375.3,,53672,"dcn_sampler_eco.toml on sampler-kit-eco-10, --record: SIGNOFF FAIL, 28 pass; slack fails only on the pending row of the closed setup item"
signoff-sampler-eco-6,f396686,dcn_sampler,signoff,0.8,0,5.0,,0,6375.3,,53672,"dcn_sampler_eco.toml on sampler-kit-eco-10 with the closed pending row removed, --record: SIGNOFF PASS, 29 pass; clock slew 56.0 ps, port skew 29.0 ps, IR 0.24%, 58.54 mW"
signoff-top-eco-2,f396686,dcn_top,signoff,-148.5,-16190,-53.7,,0,6704.8,,50650,"dcn_top_eco.toml on top-kit-eco-7 with the partition of sampler-kit-eco-10, --record: SIGNOFF FAIL, 24 pass (27 with power, ir and levels run again after the partition's run emptied their input); slack fails (setup -148.5 ps, hold -36.8 ps FF, -53.7 ps shift FF), clocks open (slew 84.8 ps, port skew 58.9 ps), electrical open (225 slew pins); IR 1.67%, DRC, LVS pass"
top-kit-eco-8,76a99eb,dcn_top,eco,-710.3,-36829.6,-156.3,,0,6913.8,73.0,52143,"round 3 (first version) on round 2: 342 stronger path registers, 28 stronger clock-net drivers, 508 capture-clock delay buffers on 208 registers, 506 buffers for slow loads, 459 hold buffers; 0 router violations; failed: the clock-driver step moved arrivals and hold repair put a BUFx2 85 um from its driver (-710.3 ps)"
top-kit-eco-9,c0c41e7,dcn_top,eco,-140.4,-3213.7,-19.5,,0,6909.6,73.0,52121,"round 3 on round 2: 342 stronger path registers, 526 capture-clock delay buffers on 198 registers with 17 hold-leg buffers, 33 repeaters, 505 buffers for slow loads, 414 hold buffers; 0 router violations; setup -148.5 to -140.4 ps and TNS 17.3 to 3.2 ns, hold FF -36.8 to -17.1 ps (SS -19.5 ps on a scan input), slew misses 231 to 105; worst now hold buffers on long write-data wires"
signoff-top-eco-3,df51d5b,dcn_top,signoff,-140.4,-3385,-27.3,,0,6909.6,,52121,"dcn_top_eco.toml on top-kit-eco-9 with the partition of sampler-kit-eco-10, -j 12, --record: SIGNOFF OPEN, 27 pass; slack, clocks and electrical open under their pending rows (setup -140.4 ps on 147 endpoints, hold -13.7 ps FF and -27.3 ps shift FF, clock slew 88.8 ps on 46 pins, port skew 56.8 ps, 105 slew pins); DRC, LVS, IR 1.67%, power 300.51 mW pass"
own-checks-eco-3,92fff81,both,own checks,-151.2,,-22.7,,,,,,"make own-checks-eco on signoff-top-eco-3 and signoff-sampler-eco-6: all pass but flat timing (-151.2 ps flat on the core reset into u_sampler_0/rst_s0, -200.1 ps before round 3); IR sum 1.91% passes"
top-kit-eco-10,8cbdfad,dcn_top,eco,-121.0,-1263.4,-1.1,,1,6923.6,73.0,52285,"round 4 on round 3: 15 hold buffers gathered at their loads (9 before repair with less than 20 ps of setup slack after them, 6 of its own), repair (37 slew buffers, 114 resized, 127 hold buffers); 1 router violation (M3 spacing to weight macro 0); setup -140.4 to -121.0 ps and TNS 3.2 to 1.3 ns, hold SS +7.3 ps and FF -1.1 ps, slew misses 105 to 43; worst now the partial adder's XOR chain into low_carry[3]"
top-kit-eco-11,8e71c04,dcn_top,eco,-151.0,-2370.2,-32.4,,0,6926.4,73.0,52319,"round 5 on round 4 (failed, no final stage): 8 clock buffers moved toward sinks with slow edges and 3 clock delay buffers to BUFx6f, then repair; 0 router violations; round extraction setup -121.0 to -151.0 ps and hold SS +7.3 to -32.4 ps (1.9 ns in all) on the partial adder capture registers behind a moved buffer; round 4 stays the database"
signoff-top-eco-4,8e71c04,dcn_top,signoff,-121.0,-1357,-20.9,,0,6923.6,,52285,"dcn_top_eco.toml on top-kit-eco-10 with the partition of sampler-kit-eco-10, -j 5, --record: SIGNOFF FAIL, 26 pass; slack failed on three hold rows with nothing left under them (removed after) and routing on one M3 spacing between feat_beat[106] and weight macro 0 (listed after); setup -121.0 ps on 45 endpoints, hold met at SS and TT, -1.1 ps FF, -20.9 ps shift FF, clock slew 88.3 ps on 51 pins, port skew 58.2 ps, 43 slew pins; DRC, LVS, IR 1.67%, power 300.50 mW pass"
own-checks-eco-4,8e71c04,both,own checks,-121.0,,-1.1,,,,,,"make own-checks-eco on signoff-top-eco-4 and signoff-sampler-eco-6: all pass but flat timing (-121.0 ps flat at SS, the same as the top alone; -151.2 ps after round 3); IR sum 1.91% passes"
top-kit-eco-12,d53a50f,dcn_top,eco,-111.8,-654.4,0.1,,0,6969.0,73.0,52667,"round 5 on round 4: 22 clock buffers to a faster flavour of the same layout (launch registers of failing paths, late port registers, slow clock nets), 14 registers upgraded, 4 repeaters, 138 slew buffers, hold repair with the AXI inputs' shift-mode margin (287 hold buffers); 0 router violations; setup -121.0 to -111.8 ps and TNS 1.3 to 0.65 ns, hold SS +5.1 ps and FF +0.1 ps, slew misses 43 to 38; two paths worse through slew buffers that legalisation put beside their loads (write data into weight macro 3 +63.3 to -81.6 ps)"
signoff-top-eco-5,d53a50f,dcn_top,signoff,-111.8,-680,0.06,,0,6969.0,,52667,"dcn_top_eco.toml on top-kit-eco-12 with the partition of sampler-kit-eco-10, -j 12, --record: SIGNOFF FAIL, 26 pass; slack, clocks and routing failed on five pending rows with nothing left under them (hold func FF, hold shift TT and FF, port skew SS, the M3 spacing; removed after); setup -111.8 ps on 24 endpoints (0.68 ns), hold met in both modes at SS, TT and FF (+0.06 ps at FF), clock slew 86.7 ps on 59 pins, port skew 40.3/48.1/51.5 ps, 37 slew pins; DRC, LVS, IR 1.67%, power 300.59 mW pass"
own-checks-eco-5,d53a50f,both,own checks,-111.8,,0.1,,,,,,"make own-checks-eco on signoff-top-eco-5 and signoff-sampler-eco-6: all pass but flat timing at SS (-111.8 ps flat, the same as the top alone; -121.0 ps after round 4); flat hold +3.1 ps SS and +0.1 ps FF, flat timing at FF passes; IR sum 1.91% passes"
signoff-sampler-7,78a5d63,dcn_sampler,signoff,-49.3,-305.6,-0.9,,0,6352.2,60.8,53317,"whole run, both modes, SS TT FF, -j 3, on the partition that a clean make built (route 0 violations, threshold-voltage ECO 5+5 swaps): SIGNOFF FAIL, 26 pass; slack open (setup -49.3 ps on 25 endpoints, hold -0.9 ps at FF), clocks fail (port skew 110.2 ps; the clock slew rows had nothing under them), record fails (setup moved from -5.8 ps); IR 0.22%, power 58.26 mW; not the database of signoff-sampler-6"
top-rebuild-1,45ca3c4,dcn_top,groute_repair,-249.1,-8607.2,-55.5,2,,6804.2,,51222,"clean make of the frozen top on the RTL with the reset carries: placed +2.3 ps, tree repair -79.6 ps (guide_valid into the offset head's position registers), global route 2 overflowed edges, repair to -98.5 ps setup and -10.2 ps hold, then -249.1 ps and -55.5 ps FF after legalisation and reroute; the route stage stopped at its -150 ps floor"
top-groute-19,45ca3c4,dcn_top,groute (trial),-71.4,-1181.3,-61.3,0,,,,,"the repaired top of top-rebuild-1 routed from scratch: -249.5 ps plain (the write data into the west weight SRAMs on 120 um of M2/M3), -71.4 ps with -resistance_aware -critical_nets_percentage 10; now the stage groute_final"
top-rebuild-2,16e5428,dcn_top,route,-86.8,-4741,-52.6,0,0,,,51222,"make top-final on the stages of top-rebuild-1 with the new stage groute_final (-71.4 ps, 0 overflow): detailed route 0 violations in 2 h 33 min at 8 threads (23.9 GB); extracted setup -86.8 ps (partial adder capture_data[3] into low_carry[0]), hold -52.6 ps SS and -26.3 ps FF, 240 slew pins"
top-rebuild-2,16e5428,dcn_top,eco,-89.5,-1375.7,0.9,,13803,6839.0,72.9,51677,"the top's ECO stage on that route: setup -26.5 ps and hold +5.0 ps in its session (299 endpoints padded, 93 VT swaps); its reroute of 7,831 nets stopped with DRT-1231 at pass 0, and the second route kept the 13,803 violations that the stopped one had written; the stage wrote the database anyway and final took it to GDS; no sign-off"
reset-sweep-1,3893384,dcn_top,own check,,,,,,,,,"make check-reset-sweep on the route stage of top-rebuild-2 with its SPEF: rst_n fall at 46 points across a clk cycle, cfg_rst_n low; SS and FF pass (request loaded at edge 3 or 4 counted at each register's clock pin, all four registers on one edge, no unknown); the copy with the carry bypassed fails with 121 faults; 560 s; 2,529 hold_capture nets share a hold buffer's name and lose their wire when the SPEF is read (renamed for the sweep)"
signoff-sampler-eco-7,75c9daa,dcn_sampler,signoff,-32.6,-57.6,1.9,,0,6378.3,60.9,53615,"dcn_sampler_eco.toml on sampler-kit-eco-11 (round 10 before the marker mend), -j 3: SIGNOFF FAIL, 28 pass; slack fails on setup -32.6 ps at SS on 2 endpoints (level_1[4] into sample_s6[7]), record fails on setup against +0.8 ps recorded; routing and DRC (36 of 160 windows) pass with round 10's 6 router markers, power 58.73 mW"
top-rebuild-3,a215b58,dcn_top,eco,,,,,,,,,"the top's ECO stage again with the mended retry (every net of the round off, stored markers dropped) and the hold nets renamed apart from their buffers: session setup -26.5 ps, hold +5.0 ps as before; the first route stopped again with DRT-1231 at 90% of pass 0, and the second began with the 13,803 markers that the router holds in memory; killed for memory 4 minutes later (a check beside it); no database; since f51d6a2 the stage lays every wire again"
sampler-kit-eco-11,f51d6a2,dcn_sampler,eco,-32.6,-57.6,1.9,,6,6378.3,60.9,53615,"kit-update ECO of the clean make's frozen partition, ten rounds (8 to 10 added: clock hastening, capture skew, launch registers on their own clock buffer) from -52.4 ps; round 10 stopped once with DRT-1231 and its router count kept 6 markers of the stopped route (the router holds them in memory; the routing check and DRC pass); round 10 ran again at f51d6a2 with the same figures"
top-rebuild-4,f51d6a2,dcn_top,eco,-80.8,-1380.1,-3.6,,0,6839.0,72.9,51677,"the top's ECO stage laying every wire again after its edits: session setup -26.5 ps and hold +5.0 ps as before; no DRT-1231 stop; 19,788 violations after pass 0, 4,307 after pass 1 (the route stage: 19,562 and 7), then 3,148, 179, 4 and 0; extracted setup -80.8 ps (partial adder capture_data into low_sum and low_carry), hold -3.6 ps SS and -2.1 ps FF, 168 slew pins; no sign-off yet"
signoff-top-4,9ba9df8,dcn_top,signoff,-80.8,-1380,-24.9,,0,6839.0,72.9,51677,"whole run, both modes, SS TT FF, on the final database of top-rebuild-4 (current RTL), -j 12, 52 min: SIGNOFF FAIL, 25 pass; slack fails on setup -80.8 ps at SS on 91 endpoints (partial adder capture_data into low_sum, 119 ps of clock skew against the path), hold -3.6 ps func SS on 1 endpoint and -24.9 ps shift FF on 56 AXI inputs; electrical 141 slew pins (split clock gates' scan enable, reset logic); clocks pass (port skew 34.4 ps, clock slew 56.1 ps) but for 5 pending rows with nothing under them (removed); levels open on the partition; record fails against the old RTL's record; IR 1.67%, 296.7 mW, DRC, LVS and routing pass"
reset-sweep-2,9ba9df8,dcn_top,own check,,,,,,,,,"make check-reset-sweep on the final database of top-rebuild-4 with its SPEF: rst_n fall at 46 points 20 ps apart, SS and FF: 0 faults, 0 unknown, the request loaded at edge 3 or 4 at every register; the copy with the carry bypassed fails with 119 faults"
own-checks-2,9ba9df8,both,own checks,-80.8,,-7.5,,,,,,"make own-checks on signoff-top-4 and signoff-sampler-7 (current RTL): all pass but flat timing (setup -80.8 ps flat at SS, as the top alone; hold -7.5 ps flat at SS, -3.6 ps at the top alone; FF hold -2.1 ps); scan shift 0 of 538 bits wrong, latency 18, IR sum 1.89%, accumulate loop +21.2 ps, SLVT 2.2% top, reset sweep pass"
top-kit-eco-13,9ba9df8,dcn_top,eco,-95.1,-999.3,4.7,,0,6850.0,72.9,51786,"kit-update ECO of the current RTL's frozen top (top-rebuild-4), extraction and round 1: frozen wire -95.4 ps setup and +0.2 ps hold on the updated kit; repair resized 300 cells and added 78 hold buffers but left the partial adder's capture_data into low_sum (-95.1 ps, 119 ps of clock skew against the path); hold +6.5 SS / +4.7 FF, 180 slew pins, 0 router violations after 8 passes of every net; round 2 started"
handoff-1,429db88,both,handoff,,,,,,,,,"make handoff HANDOFF_FROM=frozen on the frozen databases of the current RTL (top-rebuild-4 and the partition of a clean make), 4 min: GDS, LEF, Liberty at SS TT FF (each corner in its own session), netlist, SPEF, SDC of both modes and checksums at both levels; the databases fail sign-off (signoff-top-4, signoff-sampler-7); mean clock insertion of the top at SS: clk 629.8 ps, cfg_clk 735.4 ps"
bench-reset-2,d38918e,dcn_top,bench,,,,,,,,,"make bench, coverage and make mutants on the bench whose reset_core resets the core in each cycle of a position: bench PASS 16 of 16 (reset_core 127 us, 12 runs 19.6 s), coverage 100% lines and branches, mutants 28 of 30 and 19 of 20 (survivors 11, 22, 94); gatesim on the top's synthesized netlist (clean clone at 1527694, early partition views) passes all 12 runs from 4 starts, its final half has no database; a copy of the RTL without split_valid's reset passes all 12 runs of the old bench and fails reset_core of the new one; a copy without tail_valid's reset still passes every run (open)"
sampler-rebuild-1,b2fb658,dcn_sampler,final,-47.8,-174.4,-6.7,0,0,6328.6,60.6,53041,"clean make of the frozen partition again (the build folder was lost with the machine): placed -31.5 ps, tree repair -39.1 ps, global route -49.9 ps with 0 overflow, detailed route 0 violations after seven passes, threshold-voltage ECO 2+2 swaps; another database than the earlier clean make's (53,317 cells)"
signoff-sampler-8,b2fb658,dcn_sampler,signoff,-47.8,-174.4,-6.7,,0,6328.6,60.6,53041,"whole run on sampler-rebuild-1, -j 3: SIGNOFF FAIL, 26 pass; slack open (setup -47.8 ps at SS on 11 endpoints, hold -6.7 ps at FF), clocks fail (slew 80.4 ps at TT on 2 pins, no pending row; port skew 139.6 ps), record open"
sampler-kit-eco-12,b2fb658,dcn_sampler,eco,-56.8,-145.3,5.2,,0,6350.1,60.7,53301,"kit-update ECO of sampler-rebuild-1, the ten rounds set for the earlier database: frozen wire -58.6 ps on the updated kit, -50.5 ps after round 6, -56.8 ps after rounds 8 to 10; 0 router violations in every round; abstract equal to the frozen one"
signoff-sampler-eco-8,aac2299,dcn_sampler,signoff,-56.8,-145.3,5.1,,0,6350.1,,53301,"dcn_sampler_eco.toml on sampler-kit-eco-12, -j 4: SIGNOFF FAIL, 27 pass; slack open (setup -56.8 ps at SS on 5 endpoints), clocks fail (slew 60.6 ps at TT on 5 pins, no pending row), record open; hold, port skew (43.5 ps), frozen, DRC, LVS, IR pass"
top-rebuild-5,3a0dc26,dcn_top,final,-36.2,-95.5,3.8,0,0,6647.9,72.7,49817,"clean make of the frozen top on the partition of sampler-rebuild-1: first attempt stopped in groute_repair with GRT-0228 (plain route -633.3 ps); with resistance-aware layers in the repair stage (commit 3a0dc26) groute_final -42.0 ps with 0 overflow, route -93.9 ps and 0 violations, ECO stage and final -36.2 ps setup, +3.8 ps hold at FF, 152 slew pins, 0 router violations; not yet signed off"
sampler-rebuild-2,dcce604,dcn_sampler,final,-30.3,-172.0,3.9,0,0,6413.3,61.2,54110,"clean make of the frozen partition on a new machine: placed -28.1 ps, tree repair -27.6 ps, global route -43.2 ps with 0 overflow, detailed route 0 violations after seven passes, no threshold-voltage swap; a probe repeated synthesis (same netlist checksum) and the gpl and place stages at 4 threads (identical logs and metrics)"
signoff-sampler-9,dcce604,dcn_sampler,signoff,-30.3,-172.0,3.9,,0,6413.3,61.2,54110,"whole run on sampler-rebuild-2, -j 4, 38 min: SIGNOFF FAIL, 26 pass; slack fails only on the two hold rows with nothing under them (removed; setup -30.3 ps at SS on 22 endpoints stays open), clocks open (port skew 70.5 ps on part_valid, clock slew 63.3 ps on 1 pin at TT), record open; hold +3.9 ps at FF, IR 0.20%, 58.21 mW"
top-rebuild-6,9ff4d25,dcn_top,groute,-29.6,-502.8,-26.6,0,,6692.4,72.8,50115,"clean make of the frozen top on the partition of sampler-rebuild-2 at dcce604: placed -7.1 ps, tree repair -36.4 ps; groute_repair routed with 4 overflowed edges at -393.8 ps (813 endpoints), repaired to -104.0 ps; groute_final with the worst tenth resistance-aware read -191.9 ps with 2 overflowed edges and the route stage stopped at its -150 ps floor (a 98 um fan-out net of pass_multiplier[61] on M2/M3); with the worst three tenths (commit 9ff4d25) -29.6 ps, 0 overflow; detailed route started 10:46"
sampler-kit-eco-13,dcce604,dcn_sampler,eco,0.0,0.0,5.0,,0,6422.8,61.2,54213,"kit-update ECO of sampler-rebuild-2, ten rounds: frozen wire -38.0 ps on the updated kit, -28.3 ps after round 5 (capture registers pulled), -1.4 ps after round 8 (clock hastening), 0.0 ps after rounds 9 and 10; hold +5.0 ps at FF; 0 router violations in every round; abstract equal to the frozen one"
signoff-sampler-eco-9,83fe9c2,dcn_sampler,signoff,0.0,,5.0,,,6422.8,,54213,"dcn_sampler_eco.toml on sampler-kit-eco-13, -j 4, stopped by the end of the session after 20 min: 17 checks pass (frozen, lvs, equiv, routing, electrical, bench among them); slack fails only on the pending setup row with nothing under it (removed): setup met at SS (worst 0.0000 ns), hold +5.0 ps at FF; clocks, power, ir, drc, gatesim, mutants and record did not end, so no verdict"
