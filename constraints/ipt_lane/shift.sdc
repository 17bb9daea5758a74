set sdc_mode shift
source constraints/ipt_lane/ipt_lane.sdc
