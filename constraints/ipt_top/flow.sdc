set sdc_mode flow
source constraints/ipt_top/ipt_top.sdc
