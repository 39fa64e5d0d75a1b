name,figure,value
fde_chan,cell_area_um2,5401.15
fde_chan,core_area_um2,8984.55
fde_chan,die_area_um2,9004.14
fde_chan,excepted_endpoints,124
fde_chan,exceptions,9
fde_chan,hold_slack_ns,0.008023
fde_chan,max_delays_ns,0.85
fde_chan,period_ns,0.941176
fde_chan,power_mw,23.6384
fde_chan,setup_slack_ns,0
fde_chan,synth_cells,33136
fde_chan,timed_endpoints,25378
fde_chan,wire_length_um,133343
fde_top,bench_llr_slots_per_kcycle,6000
fde_top,cell_area_um2,5240.01
fde_top,cell_power_mw,11.3512
fde_top,core_area_um2,99318.5
fde_top,die_area_um2,99506.4
fde_top,excepted_endpoints,260
fde_top,exceptions,14
fde_top,hold_slack_ns,0.012121
fde_top,max_delays_ns,0.85
fde_top,period_ns,0.941176
fde_top,power_mw,350.098
fde_top,setup_slack_ns,0.041872
fde_top,synth_cells,23556
fde_top,timed_endpoints,37034
fde_top,wire_length_um,332268
