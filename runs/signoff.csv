name,figure,value
ipt_lane,cell_area_um2,18314.5
ipt_lane,core_area_um2,49419.2
ipt_lane,die_area_um2,50562
ipt_lane,excepted_endpoints,46122
ipt_lane,exceptions,6
ipt_lane,hold_slack_ns,0.009244
ipt_lane,period_ns,0.833
ipt_lane,power_mw,74.275
ipt_lane,setup_slack_ns,0.047558
ipt_lane,synth_cells,92096
ipt_lane,timed_endpoints,98745
ipt_lane,wire_length_um,1.02982e+06
ipt_top,bench_steady_from_ns,3456.5
ipt_top,bench_steady_to_ns,33444.5
ipt_top,bench_tone_cycles,47.99
ipt_top,cell_area_um2,6542.88
ipt_top,core_area_um2,471258
ipt_top,die_area_um2,474250
ipt_top,excepted_endpoints,17208
ipt_top,exceptions,21
ipt_top,hold_slack_ns,0.009973
ipt_top,max_delays_ns,1.944
ipt_top,period_ns,0.833
ipt_top,power_mw,385.274
ipt_top,setup_slack_ns,0.02212
ipt_top,slot_us,241.87
ipt_top,synth_cells,25253
ipt_top,timed_endpoints,42136
ipt_top,wire_length_um,1.18991e+06
