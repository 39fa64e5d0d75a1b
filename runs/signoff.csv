name,figure,value
fde_chan,bench_llr_slots_per_kcycle,6000
fde_chan,cell_area_um2,6479.47
fde_chan,core_area_um2,10664.6
fde_chan,die_area_um2,10685.2
fde_chan,excepted_endpoints,126
fde_chan,exceptions,10
fde_chan,hold_slack_ns,0.007813
fde_chan,max_delays_ns,0.85
fde_chan,period_ns,0.941176
fde_chan,power_mw,24.5499
fde_chan,setup_slack_ns,0
fde_chan,synth_cells,38738
fde_chan,timed_endpoints,33652
fde_chan,wire_length_um,160324
