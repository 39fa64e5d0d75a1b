name,figure,value
fde_chan,cell_area_um2,5402.15
fde_chan,core_area_um2,8984.55
fde_chan,die_area_um2,9004.14
fde_chan,excepted_endpoints,124
fde_chan,exceptions,9
fde_chan,hold_slack_ns,0.005629
fde_chan,max_delays_ns,0.85
fde_chan,period_ns,0.941176
fde_chan,power_mw,23.6492
fde_chan,setup_slack_ns,0
fde_chan,synth_cells,33108
fde_chan,timed_endpoints,25420
fde_chan,wire_length_um,134145
fde_top,bench_llr_slots_per_kcycle,6000
fde_top,cell_area_um2,5344.59
fde_top,cell_power_mw,11.3342
fde_top,core_area_um2,99318.5
fde_top,die_area_um2,99506.4
fde_top,excepted_endpoints,270
fde_top,exceptions,14
fde_top,hold_slack_ns,0.013118
fde_top,max_delays_ns,0.85
fde_top,period_ns,0.941176
fde_top,power_mw,350.167
fde_top,setup_slack_ns,0
fde_top,synth_cells,23823
fde_top,timed_endpoints,37152
fde_top,wire_length_um,331827
