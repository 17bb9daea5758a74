name,figure,value
ipt_lane,cell_area_um2,18389.9
ipt_lane,core_area_um2,49419.2
ipt_lane,die_area_um2,50562
ipt_lane,excepted_endpoints,46114
ipt_lane,exceptions,6
ipt_lane,hold_slack_ns,-0.070968
ipt_lane,period_ns,0.833
ipt_lane,power_mw,77.1541
ipt_lane,setup_slack_ns,0.014838
ipt_lane,synth_cells,92039
ipt_lane,timed_endpoints,100013
ipt_lane,wire_length_um,1.02774e+06
