set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT_DIR)
file mkdir $out_dir

# LIBRARIES
# The standard cells come first because the first library sets the time unit.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}
read_lef $::env(SYNTH_TECH_LEF)
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_thread_count $::env(SYNTH_THREADS)

# SOURCES
set rtl_options [list -top $top]
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_FILES)

# REGISTERS
# Registers keep their names and are never merged, so that the sign-off comparison of the
# netlist with the RTL can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# BUILD
synthesize -effort high -stages $out_dir/stages
report_results > $out_dir/results.txt
report_estimate > $out_dir/estimate.txt
report_cell_usage -flat > $out_dir/cells.txt
write_netlist $out_dir/$top.v
