run,date,commit,level,stage reached,WNS ps,TNS ps,worst hold ps,overflow,DRC count,cell area um2,utilization %,notes
place_first_chan,2026-12-20 16:41,9b49e53 + local changes,fde_chan,3_place,18.7,0,,,,5939,58.0,flow as received with one place stage and no scan stitching; WNS from the repair's last row; hold and overflow not recorded
gpl_rvt_flops_chan,2026-12-20 16:44,9b49e53 + local changes,fde_chan,3_1_global_place,,,,,,,58.0,placed netlist not equivalent: repair had swapped flops to RVT and SLVT masters that the equivalence job does not read
gpl_open_scan_in_chan,2026-12-20 16:45,9b49e53 + local changes,fde_chan,3_1_global_place,,,,,,,58.0,placed netlist not equivalent: scan inputs open before the chains were stitched
gpl_stitched_chan,2026-12-20 16:46,9b49e53 + local changes,fde_chan,3_1_global_place,,,,,,,58.0,two chains stitched; placed netlist equivalent to the RTL in 33 s
place_stitched_chan,2026-12-20 16:47,9b49e53 + local changes,fde_chan,3_place,16.8,0,-11.4,0,,5943,58.0,placed utilization 59.4%; global route usage 15.7%
floorplan_grid_top,2026-12-20 16:48,9b49e53 + local changes,fde_top,2_floorplan (failed),,,,,,,,macro check failed with 37 faults: every column off the site grid and the SRAMs 0.1 um above the core
place_first_top,2026-12-20 16:49,9b49e53 + local changes,fde_top,3_place,43.9,0,17.1,0,,4840,48.3,channels 5.184 um; SRAMs 4120 um2 not in the cell area; 251 slew violations; on the placed partition view
rerun_both,2026-12-20 16:54,9b49e53 + local changes,both,3_place,16.8 / 43.9,0 / 0,-11.4 / 17.1,0 / 0,,5943 / 4840,58.0 / 48.3,forced rebuild of both levels from synthesis; figures identical to the runs above
ci_place_1,2026-12-20 17:00,330e22b + local changes,fde_chan,3_1_global_place,,,,,,,58.0,make ci-place: all checks pass; equivalence and both early sign-off runs pass; 367 s
place_both_1,2026-12-20 17:03,72c77a2 + local changes,both,3_place,18.7 / 30.0,0 / 0,-11.4 / 17.1,0 / 0,,6328 / 4887,58.0 / 47.8,new RTL; top worst path wire-bound from the deskew control to the remapper; 203 slew violations at the top
place_repair_twice,2026-12-20 17:04,d4822f4 + local changes,both,3_place,18.7 / 30.0,0 / 0,-11.4 / 17.1,0 / 0,,6328 / 4887,58.0 / 47.8,second electrical repair after timing repair; 196 drivers in the LLR column still over the slew limit
top_llr_foot_bound,2026-12-20 17:05,4ca6713 + local changes,fde_top,3_place,-562.5,-30741,17.2,588,,4919,47.8,LLR output registers and port buffers bound to the foot; reverted
place_route_timing,2026-12-20 17:07,4ca6713 + local changes,both,3_place,18.7 / 30.0,0 / 0,-11.4 / 17.1,0 / 0,,6328 / 4887,58.0 / 47.8,timing on global routes added: WNS 23.1 / -43.5 ps
bad_inputs,2026-12-20 17:08,4ca6713 + local changes,both,failed as intended,,,,,,,,six scratch copies each with one fault (unmatched object; unconstrained endpoint; open supply pin; open grid; macro in R180; macro off the grid); every run stopped with CHECK FAILED
ci_place_2,2026-12-20 17:09,4ca6713 + local changes,fde_chan,3_1_global_place,,,,,,,58.0,make ci-place from a clean build with the partition's views from global placement; all checks and both early sign-off runs pass; 368 s
place_both_2,2026-12-20 17:17,4ca6713 + local changes,both,3_place,18.7 / 30.0,0 / 0,-11.4 / 17.1,0 / 0,,6328 / 4887,58.0 / 47.8,final flow files; identical figures; on global routes WNS 23.1 / -43.5 ps; 203 slew violations at the top in the LLR column
top_density_055,2026-12-20 17:38,4ca6713 + local changes,fde_top,3_place,-15.3,-52,17.3,0,,4884,47.8,scratch trial at placement density 0.55 in place of 0.60; on global routes WNS -65.3 ps and TNS -739 ps; 0.60 kept
chan_grt_derated,2026-12-20 17:53,0b0f419 + local changes,fde_chan,5_1_global_route,,0,10.0,145,,6446,58.0,clock trees with wires on M5 and the lane tree in SLVT; every layer derated 10%: 145 tracks of overflow on M3 and M5 that the router accepted; derating removed
chan_grt_1,2026-12-20 17:54,0b0f419 + local changes,fde_chan,5_1_global_route,10.6,0,10.0,0,,6446,58.0,no overflow at 16% usage; timing met on global routes; detailed route started
chan_fill_failed,2026-12-20 17:56,0b0f419 + local changes,fde_chan,6_eco,18.5,0,10.4,0,0,6487,58.0,detailed route clean in 8 s; ECO added or resized 566 cells for FF hold; fill stopped with DPL-0050 (no RVT fillers); fillers of all three flavours now
chan_final_1,2026-12-20 17:59,0b0f419 + local changes,fde_chan,6_final,18.5,0,10.4,0,0,6487,58.0,GDS and LEF and SS/TT/FF views and SPEF written; rx_fclk insertion 125.0 ps at SS; core_clk 205 to 253 ps at SS
top_cts_gate_copies,2026-12-20 18:05,ad8c33e + local changes,fde_top,4_cts,,,-10318.9,,,,,tree builder copied the core_clk multiplexer 18 times with a tree above the copies; SRAM clocks all on one far leaf; lane tree buffers outside the fenced strip
top_grt_derated,2026-12-20 18:11,ad8c33e + local changes,fde_top,5_1_global_route,12.9,0,7.0,169,,,,no gate copies; SRAM pins on their nearest leaf; lane buffers in the strip; layers derated 10%: 169 tracks of overflow; 79 pins over the slew limit in the LLR column
top_grt_column_layers,2026-12-20 18:16,ad8c33e + local changes,fde_top,5_1_global_route,24.2,0,7.3,0,,,,no derating; region shares on M3 and M5 in the LLR column; 77 slew pins; M3 used in the narrow edge gcell; M3 closed by obstruction in a scratch session: nets on M5 at 430 to 450 ps
top_route_band_edge_shorts,2026-12-20 18:30,ad8c33e + local changes,fde_top,6_final,48.0,0,8.3,0,89,,,band of 14 repeater rows halfway up the column: 9 slew pins on global routes and none extracted; 89 M1 and M2 shorts at the east edge of u_chan7
top_route_sram_slew,2026-12-20 18:36,ad8c33e + local changes,fde_top,6_final,38.0,0,9.0,0,0,,,column rows start 0.216 um east of u_chan7: no shorts; 9 clock pins at 355 ps slew on a leaf that two SRAMs loaded
top_route_sram_buffers,2026-12-20 18:43,ad8c33e + local changes,fde_top,6_final,34.0,0,9.2,0,0,5944,48.7,one clock buffer per SRAM; placed 55.6% with every buffer; 5 slew pins; checks: core_clk skew 113.6 ps at SS (miss) and 94.4 at FF; flat func met; flat shift hold -495.2 ps; lanes met
top_cts_skew_20,2026-12-20 18:48,ad8c33e + local changes,fde_top,4_cts,-256.0,-894.6,4.3,,,,,scratch trial with a tree skew bound of 20 ps: 74.5 ps of tree skew against 36.7 ps at 40 ps; 40 kept
so_chan_1,2026-12-20 18:50,ad8c33e + local changes,fde_chan,6_final,0,0,-1.2,0,0,6487,58.0,signoff --only slack and electrical: 24 input ports without a buffer; removal in shift mode at FF -1.2 ps at the lane reset synchronizer
both_port_buffers_band_20,2026-12-20 19:01,ad8c33e + local changes,both,6_final,16.9 / 2.0,0 / 0,11.4 / 8.4,0 / 0,0 / 0,6511 / ,58.0 / 48.7,port buffers in the partition and a band of 20 rows: checks fail on skew 175.1 ps and insertion 621.6 ps at SS with the LLR registers in the foot; flat setup -26.5 ps at llr_data; reverted to 14 rows
top_band_14,2026-12-20 19:09,ad8c33e + local changes,fde_top,6_final,45.7,0,7.2,0,0,,48.7,band of 14 rows on the new partition views: skew 63.9 ps SS and 65.9 FF; insertion 472.3 ps; flat func SS met; flat FF hold -5.7 ps at scan_out[7]; 0 slew pins
top_eco_hold_10,2026-12-20 19:17,ad8c33e + local changes,fde_top,6_final,45.7,0,10.2,0,0,5920,48.7,ECO hold margin 10 ps at the top; same up to 5_route; checks: skew 64.2 / 66.0 ps; insertion 472.9 ps; flat FF hold still -5.7 ps at scan_out[7]; shift hold -327.9 ps; IR not measured
so_chan_2,2026-12-20 19:23,ad8c33e + local changes,fde_chan,6_final,16.9,0,-50.3,0,0,6511,58.0,signoff --only slack and electrical: port buffers pass; 10 scan enable pins at 375 ps slew; hold and removal in shift mode -50.3 ps at SS on the core to lane crossings
so_top_1,2026-12-20 19:24,ad8c33e + local changes,fde_top,6_final,54.8,0,-173.7,0,0,5920,48.7,signoff --only slack and electrical: setup and hold met in func mode; hold in shift mode -173.7 ps in the ring bridge and at ring_out; 25 pins over the slew limit (worst 389 ps) on repeaters of the LLR column
stage_checks_bad_inputs,2026-12-20 19:27,ad8c33e + local changes,fde_chan,5_1_global_route (failed as intended),,,,249,,,,scratch copy with layers derated 10%: global route stopped with CHECK FAILED global route overflow; ECO on its own output with a margin of -0.5 ps: nothing to repair and the routed files kept
both_reset_pipeline,2026-12-20 19:45,5724b6d + local changes,both,6_final,16.9 / 18.9,0 / 0,11.4 / 10.1,0 / 0,0 / 0,6511 / 5965,58.0 / 48.7,rerun from synthesis on the new reset pipeline; partition unchanged; checks: skew 86.3 ps SS and 56.5 FF; insertion 551.0 ps; flat func met at both corners; flat shift hold -713.8 ps (miss); lanes met with 118.0 ps insertion and 19.7 ps spread; SLVT 8.36% and 6.38%; IR sum from earlier sign-off runs 2.43 mV
chan_shift_hold,2026-12-20 19:50,f45eda4 + local changes,fde_chan,6_final,15.9,0,12.3,0,0,6555,58.0,ECO frees scan_en for repair_design and adds a hold pass on the shift constraints: 582 + 601 hold buffers; one buffer on the scan enable net
so_chan_3,2026-12-20 19:59,f45eda4 + local changes,fde_chan,6_final,15.9,0,7.8,0,0,6555,58.0,signoff --only slack and electrical and clocks: all 65 items pass; removal/shift/SS 118.9 ps; hold/shift/FF 7.8 ps; slew/shift/SS 305.1 ps
top_sram_m6,2026-12-20 20:01,f45eda4 + local changes,fde_top,5_1_global_route (failed),,,,35,,,,M6 straps at 2.7 um and M7 straps at 4.32 um over the SRAMs: global route overflow of 35 tracks over the SRAM strip; M6 straps dropped
top_shift_hold,2026-12-20 20:05,f45eda4 + local changes,fde_top,6_final,-742.3,-17034,10.0,0,0,,,shift hold pass at the top: 902 buffers on the ring bridge read paths broke functional setup; pass turned off at the top
top_final,2026-12-20 20:14,f45eda4 + local changes,fde_top,6_final,33.3,0,10.0,0,0,,,M7 straps of both rails over every SRAM; no shift hold pass; partition rebuilt with the same ECO result before this run
so_top_2,2026-12-20 20:20,f45eda4 + local changes,fde_top,6_final,33.3,0,-397.6,0,0,,,signoff --only slack and electrical and clocks: func met; hold/shift/SS -397.6 ps at the ring bridge and output_hold/shift -281.2 ps at ring_out_valid; 5 slew pins over on the scan_clk feed (u_chan1/scan_clk 386.9 ps against 268); clocks pass with LLR port skew 33.6 ps; IR not run
first_chan,2026-12-20 18:20,cf964ab + local changes,fde_chan,signoff,0,0,-33.0,0,0,6412,58.0,whole sign-off: 22 passed; failed mutants (22 of 30) gatesim (bench judged before reset) slack (shift hold -33 ps and removal -1.2 ps) electrical (24 ports without buffer) record
first_top,2026-12-20 19:09,cf964ab + local changes,fde_top,signoff,54.8,0,-173.3,0,0,5715,48.7,whole sign-off: 23 passed; failed gatesim ir (3.22%) slack (shift hold) clocks (LLR port skew 72.6 ps) electrical (25 slew pins) levels record
final_chan,2026-12-20 20:25,79ca28a,fde_chan,signoff,0,0,7.8,0,0,6479,58.0,whole sign-off with --record: 25 passed; failed mutants (24 of 30) only; setup 0 at lockup latches that borrow time; IR 0.38%; power 24.55 mW
final_top,2026-12-20 20:45,79ca28a,fde_top,signoff,43.0,0,-397.6,0,0,5960,48.7,whole sign-off with --record: 24 passed; failed gatesim (RTL assertions at time zero; fixed after) ir (2.62%) slack (shift hold) electrical (5 slew pins) levels; func hold +4.6 ps at FF
checks_final,2026-12-20 20:46,79ca28a,both,6_final,,,,,,,,make checks STAGE=6_final: lane table met (setup 215.7 ps hold 161.4 ps spread 19.2 ps insertion 118.6 ps at SS); core_clk skew 40.9 ps and insertion 480 ps at SS; flat func met; flat shift hold -655 ps; SLVT 8.2% and 5.0%; summed drop at most 4.78 mV
top_gatesim,2026-12-20 21:23,7d9cc09,fde_top,signoff --only gatesim,,,,,,,,gate-level runs on the top's netlist from three random starts and all ones: 24 of 24 pass after the time-zero assertion fix
bench_n32_chan,2026-12-20 23:39,17a8f0e + local changes,fde_chan,signoff --only lock design bench,,,,,,,,12 of 12 runs of the top's testbench pass at N = 32; rtl_simulation_s 19.9; partition testbench 4 of 4 by make
bench_n32_top,2026-12-20 23:40,17a8f0e + local changes,fde_top,signoff --only lock design bench,,,,,,,,12 of 12 runs pass at N = 32; rtl_simulation_s 18.1; throughput 6000; misses dead_lane skew_range frame_edge core_reset +strict_reset fail
pd_route_stuck,2026-12-20 22:36,fe6f2c9 + local changes,fde_top,5_route (failed),30.4,0,8.4,0,15,,,partitions' scan_clk pins on the core tree beside their core_clk pins and a first ring root chain; figures from global route; detailed route left 15 violations under u_deskew_ram5 and extraction stopped on their shorts; the route stage now calls the router again when violations remain
pd_ring_chain,2026-12-20 22:58,fe6f2c9 + local changes,fde_top,6_final,41.4,0,10.6,0,0,,,M9 pairs over each SRAM and SRAM M8 straps; ring root delayed by 8 RVT BUFx2 at its output sized from a probe clock on scan_clk
so_pd_1,2026-12-20 23:10,fe6f2c9 + local changes,fde_top,signoff --only slack electrical clocks,51.4,0,-76.5,0,0,,,hold/shift/SS -40.8 ps on 30 core to ring crossings; removal/shift/SS -76.5 ps; hold/shift/FF -11.2 ps ring to core; output hold in shift met; 11 slew pins (test_mode 342 ps and scan_en 338 ps); port skew of core_clk 84.2 ps at LLR registers in the repeater band
pd_ring_tap_late,2026-12-20 23:26,fe6f2c9 + local changes,fde_top,6_final,52.3,0,10.0,0,0,,,ring root's scan input on the core tree at clknet_6_0_0 with one delay buffer too many (ring 26 ps after the bridge's core registers in shift); soft blockage on the band; test_mode and scan_clk freed for repair; ECO slew margin 10%; not signed off
pd_ring_tap,2026-12-20 23:35,fe6f2c9 + local changes,fde_top,6_final,41.9,0,10.4,0,0,5849,48.7,tap buffer alone; in shift at SS ring registers 396.9 ps and the bridge's core registers 400.3 ps; LLR output registers 114 in the foot and 87 in the strip
so_pd_2,2026-12-20 23:47,fe6f2c9 + local changes,fde_top,signoff --only slack electrical clocks,39.5,0,1.7,0,0,5849,48.7,all slack electrical and clock items pass; hold/shift/SS +28.3 ps; removal/shift/FF +1.7 ps; no slew pin over (worst 272.9 ps on a column net); port skew of core_clk 25.0 ps
checks_pd,2026-12-20 23:56,fe6f2c9 + local changes,both,6_final,,,,,,,,make flat-timing clock-skew lane-table slvt-share STAGE=6_final: flat hold in shift +18.1 ps SS and +3.0 ps FF and in func +29.0 and +10.4 ps; core_clk skew 42.6 and 38.5 ps; insertion 492.7 ps; lanes met with 118.6 ps insertion and 20.2 ps spread; SLVT 8.24% and 7.39%
so_pd_ir,2026-12-21 00:22,fe6f2c9 + local changes,fde_top,signoff --only power ir,,,,,,,,drop 1.09% VDD at a clock buffer and 1.01% VSS at a hold buffer; the partitions drew no power because their own run no longer matches their GDS and RTL; SRAM pins 5.2 mV and 6.1 mV; own analysis with the partitions at 24.55 mW each 0.74% and 0.87% at the SRAMs
n32_chan_width,2026-12-20 23:05,154f9e1 + local changes,fde_chan,5_route (failed),,,,0,70,5196,58.0,first route at N = 32 and 36.288 um: 13 faults at north pins on M5 straps and 57 at the lane band's north edge; extraction stopped
n32_chan_pins,2026-12-20 23:35,50c5484,fde_chan,6_final,515.0,0,12.4,0,0,5196,58.0,pins on free M5 tracks and band at 45%: route clean; signoff --only slack electrical clocks: output_setup/func/SS -25.6 ps at scan_out[1] only
n32_chan_eco,2026-12-21 00:43,5e8a67a,fde_chan,6_eco (failed),,,,0,12,5207,58.0,review fixes in; ECO's 864 hold buffers left 12 faults at the lane band's north edge
n32_chan_band40,2026-12-21 01:08,da8b70c,fde_chan,5_route (failed),,,,0,2,5207,58.0,band at 40%: 16 faults then 2 after a second call at the band's north edge
n32_chan_readmux,2026-12-21 01:13,084042e,fde_chan,6_final,515.0,0,12.4,0,0,5207,58.0,FIFO read multiplexer (1741 cells) in the band at 45%: route and ECO clean at the first call; rx_fclk insertion 110.6 ps at global route; signoff --only slack electrical: all pass
n32_top_addr,2026-12-21 01:20,084042e,fde_top,3_1_global_place (failed),,,,,,,50.9,eight unconstrained endpoints at the coefficient SRAMs' raddr_in[5]
n32_top_first,2026-12-21 01:35,9ad06c6,fde_top,5_route (failed),,,,0,149,,50.9,105 faults then 149 after a second call; M6 shorts over u_deskew_ram5 where the deskew read buses run east
n32_top_strip,2026-12-21 01:47,1caf972,fde_top,6_final,,,,0,99,,48.8,band under the SRAMs 8.64 um and a tenth of every layer held back: 93 faults; 48 M6 shorts between the top's vias and the partition's M6 wires at its north pins
n32_top_keepout,2026-12-21 02:04,a23f10b,fde_top,5_1_global_route (failed),,,,1,,,48.8,partition keeps M6 clear along its north edge; a tenth of every layer held back left one track of overflow in the band
n32_top_m6adj,2026-12-21 02:12,46489eb,fde_top,6_final,,,,0,95,,48.8,a tenth of M6 alone held back: 90 faults after route and 95 after ECO; 62 where the top's M5 straps at 5.4 um ran onto partition pins
n32_top_final,2026-12-21 02:31,b7823b6,fde_top,6_final,461.1,0,10.3,0,0,,48.8,route and ECO clean at the first call; pictures and lane table from this layout
n32_checks,2026-12-21 02:36,b7823b6,both,6_final,,,,,,,,make checks STAGE=6_final: lanes met (setup 194.1 ps hold 159.9 ps spread 14.8 ps insertion 126.7 ps at SS); core_clk skew 56.9 ps insertion 489 ps at SS; flat func and shift met (shift hold +0.7 ps at FF); SLVT 7.6% and 5.9%; 345201 instances placed; ir-sum not run (no partition drop result)
n32_final_chan,2026-12-21 03:13,b7823b6 layout with 0c06f0e configuration,fde_chan,signoff,0,0,8.5,0,0,5435,58.0,whole sign-off with --record: 24 passed; failed power (workload runs scan_clk at 0.941 ns against the func mode's 10 ns) and ir (no power); mutants 26 of 30 and 20 of 20; coverage 98.7% and 98.7%; gatesim 24 of 24; DRC and LVS clean
n32_final_top,2026-12-21 03:45,b7823b6 layout with 0c06f0e configuration,fde_top,signoff (DRC running),461.1,0,10.3,0,,,48.8,whole sign-off with --record: every check finished passed (slack 45 of 45 both modes; electrical; clocks; crossings; equiv; bench; coverage; gatesim; power; ir 1.22% and 1.24% without partition current; lvs; mutants 26 of 30); DRC still running when recorded; levels cannot pass while the partition's run fails
s3_scanclk_cts,2026-12-21 04:12,1017790 + local changes,fde_chan,6_final,0.0,0,10.0,0,0,,58.0,scan_clk a second source of core_clk from the start: the tree builder built the lane tree from scan_clk (764 sinks) and left rx_fclk one sink; rx_fclk insertion 320.9 ps after the tree
s3_scanclk_chan,2026-12-21 04:14,1017790,fde_chan,6_final,0.0,0,10.5,0,0,,58.0,second source created once the tree stands: rx_fclk insertion 112.2 ps; whole sign-off stopped after power and ir passed apart from their stale pending rows
s3_scanclk_top,2026-12-21 04:20,1017790,fde_top,6_final,38.2,0,7.6,0,0,,48.8,top on the new partition views; signoff --only timing power ir clocks crossings levels: all pass but levels (open); shift hold +3.2 ps and removal +2.6 ps at FF at the ring bridge
s3_layout,2026-12-21 04:56,830b046,both,6_final,0.0 and 38.5,0,10.5 and 10.2,0,0,,58.0 and 48.8,coef_clear RTL change and router check in; partition synthesis 33238 cells; both levels route clean at the first call
s3_checks,2026-12-21 05:08,830b046,both,6_final,,,,,,,,lanes met (setup 189.4 ps hold 169.2 ps spread 15.1 ps insertion 116.1 ps at SS); core_clk skew 75.2 ps insertion 493.7 ps at SS; flat func hold +26.5 ps SS +8.5 ps FF and shift +16.9 ps SS +2.3 ps FF; SLVT 6.87% and 5.01%; 344769 instances placed
s3_pass_chan,2026-12-21 05:28,830b046,fde_chan,signoff,0,0,9.5,0,0,5425,58.0,whole sign-off with --record: SIGNOFF PASS (26 passed); mutants 26 of 30 and 20 of 20; coverage 98.7% and 98.7%; IR 0.32% VDD and 0.28% VSS; power 19.85 mW at TT
s3_top_drc,2026-12-21 06:17,830b046,fde_top,signoff,49.1,0,1.9,0,8,5932,48.8,whole sign-off with --record: 28 passed; DRC failed on M8.S.5 (8 markers where supply slivers 100 nm wide lie 60 nm apart at the north edge); levels passes against the partition run s3_pass_chan; mutants and coverage pass; power 320.99 mW with each partition at its own 19.85 mW
s4_layout,2026-12-21 06:30,89ed274,both,6_final,0.0 and 38.5,0,10.5 and 10.2,0,0,,58.0 and 47.9,core ends above the SRAMs' halo (die 338.112 x 294.30 um); floorplan check passes with no grid slivers; top ECO with the shift hold pass
s4_final_chan,2026-12-21 06:55,89ed274,fde_chan,signoff,0,0,9.5,0,0,5425,58.0,make signoff with --record: SIGNOFF PASS (26 passed) with the closed-loop top testbench; figures equal to s3_pass_chan; partition sources and layout unchanged at c769fcc
s4_top_portskew,2026-12-21 07:26,89ed274,fde_top,signoff (stopped in DRC),38.5,0,10.2,0,,,47.9,make signoff: every finished check passed but clocks (port skew 65 ps against 47 ps at u_remapper.llr_data[68]: legalization put the register in the LLR repeater band); stopped with 135 of 204 DRC windows done
s5_layout_bandgroup,2026-12-21 07:30,c769fcc,fde_top,6_final,52.6,0,10.2,0,0,,47.9,the repair's 182 repeaters in the LLR band form a group of the band's region; no register stands in the column between the foot and the strip
s5_top_bandgroup,2026-12-21 07:45,c769fcc,fde_top,signoff (stopped in DRC),52.6,0,10.2,0,,,47.9,band group in place: clocks failed port skew on 102 of 209 port registers (118.7 ps at SS) and electrical failed clock slew on 2 pins (347.8 ps against 320 ps): the group kept the tree builder's buffer out of the band; stopped in DRC
s5_layout,2026-12-21 07:55,3f5d1f3,fde_top,6_final,38.9,0,10.0,0,0,,47.9,registers that legalization put in the LLR band (3) move to the foot's top row; the foot's clock passes a BUFx12f in the band again; the partition's GDS was written again from an unchanged database
s5_checks,2026-12-21 08:10,3f5d1f3,both,6_final,,,,,,,,lanes met (setup 189.7 ps hold 169.2 ps spread 15.0 ps insertion 116.0 ps at SS); core_clk skew 60.5 ps insertion 467.3 ps at SS; flat func hold +20.3 ps SS +1.8 ps FF and shift +28.9 ps SS +10.0 ps FF; SLVT 6.87% and 6.26%; 344126 instances placed; scan shift 2048 bits and floorplan check pass
s5_final_chan,2026-12-21 08:42,3f5d1f3,fde_chan,signoff,0,0,9.5,0,0,5425,58.0,whole sign-off with --record on the rebuilt GDS: SIGNOFF PASS (26 passed); mutants 26 of 30 and 20 of 20; coverage 98.7% and 98.7%; IR 0.32% VDD and 0.28% VSS; power 19.85 mW at TT
s5_final_top,2026-12-21 09:30,3f5d1f3,fde_top,signoff,43.2,0,2.7,0,0,5859,47.9,whole sign-off with --record: SIGNOFF PASS (29 passed); levels passes against s5_final_chan; DRC clean on 204 of 1020 windows; IR 1.20% VDD and 0.99% VSS with each partition at its 19.85 mW; mutants 26 of 30 and 16 of 20; coverage 97.8% and 97.9%; hold +2.7 ps at FF on the remapper; ir-sum after it: 4.86 mV worst of 18.9 mV
s6_clean_chan,2026-12-21 10:22,3596dd6,fde_chan,signoff,0,0,9.5,0,0,5425,58.0,"first make signoff from a clean checkout (SIGNOFF_FLAGS=-j 12 --record), every level rebuilt from synthesis: SIGNOFF PASS (26 passed); synthesis, DEF and netlist equal those of s5_layout byte for byte, GDS without timestamps; figures as s5_final_chan"
s6_clean_top,2026-12-21 10:50,3596dd6,fde_top,signoff,43.2,0,2.7,0,0,5859,47.9,"same make signoff: SIGNOFF PASS (29 passed); levels passes against s6_clean_chan; figures as s5_final_top"
s6_clean_checks,2026-12-21 10:54,3596dd6,both,6_final,,,,,,,,"same make signoff, own checks: lanes, clock skew, flat timing, SLVT share, IR sum, scan shift, reset check and floorplan check pass with the figures of s5_checks; make signoff ends 'every level and check passed' after 69 min"
s7_record_chan,2026-12-21 11:27,bf5bc18,fde_chan,signoff,0,0,9.5,0,0,5425,58.0,"make signoff from a clean checkout on a new machine (SIGNOFF_FLAGS=-j 12 --record), every level rebuilt from synthesis: SIGNOFF PASS (25 passed; lock not applicable, since the checkout stood where the locked copies are not found); partition testbench as the main bench: mutants 26 of 30 and 20 of 20 with both benches, 26 of 30 and 19 of 20 with the main bench alone; coverage 98.7% and 98.7% (97.6% and 97.6% alone); power 23.69 mW at TT on the stream run; IR 0.35% VDD and 0.30% VSS"
s7_record_top,2026-12-21 11:45,bf5bc18,fde_top,signoff,43.2,0,2.7,0,0,5859,47.9,"same make signoff: SIGNOFF PASS (28 passed; lock not applicable as above); levels passes against s7_record_chan; power 351.58 mW with each partition at its 23.69 mW; IR 1.20% VDD and 0.99% VSS; mutants 26 of 30 and 16 of 20; coverage 97.8% and 97.9%; timing figures as s6_clean_top"
s7_record_checks,2026-12-21 11:58,bf5bc18,both,6_final,,,,,,,,"same make signoff, own checks: lanes, clock skew, flat timing, SLVT share, scan shift, reset check and floorplan check pass with the figures of s5_checks; IR sum 5.65 mV on VDD at u_chan3 (3.26 top + 2.39 own) and 5.35 mV on VSS at u_chan5, of 18.9 mV; make signoff ended 'every level and check passed' after 41 min"
s8_ndr_layout,2026-12-21 12:01,bf5bc18 + trunk rule,fde_top,6_final,44.5,0,9.8,0,0,,47.9,"134 clock trunk nets at twice the spacing from global route on; no overflow, no router violation; ECO changed 2791 cells; partition DEF, GDS and views equal those of s7_record_chan byte for byte"
s8_ndr_slack,2026-12-21 12:08,bf5bc18 + trunk rule,fde_top,signoff --only slack,50.6,0,9.1,,,,47.9,"hold +9.1 ps at FF (from +2.7 ps), now on a scan input in deskew writer 6, which the flow reads at +9.8 ps; setup +50.6 ps at SS (from +43.2 ps)"
s8_ndr_clocks,2026-12-21 12:14,bf5bc18 + trunk rule,fde_top,"signoff --only clocks,electrical,routing",,,,,0,,47.9,"clocks 13 of 13, electrical 13 of 13, routing 5 of 5 passed"
s8_ndr_checks,2026-12-21 12:19,bf5bc18 + trunk rule,both,6_final,,,,,,,,"own checks: lanes as before; core_clk skew 67.6 ps SS and 49.2 ps FF, insertion 458.1 ps SS; flat hold func +29.0 ps SS +9.8 ps FF, shift +28.9 ps SS +9.8 ps FF; SLVT 6.87% and 5.80%; 344222 instances placed; IR sum failed for want of sign-off drop maps, which this run did not make"
s7_release_chan,2026-12-21 12:13,2ddfb0d,fde_chan,signoff --release,0,0,9.5,0,0,5425,58.0,"release run on the layout of s7_record_chan, in a checkout beside the locked copies: SIGNOFF PASS (27 passed, lock and record among them); release bars met by the partition testbench alone: mutants 26 of 30 and 19 of 20, coverage 97.6% and 97.6%; the project's own pending row for the leading-path case does not hold a release"
ci_f7e473f,2026-12-21 12:35,f7e473f,both,CI,,,,,,,,"bash .ci/run in a fresh clone with an empty HOME at THREADS=2: 4 passed, 0 failed, in 11 min (before the partition's coverage, mutants and four-state runs joined CI)"
s8_bench_sim,2026-12-21 12:47,f7e473f,both,simulation,,,,,,,,"four-state runs in the simulator: make bench-chan-sim 8 of 8 pass, make bench-sim 12 of 12 pass"
s8_record_chan,2026-12-21 12:31,ab7c673,fde_chan,signoff,0,0,9.5,0,0,5425,58.0,"make signoff from a clean checkout beside the locked copies (SIGNOFF_FLAGS=-j 12 --record): SIGNOFF PASS (26 passed, lock among them); partition GDS equal to that of s7_record_chan byte for byte; figures as s7_record_chan"
s8_record_top,2026-12-21 12:50,ab7c673,fde_top,signoff,50.6,0,9.1,0,0,5858,47.9,"same make signoff: SIGNOFF PASS (29 passed); top DEF equal to that of s8_ndr_layout; hold +9.1 ps at FF on a deskew writer's scan input; setup +50.6 ps at SS; IR 1.20% VDD and 1.01% VSS with each partition at its 23.69 mW; power 351.56 mW; mutants 26 of 30 and 16 of 20; coverage 97.8% and 97.9%; levels passes against s8_record_chan"
s8_record_checks,2026-12-21 12:59,ab7c673,both,6_final,,,,,,,,"same make signoff, own checks as s8_ndr_checks, and IR sum 5.65 mV on VDD at u_chan3 (3.26 top + 2.39 own) and 5.35 mV on VSS at u_chan5 of 18.9 mV; scan shift 512 and 2048 bits, reset check and floorplan check pass; make signoff ended 'every level and check passed' after 39 min"
ci_6311b97,2026-12-21 13:17,6311b97,both,CI,,,,,,,,"bash .ci/run in a fresh clone with an empty HOME at THREADS=2, with the partition's coverage, mutants and four-state runs: 5 passed, 0 failed, in 13 min beside the partition's release run"
s8_views,2026-12-21 13:04,6311b97,fde_top,views,,,,,,,,"make layout in the checkout of s8_record_top, brought to 6311b97: wrote the top's LEF and its Liberty at SS, TT and FF in 50 s and ran no other stage; top DEF unchanged"
s8_release_chan,2026-12-21 13:17,6311b97,fde_chan,signoff --release,0,0,9.5,0,0,5425,58.0,"release run on the layout of s8_record_chan: SIGNOFF PASS (27 passed, lock and record among them); mutants 26 of 30 and 19 of 20 and coverage 97.6% and 97.6% by the partition testbench alone"
s8_release_top,2026-12-21 13:42,6311b97,fde_top,signoff --release,50.6,0,9.1,0,0,5858,47.9,"release run on the layout of s8_record_top with the top's views in place: SIGNOFF PASS (30 passed, lock and record among them); levels passes against the partition's release s8_release_chan; mutants 26 of 30 and 16 of 20, coverage 97.8% and 97.9% by the top testbench"
s9_chan_resets,2026-12-21 14:35,6ffd210,fde_chan,simulation,,,,,,,,"partition testbench with lane_core_reset, reset_pulse, overflow and a third frame_edge pause: 11 of 11 runs in two and four states; --only lock,design,bench,coverage,mutants passes, mutants 27 of 30 and 20 of 20 by the partition testbench alone; seven faulted RTL copies each fail one new run (run record ""Reset runs and two survivors of the partition testbench"")"
s9_top_survivors,2026-12-21 15:15,6accb68,fde_top,simulation,,,,,,,,"top testbench with the eight-lane closed-loop comparison, a short stop of every lane clock and lane soft resets of every channel in aligned reading: 12 of 12 runs in two and four states; --only lock,design,bench,coverage,mutants passes, mutants 26 of 30 and 19 of 20 (run record ""Control survivors of the top's mutant draw"")"
s9_gatesim,2026-12-21 15:25,6accb68,both,gate level,,,,,,,,"on the layout of 8995893, equal byte for byte to that of s8_record: --only lock,design,bench,gatesim passes at both levels, partition 22 of 22 and top 24 of 24 gate-level items"
s9_pre_chan,2026-12-21 14:59,caede65,fde_chan,signoff,0,0,9.5,0,0,5425,58.0,"whole sign-off run of the partition on the layout of 8995893 with the new partition runs and the earlier top testbench: SIGNOFF PASS (27 passed); mutants 27 of 30 and 20 of 20 by the partition testbench alone, coverage 98.7% and 98.7%"
s9_record_chan,2026-12-21 15:41,dd94c86,fde_chan,signoff,0,0,9.5,0,0,5425,58.0,"make signoff from a clean checkout beside the locked copies (SIGNOFF_FLAGS=-j 12 --record): SIGNOFF PASS (26 passed, lock among them); partition and top GDS and DEF equal to those of s8_record byte for byte; mutants 28 of 30 and 20 of 20 with both testbenches and by the partition testbench alone; coverage 98.7% and 98.7%; the record wrote the same figures as s8_record"
s9_record_top,2026-12-21 16:00,dd94c86,fde_top,signoff,50.6,0,9.1,0,0,5858,47.9,"same make signoff: SIGNOFF PASS (29 passed); figures as s8_record_top; mutants 26 of 30 and 19 of 20 (survivors 1, 11, 12, 15 and 98); coverage 97.8% and 97.9%; 12 runs take 24.3 s of the 40 s budget; levels passes against s9_record_chan"
s9_record_checks,2026-12-21 16:05,dd94c86,both,6_final,,,,,,,,"same make signoff, own checks as s8_record_checks with the same figures; make signoff ended 'every level and check passed' after 35 min"
s9_release_chan,2026-12-21 16:27,dd94c86,fde_chan,signoff --release,0,0,9.5,0,0,5425,58.0,"release run on the layout of s9_record_chan: SIGNOFF PASS (27 passed, lock and record among them); mutants 27 of 30 (mutant 29 undecided in time, a survivor) and 20 of 20, coverage 98.7% and 98.7% by the partition testbench alone"
s9_release_top,2026-12-21 16:46,dd94c86,fde_top,signoff --release,50.6,0,9.1,0,0,5858,47.9,"release run on the layout of s9_record_top: SIGNOFF PASS (30 passed, lock and record among them); levels passes against s9_release_chan; mutants 26 of 30 and 19 of 20, coverage 97.8% and 97.9% by the top testbench"
ci_dd94c86,2026-12-21 16:36,dd94c86,both,CI,,,,,,,,"bash .ci/run in a fresh clone with an empty HOME at THREADS=2: 5 passed, 0 failed, in 13.4 min beside the top's release run"
s10_spares_first_chan,2026-12-21 17:36,365c95b,fde_chan,signoff (stopped),0,0,,0,0,5493,57.9,"first whole sign-off of the layout with 60 spare groups: electrical failed one item (port_buffers: scan_clk met both clock multiplexers with no buffer, run record ""Spare-cell groups at both levels"", section 2); stopped before the top"
s10_spares_chan,2026-12-21 17:53,2243112,fde_chan,signoff,0,0,9.8,0,0,5493,57.9,"whole sign-off with the spare cells and the scan_clk port buffer: SIGNOFF PASS (28 passed, the outline goal among them); mutants 27 of 30 (proof of 29 unfinished) and 20 of 20; utilization 58.8% with the spares"
s10_spares_top,2026-12-21 18:17,2243112,fde_top,signoff,73.0,0,6.7,0,0,6023,47.9,"same make signoff: SIGNOFF FAIL on the record check alone (cell area 6023.5 against 5858.3 um2 and setup 73.0 against 50.6 ps, both moved by the layout); every other check passes, outline goal among them; 59 spare groups, utilization 48.3% with them; own checks all pass"
handoff_sdc_dd94c86,2026-12-21 17:31,7249e00,both,hand-off,,,,,,,,"make handoff on a copy of the s9_record build (layout of dd94c86): hand-off SDC and sign-off SDC agree to 0.0 ps in every path group and port at SS, TT and FF in func and shift at both levels; the comparison failed as it must with the LLR output budget changed (605 mismatches); run record ""Hand-off constraints, views and manifest"""
timing_tests_ef12c28,2026-12-21 18:22,ef12c28,both,simulation,,,,,,,,"situation checks of the tests that rest on run timing, each seen to fail with its timing moved; make bench-phases 6 of 6 and make bench-chan-phases 942 of 942 pass; new partition miss residency (14.60 ns against 14.9 ns); --only bench,mutants,coverage: top 26 of 30 and 19 of 20, partition 27 of 30 and 20 of 20 (run record ""Tests that rest on the run's timing"")"
s10_record_chan,2026-12-21 18:59,2cdf2e8,fde_chan,signoff,0,0,9.8,0,0,5493,57.9,"release 1.0: make signoff from a clean checkout beside the locked copies (SIGNOFF_FLAGS=-j 12 --record): SIGNOFF PASS (27 passed, lock and the outline goal among them); GDS and DEF equal byte for byte to those of s10_spares; mutants 27 of 30 (proof of 29 unfinished) and 20 of 20 by the partition testbench alone, coverage 98.7% and 98.7%; the record wrote the new figures"
s10_record_top,2026-12-21 19:07,2cdf2e8,fde_top,signoff,73.0,0,6.7,0,0,6023,47.9,"same make signoff: SIGNOFF PASS (29 passed, the outline goals among them); setup +73.0 ps at SS, hold +6.7 ps at FF; mutants 26 of 30 and 19 of 20 (survivors 1, 11, 12, 15 and 98); coverage 97.8% and 97.9%; levels passes against s10_record_chan"
s10_record_checks,2026-12-21 19:10,2cdf2e8,both,6_final,,,8.0,,,,,"same make signoff, own checks: core_clk skew 42.0 ps (SS) and 40.9 ps (FF), lane insertion 132.5 ps at SS, flat hold +8.0 ps at FF, SLVT 6.5% and 7.8%, summed drop 7.53 mV of 18.9, scan shift 512 and 2048 bits, start-up check and floorplan check with the spare-cell item pass; make signoff ended 'every level and check passed' after 42 min"
s10_release_chan,2026-12-21 19:24,2cdf2e8,fde_chan,signoff --release,0,0,9.8,0,0,5493,57.9,"release run on the layout of s10_record_chan: SIGNOFF PASS (28 passed, lock, goals and record among them); mutants 27 of 30 and 20 of 20, coverage 98.7% and 98.7% by the partition testbench alone"
s10_release_top,2026-12-21 19:50,2cdf2e8,fde_top,signoff --release,73.0,0,6.7,0,0,6023,47.9,"release run on the layout of s10_record_top: SIGNOFF PASS (30 passed, lock, goals and record among them); levels passes against s10_release_chan; mutants 26 of 30 and 19 of 20, coverage 97.8% and 97.9%"
ci_2cdf2e8,2026-12-21 19:25,2cdf2e8,both,CI,,,,,,,,"bash .ci/run in a fresh clone with an empty HOME at THREADS=2: 5 passed, 0 failed, in 13.9 min beside the partition's release run"
s10_handoff,2026-12-21 19:51,2cdf2e8,both,hand-off,,,,,,,,"make -j3 handoff in the clean release checkout: both folders and manifests written from the release layout (tree clean), hand-off SDC against sign-off SDC 0.0 ps in all 120 group rows and every port at SS, TT and FF in both modes (SDC COMPARISON PASS); manifests in tools/manifests/"
s10_drc_chan,2026-12-21 21:00,2cdf2e8,fde_chan,drc draws,,,,,0,,,"drc check alone with --seed 1 to 14 on the release layout in the clean checkout of s10_record: every draw passes with no marker in a judged rule; with the sign-off draw at least 99 of the 100 windows ran (scripts/drc_windows/window_cover.py; run record ""DRC draws on the release layout"")"
s10_drc_top,2026-12-21 21:34,2cdf2e8,fde_top,drc draws,,,,,0,,,"drc check alone with --seed 1 to 5 and 7 on the release layout: every draw passes with no marker in a judged rule; with the sign-off draw at least 553 of the 1,020 windows ran (54.2%), 15 to 22 min a draw"
ci_5f6293b,2026-12-21 21:49,5f6293b,both,CI,,,,,,,,"bash .ci/run in a fresh clone with an empty HOME at THREADS=4, after the residency row joined signoff/pending and the release records: 5 passed, 0 failed, in 7.9 min"
revision_tests_249f975,2026-12-21 23:00,249f975,fde_top,bench,,,,,,,,"REVISION reads in the top testbench's core_reset (after reset, after a write of 0xEE, beside 0x12 and 0x14) and lane_clock (after a write of 0xFF) runs: 12 of 12 in two and four states, sign-off bench 25 of 25, gatesim on the synthesized netlist 12 of 12 from four starts; fails on release 1.0's top registers and on four other scratch faults (run record ""Testbench reads of the REVISION register"")"
s11_patch,2026-12-21 22:49,4837f5d,fde_top,6_final (metal patch),61.1,0,10.8,0,0,6023,47.9,"metal patch on release 1.0's final database, flow figures: 19 spare cells in 8 groups, 59 pins moved, 39 nets touched, 41 with other wires (2 neighbours the map does not name), 278 um of wire added, no cell added, removed, resized or moved, 0 router violations after two passes; patched registers' setup +81.4 ps at SS against +178.6 ps in release 1.0 (run record ""REVISION register on spare cells"")"
s11_frozen_chan_def,2026-12-21 22:53,ec17aca,fde_chan,signoff --only frozen,,,,,,,,"frozen check at the partition with release 1.0's final DEF as start and every kind held: ERROR frozen.start is the final layout itself, since the unchanged partition's DEF equals it byte for byte; with release 1.0's final netlist as start, ports, netlist, clock_tree and logic pass 4 of 4; tool row frozen_partition_layout"
s11_residency_phases,2026-12-21 23:05,83432c4,fde_chan,bench sweep,,,,,,,,"make bench-chan-residency at three threads: the stream at every integer lane phase from 0 to 940 ps on rising and falling frame edges, 1,882 of 1,882 pass; a new sample leaves 14.432 ns to 23.842 ns after its capture edge, the frame sample 21.648 ns to 23.842 ns (run record ""Capture FIFO residency over every lane phase"")"
s11_release_try,2026-12-21 23:34,8837918,fde_chan,signoff,,,,,,,,"first release 1.1 attempt in a clean checkout: base rebuilt and matched to the release 1.0 manifests, then the partition's design check failed (bench/runs: 13 runs, at most 12) after the residency runs joined the list; stopped, and ea68545 drops the stream run at the default phase"
s11_base_rebuild,2026-12-21 23:39,ea68545,both,base,,,,,,,,"make signoff's base step in the clean checkout of ea68545: git archive of 2cdf2e8 and its own make layout at THREADS=4 and NUM_CORES=8, 3 min 13 s; GDS and DEF of both levels equal to the release 1.0 manifests, 4 of 4; a copy of the top's manifest with one sum changed stopped make layout (run record ""Release 1.0 rebuilt as the 1.1 base"")"
s11_record_chan,2026-12-21 23:52,ea68545,fde_chan,signoff,0,0,9.8,0,0,5493,57.9,"release 1.1: make signoff from a clean checkout (SIGNOFF_FLAGS=-j 12 --record), partition taken from the rebuilt base: SIGNOFF PASS (28 passed); frozen 4 of 4 against release 1.0's final netlist, 0 cells added, removed or resized; mutants 28 of 30 and 20 of 20 (survivors 1 and 26), coverage 98.7% and 98.7%"
s11_record_top,2026-12-22 00:03,ea68545,fde_top,signoff,73.0,0,6.7,0,0,6023,47.9,"same make signoff, patched top: SIGNOFF PASS (30 passed, frozen and the outline goals among them); frozen 7 of 7 against release 1.0's final DEF with cells_added 8, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 41; equiv 6 of 6 against the synthesized RTL of release 1.1; mutants 26 of 30 and 19 of 20; coverage 97.8% and 97.9%; levels passes against s11_record_chan; the record wrote hold 6.689 ps, 24,292 synthesized cells and 337,417 um of wire"
s11_record_checks,2026-12-22 00:04,ea68545,both,6_final,,,8.0,,,,,"same make signoff, own checks: core_clk skew 42.0 ps (SS) and 40.9 ps (FF), lane insertion 132.5 ps at SS, flat hold +8.0 ps at FF, SLVT 6.5% and 7.8%, summed drop 7.53 mV of 18.9, scan shift, start-up check and floorplan check pass; make signoff ended 'every level and check passed' after 28 min"
s11_release_chan,2026-12-22 00:10,ea68545,fde_chan,signoff --release,0,0,9.8,0,0,5493,57.9,"release run on the layout of s11_record_chan: SIGNOFF PASS (29 passed, lock, frozen, goals and record among them), 5 min 50 s"
s11_release_top,2026-12-22 00:27,ea68545,fde_top,signoff --release,73.0,0,6.7,0,0,6023,47.9,"release run on the layout of s11_record_top: SIGNOFF PASS (31 passed, lock, frozen, levels, goals and record among them); levels passes against s11_release_chan; 17 min"
ci_ea68545,2026-12-22 00:15,ea68545,both,CI,,,,,,,,"bash .ci/run in a fresh clone with an empty HOME at THREADS=2, beside the release runs: 6 passed (unit, script-tests, reset-check, bench-chan-sim, ci-function, ci-place), 0 failed, in 10.1 min"
s11_handoff,2026-12-22 00:31,ea68545,both,hand-off,,,,,,,,"make -j3 handoff in the clean release checkout from a clean tree (a first run with runs/signoff.csv changed by the record said not clean): SDC COMPARISON PASS within 1.0 ps; the partition's 16 files equal release 1.0's, the top's LEF, pin files, lane table and scan chains equal and the rest changed; manifests in tools/manifests/release_1.1_*.txt"
s11_drc_top,2026-12-22 00:09,ea68545,fde_top,drc draws,,,,,0,,,"drc check alone with --seed 1 on release 1.1's top (same GDS as s11_record_top), 33 min at three threads: no marker in a judged rule; with the sign-off draw all 14 windows that hold rerouted wires were drawn (scripts/drc_windows/patch_windows.py; run record ""DRC draws on the patch"")"
ci_ffcf6e8,2026-12-22 00:45,ffcf6e8,both,CI,,,,,,,,"bash .ci/run in a fresh clone with an empty HOME at THREADS=4, after the release 1.1 manifests, records and documents: 6 passed, 0 failed, in 8.0 min"
hold_causes_1.1,2026-12-22 02:15,ea68545,both,hold causes,,,,,,,,"make hold-causes on release 1.1's build (s11_record): 1,199 and 10,443 hold buffers by delayed pin and launching point; 2,777 of the top's ahead of logic pass the inverter behind a QN-only flop to an SRAM pin (run record ""Causes of release 1.1's hold buffers"")"
gating_check_1.1,2026-12-22 02:15,ea68545,both,gating check,,,,,,,,"make gating-check on release 1.1's final netlists with draft lists outside the repository: 240 of 6,363 (3.8%) and 4,617 of 8,056 (57.3%) gated; fails as it should with a shortened list (run record ""Ungated-flop check on release 1.1"")"
targets_1.1,2026-12-22 02:20,ea68545,both,target check,,,,,,,,"make targets on release 1.1's build: TARGETS FAIL, 9 of 10 missed as expected; TARGETS OPEN with every miss listed in a scratch pending file; a stale row fails (run record ""Release 1.2 target check on release 1.1"")"
gating_shares,2026-12-22 02:00,d3d376e,both,simulation,,,,,,,,"make gating-shares: every clock_gate's enable counted in the partition's stream run (5,577 cycles) and the top's workload run (14,641 core cycles); four candidate banks above 75% left ungated (run record ""Clock gating plan for every bank"")"
gating_function_chan,2026-12-22 02:40,25ef663,fde_chan,signoff --only design bench coverage mutants,,,,,,,,"gated RTL: 4 of 4 pass; lines 98.7%, branches 98.6%; mutants 28 of 30 and 20 of 20"
gating_function_top,2026-12-22 02:55,25ef663,fde_top,signoff --only design bench coverage mutants,,,,,,,,"gated RTL: 4 of 4 pass; lines 97.9%, branches 97.8%; mutants 26 of 30 and 17 of 20 (control survivors 96, 106, 110)"
s12_layout_trials,2026-12-22 02:45,e1ecb21 + local changes,both,6_final,,,,,,,,"work-tree layouts of the hold steps at NUM_CORES=8: top hold buffers 3,419, 1,737, 2,372 and 1,333, partition 395 and 367 (run record ""Hold buffers fixed at their causes""); flat timing failed at scan_out[0] (-4.1 ps) and ring_out_valid (-1.2 ps) in shift at FF until the 40 ps output margin"
s12_trial_chan,2026-12-22 02:48,e1ecb21 + local changes,fde_chan,signoff,0.0,0,8.7,,0,,,"whole sign-off in the work tree: 28 pass, record fails (figures changed, not recorded); power 23.62 mW"
s12_trial_top,2026-12-22 03:10,e1ecb21 + local changes,fde_top,signoff,60.1,0,12.3,,0,5215,,"whole sign-off in the work tree: 27 pass; crossings failed on the renamed ring bridge FIFO words, clocks on scan_lockup_7_0/CLK slew 88 ps at TT (latch at a midpoint), levels on the trial partition run, record not recorded; top cell power 11.15 mW"
s12_check_chan,2026-12-22 03:15,e19d09d + local changes,fde_chan,signoff --only,0.0,0,8.0,,,,,"slack, clocks, electrical, power, frozen pass after the lockup move; power 23.64 mW (goals need placement, not run)"
s12_check_top,2026-12-22 03:17,e19d09d + local changes,fde_top,signoff --only,41.9,0,12.1,,,5240,,"slack, clocks, electrical, crossings, power, placement, frozen, structure pass; cell_power_mw 11.35"
s12_record_chan,2026-12-22 03:45,4748a7c,fde_chan,signoff --record,0.0,0,8.0,,0,5401,57.6,"clean checkout, make signoff with --record: SIGNOFF PASS (28); frozen 4 of 4 against release 1.0's DEF (ports, pins, pin_order, outline); placed_cells 35,085, power 23.64 mW, goals 3 of 3; mutants 28 of 30 and 20 of 20; coverage 98.7% and 98.6%"
s12_record_top,2026-12-22 03:55,4748a7c,fde_top,signoff --record,41.9,0,12.1,,0,5240,47.5,"same make signoff: SIGNOFF PASS (30); frozen 4 of 4; levels against s12_record_chan; placed_cells 29,873, own cell power 11.35 mW, goals 5 of 5; mutants 26 of 30 and 17 of 20; coverage 97.9% and 97.8%"
s12_equiv_1.1,2026-12-22 03:57,4748a7c,both,signoff --only equiv,,,,,,,,"second configurations against release 1.1's synthesized netlists rebuilt from ea68545: equiv 5 of 5 (partition) and 6 of 6 (top), scan_en at 0, gates as enables"
s12_record_checks,2026-12-22 03:57,4748a7c,both,own checks,,,9.3,,,,,"lane table, clock skew (37.4 ps SS, 33.2 ps FF; insertion 443.5 ps), flat timing (hold FF +9.3 func, shift pass), SLVT 9.6% and 6.5%, summed drop, scan shift, reset check, floorplan, gating (5.6%, 66.4%) and targets: all pass"
ci_4748a7c,2026-12-22 04:20,4748a7c,both,CI,,,,,,,,"bash .ci/run in a fresh clone with an empty HOME at THREADS=2, beside the release runs and the DRC draws: 6 passed (unit, script-tests, reset-check, bench-chan-sim, ci-function, ci-place), 0 failed, in 14.7 min"
s12_release_chan,2026-12-22 04:05,4748a7c,fde_chan,signoff --release,0.0,0,8.0,,0,5401,57.6,"release run on the layout of s12_record_chan: SIGNOFF PASS (29 passed, lock, frozen, goals and record among them); 7.6 min"
s12_release_top,2026-12-22 04:27,4748a7c,fde_top,signoff --release,41.9,0,12.1,,0,5240,47.5,"release run on the layout of s12_record_top: SIGNOFF PASS (31 passed, lock, frozen, levels, goals and record among them); levels passes against s12_release_chan; 22.6 min beside CI and the DRC draws"
s12_handoff,2026-12-22 04:30,4748a7c,both,hand-off,,,,,,,,"make -j3 handoff in the clean checkout from a clean tree (the run after the release runs saw runs/signoff.csv changed by the record): SDC COMPARISON PASS within 1.0 ps; against release 1.1 the LEF and every pin file are equal at both levels (3 of 16 and 5 of 19 files), the rest changed; manifests not committed until the release is cut"
s12_gate_enables,2026-12-22 04:36,4748a7c,both,timer query,,,,,,,,"scratch query in the clean checkout: slack_max at every ICG ENA pin on the final databases with sign-off's SS and FF extraction of s12_record; worst +130.8 ps (partition, u_chan_regs.u_noise_gate) and +87.0 ps (top, u_training_estimator.u_clock_gate) in func, over 5 ns in shift"
s12_drc_chan,2026-12-22 04:45,4748a7c,fde_chan,drc draws,,,,,0,,,"drc check alone with --seed 1 to 7 and 15 on the work tree's layout of 4748a7c (same GDS as s12_record_chan), 9 to 14 min each at two threads: no marker in a judged rule; with the sign-off draw 99 of 100 windows drawn (run record ""DRC draws on the candidate"")"
s12_drc_top,2026-12-22 05:18,4748a7c,fde_top,drc draws,,,,,0,,,"drc check alone with --seed 1, 2, 4, 5 and 7 to 10 on the same layout as s12_record_top, 31 to 59 min each at two or three threads: no marker in a judged rule; with the sign-off draw 630 of 1,020 windows drawn, 553 reached with seed 8"
ci_7f16d00,2026-12-22 05:31,7f16d00,both,CI,,,,,,,,"bash .ci/run in a fresh clone with an empty HOME at THREADS=4, after the candidate's records and documents: 6 passed, 0 failed, in 8.8 min"
