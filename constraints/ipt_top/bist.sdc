set sdc_mode bist
source constraints/ipt_top/ipt_top.sdc
