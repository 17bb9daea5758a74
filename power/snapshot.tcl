read_db $::env(LAYOUT_DB)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST)
write_def $::env(LAYOUT_DEF)
