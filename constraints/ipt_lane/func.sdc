set sdc_mode func
source constraints/ipt_lane/ipt_lane.sdc
