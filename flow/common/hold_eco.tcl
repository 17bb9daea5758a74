source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

# Setup and hold that the router's wires take away are mended here, on the routed database,
# with extracted parasitics: new hold buffers are placed into the space of removed fillers, only
# their nets and those of resized cells are routed again, and the fillers go back.

# CONSTRAINTS AND PARASITICS
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
# The extracted parasitics reach timing through a SPEF file.
set spef $::env(RESULTS_DIR)/5_route_eco.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef
puts "hold eco: before"
report_worst_slack -min -digits 2

# REPAIR
# Setup that the router's wires take away is mended first, by threshold voltage and size
# within each cell's footprint, so that no cell moves. The hold repair then keeps that slack.
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
set_dont_use $::env(DONT_USE_CELLS)
puts "setup eco: before"
report_worst_slack -max -digits 2
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence "vt_swap,size" -match_cell_footprint
puts "setup eco: after"
report_worst_slack -max -digits 2
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_cell_moves -match_cell_footprint

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    lappend changed $inst
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] ne "FIRM"} {
    $inst setPlacementStatus LOCKED
  }
}
puts "hold eco: [llength $changed] new or resized cells"
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# ROUTING
# Only the nets on new or resized cells lose their wires; the router's incremental passes
# route them again.
global_route -start_incremental
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
  }
}
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 0
filler_placement $::env(FILL_CELLS)
global_connect

# RESULT
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef
puts "hold eco: [llength $nets] nets routed again"
report_worst_slack -min -digits 2
report_worst_slack -max -digits 2
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
