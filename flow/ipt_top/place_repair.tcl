estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -verbose
