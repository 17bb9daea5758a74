source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

# NET NAMES
# A net that bears a port's name but is not the port's net would be renamed by the netlist
# writer alone, and the SPEF and the hand-off SDC would then name another net. It is renamed
# here for all of them.
set block [ord::get_db_block]
foreach net [$block getNets] {
  set name [$net getName]
  set port [$block findBTerm $name]
  if {$port ne "NULL" && [$port getNet] ne $net} {
    $net rename "${name}_internal"
  }
}

# PARASITICS
# The kit has one extraction deck, so every corner gets the same parasitics, as in sign-off,
# and the corners differ in their cell libraries alone.
extract_parasitics -ext_model_file $::env(RCX_RULES)

# VIEWS
set out $::env(HANDOFF_DIR)
foreach corner $::env(HANDOFF_CORNERS) {
  write_spef $out/$::env(DESIGN_NAME)_$corner.spef
}
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/$::env(DESIGN_NAME).v
write_def $out/$::env(DESIGN_NAME).def
