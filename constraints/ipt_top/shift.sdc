set sdc_mode shift
source constraints/ipt_top/ipt_top.sdc
