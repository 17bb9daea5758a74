set sdc_mode flow
source constraints/ipt_lane/ipt_lane.sdc
