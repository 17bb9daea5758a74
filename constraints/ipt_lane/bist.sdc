set sdc_mode bist
source constraints/ipt_lane/ipt_lane.sdc
