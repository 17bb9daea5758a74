set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> edge drive vt]} {
    continue
  }
  set scan_master [$db findMaster "SDF${edge}x${drive}_ASAP7_75t_${vt}"]
  if {$scan_master eq "NULL"} {
    error "no scan twin for $master_name"
  }

  # The scan twin has two more pins, so the instance is rebuilt under the same name, with SE
  # on scan_en. SI is joined when the chains are stitched after placement.
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

puts "scan swap: $swapped flops"
