source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(LAYOUT_DB) 2_floorplan.sdc
write_def $::env(LAYOUT_DEF)
