set sdc_mode func
source constraints/ipt_top/ipt_top.sdc
