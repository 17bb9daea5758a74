source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

# CONSTRAINTS
# The functional constraints with the tree built, so that port delays follow the tree.
set ::clock_tree_built 1
set sdc_mode func
source $::env(HANDOFF_SDC)

# NET NAMES
# A net that bears a port's name but is not the port's net would be renamed by the netlist
# writer alone, and SPEF and SDC would then name another net. It is renamed here for all three.
set block [ord::get_db_block]
foreach net [$block getNets] {
  set name [$net getName]
  set port [$block findBTerm $name]
  if {$port ne "NULL" && [$port getNet] ne $net} {
    $net rename "${name}_internal"
  }
}

# PARASITICS
extract_parasitics -ext_model_file $::env(RCX_RULES)

# VIEWS
set out $::env(HANDOFF_DIR)
write_spef $out/$::env(DESIGN_NAME).spef
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/$::env(DESIGN_NAME).v
write_sdc -no_timestamp $out/$::env(DESIGN_NAME).sdc
write_def $out/$::env(DESIGN_NAME).def
