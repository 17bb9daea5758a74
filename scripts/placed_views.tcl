foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]

# PORT NETS
# A port whose net has another name while a second net bears the port's name gets a netlist in
# which the SPEF's name of that second net means the port net. Both are renamed before anything
# is written, so the netlist, the SPEF and the DEF agree.
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getName] eq $name} {
    continue
  }
  set other [$block findNet $name]
  if {$other ne "NULL"} {
    $other rename "[regsub -all {[^A-Za-z0-9_]} $name _]_drive"
  }
  $net rename $name
}

# PARASITICS FROM PLACEMENT
source $::env(VIEW_RC)
estimate_parasitics -placement -spef_file $::env(VIEW_SPEF)

write_verilog $::env(VIEW_NETLIST)
write_def $::env(VIEW_DEF)
