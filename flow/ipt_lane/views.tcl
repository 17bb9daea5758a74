# LIBRARIES
# One corner a session: with several corners loaded, the fast view takes the slow corner's
# clock to output and hides hold misses at the top.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_lef $::env(VIEW_TECH_LEF)
foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
read_db $::env(VIEW_DB)

# The views are read without port drivers, which the model would otherwise count into every
# arc. The top's own constraints drive the lane pins.
# Port delays follow the tree once it is built.
set ::sdc_views 1
set ::clock_tree_built [info exists ::env(VIEW_SPEF)]
source $::env(VIEW_RC)
if {$::clock_tree_built} {
  read_spef $::env(VIEW_SPEF)
  read_sdc constraints/ipt_lane/func.sdc
} else {
  read_sdc constraints/ipt_lane/func.sdc
  estimate_parasitics -placement
}

write_timing_model -library_name ipt_lane_$::env(VIEW_CORNER) -cell_name ipt_lane $::env(VIEW_LIB)
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
