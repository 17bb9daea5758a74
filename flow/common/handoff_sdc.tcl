# DESIGN
# One corner a session, so that the drivers name that corner's library and the mean clock
# arrival is taken at that corner. The lanes of the top are timed by their own Liberty.
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_LEVEL)
read_spef $::env(HANDOFF_SPEF)

# CONSTRAINTS
# The mode's own constraints with the tree built, read after the SPEF so that port delays
# refer to the register at the mean arrival of the extracted tree. SIGNOFF_ROLE, which the
# make rule sets to the corner, gives the top's partner clock its latency.
set ::clock_tree_built 1
source $::env(HANDOFF_SOURCE_SDC)
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} {
    set_propagated_clock $clock
  }
}

write_sdc -no_timestamp $::env(HANDOFF_SDC)
