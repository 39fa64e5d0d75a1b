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
