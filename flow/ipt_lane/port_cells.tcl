set block [ord::get_db_block]

proc port_point {bterm} {
  set core [[ord::get_db_block] getCoreArea]
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax])}]
  return [list $x $y]
}

# Cells are dropped on a spot and spread by detailed placement.
proc move_to {inst point} {
  set core [[ord::get_db_block] getCoreArea]
  set width [[$inst getMaster] getWidth]
  set x [expr {min(max([lindex $point 0] - $width / 2, [$core xMin]), [$core xMax] - $width)}]
  $inst setLocation $x [lindex $point 1]
  $inst setPlacementStatus PLACED
}

# Draws a cell to within reach (um) of a pin.
proc pull_to {inst point reach} {
  set block [ord::get_db_block]
  set reach [expr {$reach * [$block getDbUnitsPerMicron]}]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lassign $point pin_x pin_y
  set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
  if {$distance > $reach} {
    set share [expr {double($reach) / $distance}]
    set x [expr {round($pin_x + $share * ($x - $pin_x))}]
    set y [expr {round($pin_y + $share * ($y - $pin_y))}]
  }
  move_to $inst [list $x $y]
  return [list $x $y]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc loads_of {net} {
  lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}
}

proc is_register {inst} {
  regexp {^SDF[HL]x} [[$inst getMaster] getName]
}

proc port_buffer {block master name point} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  move_to $inst $point
  return $inst
}

proc safe_name {text} {
  regsub -all {[^A-Za-z0-9_]} $text _
}

# Removes a buffer, or a pair of inverters, whose output loads and ports then hang on the net
# that fed it.
proc bypass {first {second ""}} {
  set last [expr {$second eq "" ? $first : $second}]
  set in_net [[$first findITerm A] getNet]
  set out_net [[$last findITerm Y] getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] ne $last} {
      $iterm disconnect
      $iterm connect $in_net
    }
  }
  foreach bterm [$out_net getBTerms] {
    $bterm disconnect
    $bterm connect $in_net
  }
  set middle [expr {$second eq "" ? "" : [[$first findITerm Y] getNet]}]
  odb::dbInst_destroy $first
  if {$second ne ""} {
    odb::dbInst_destroy $second
    odb::dbNet_destroy $middle
  }
  odb::dbNet_destroy $out_net
}

proc kind {inst} {
  set master [[$inst getMaster] getName]
  if {[string match "BUF*" $master] || [string match "HB*" $master]} {
    return buffer
  }
  if {[string match "INV*" $master]} {
    return inverter
  }
  return other
}

set moved 0
set added 0
set bypassed 0

# OUTPUTS
# Each output is followed back through buffers and inverters to its register. Buffers and
# pairs of inverters on that way, left by timing-driven placement, are taken out. Every other
# load on the way is moved behind a buffer of its own, so the port arc drives the port alone.
# The register, any inverter left and a new port buffer are put on the pin. The port buffer is a
# fast one (SLVT) to keep the clock to output short.
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[string match "scan_out*" $name]} {
    continue
  }
  set point [port_point $bterm]

  set source ""
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [driver_of [$bterm getNet]]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {[is_register $inst]} {
      set source $inst
      break
    }
    if {[kind $inst] eq "other"} {
      break
    }
    # The way back is walked from the port again after each removal.
    set way {}
    set search [$bterm getNet]
    while {[set driver [driver_of $search]] ne "" && ![is_register [$driver getInst]] && [kind [$driver getInst]] ne "other"} {
      set way [linsert $way 0 [$driver getInst]]
      set search [[[$driver getInst] findITerm A] getNet]
    }
    if {$driver eq "" || ![is_register [$driver getInst]]} {
      break
    }
    set removed 0
    for {set index 0} {$index < [llength $way]} {incr index} {
      set cell [lindex $way $index]
      set next [lindex $way [expr {$index + 1}]]
      if {[kind $cell] eq "buffer"} {
        bypass $cell
        set removed 1
        break
      }
      if {$next ne "" && [kind $next] eq "inverter" && [llength [loads_of [[$cell findITerm Y] getNet]]] == 1} {
        bypass $cell $next
        set removed 1
        break
      }
    }
    incr bypassed $removed
    if {!$removed} {
      set source [$driver getInst]
      break
    }
  }
  if {$source eq ""} {
    puts "port cells: $name is not driven by a register through buffers and inverters, left in place"
    continue
  }

  set stages {}
  set search [$bterm getNet]
  while {[set driver [driver_of $search]] ne "" && [$driver getInst] ne $source} {
    set stages [linsert $stages 0 [$driver getInst]]
    set search [[[$driver getInst] findITerm A] getNet]
  }
  set stages [linsert $stages 0 $source]
  move_to $source $point
  set spot $point
  set index 0
  foreach stage $stages {
    set stage_net [[$stage findITerm [expr {$stage eq $source ? "QN" : "Y"}]] getNet]
    set next [lindex $stages [expr {$index + 1}]]
    set side {}
    foreach load [loads_of $stage_net] {
      if {$next eq "" || [$load getInst] ne $next} {
        lappend side $load
      }
    }
    if {[llength $side] > 0} {
      set base [safe_name "${name}_side_$index"]
      set side_net [odb::dbNet_create $block "${base}_net"]
      foreach load $side {
        $load disconnect
        $load connect $side_net
      }
      set side_buffer [port_buffer $block BUFx2_ASAP7_75t_R $base $spot]
      [$side_buffer findITerm A] connect $stage_net
      [$side_buffer findITerm Y] connect $side_net
      incr added
    }
    if {$stage ne $source} {
      move_to $stage $spot
    }
    incr moved
    incr index
  }

  set last_net [$bterm getNet]
  set base [safe_name "${name}_port"]
  $bterm disconnect
  # The net behind the port buffer would keep the port's name, which a reader of the DEF takes
  # for the port itself.
  $last_net rename "${base}_driver"
  set port_net [odb::dbNet_create $block "${base}_net"]
  $bterm connect $port_net
  set buffer [port_buffer $block BUFx4_ASAP7_75t_SL $base $point]
  [$buffer findITerm A] connect $last_net
  [$buffer findITerm Y] connect $port_net
  incr added
}

# INPUTS
# Each input gets a buffer at its pin. Where the input feeds one register, directly or through
# one gate that feeds nothing else, buffers and pairs of inverters on the way are taken out, and
# the gate and register are drawn to within 20 um of the pin. They are not put on the pin,
# because that lengthened the register's paths into the core by more than the setup at the pin
# gained (a 65 ps miss from tone_data_q[0]). The 20 um add about 3.5 fF to the input arc.
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND CLOCK} || $name eq "clk"} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [loads_of $net]] == 0} {
    continue
  }
  set point [port_point $bterm]

  set base [safe_name "${name}_port"]
  set inner_net [odb::dbNet_create $block "${base}_net"]
  foreach load [loads_of $net] {
    $load disconnect
    $load connect $inner_net
  }
  set buffer [port_buffer $block BUFx2_ASAP7_75t_R $base $point]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inner_net
  incr added

  set gate ""
  set search $inner_net
  for {set depth 0} {$depth < 32} {incr depth} {
    set loads [loads_of $search]
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    if {[is_register $inst]} {
      set spot [pull_to $inst $point 20]
      incr moved
      if {$gate ne ""} {
        puts "port cells: $name passes [[$gate getMaster] getName] [$gate getName] before its register"
        move_to $gate $spot
        incr moved
      }
      break
    }
    set out_net ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set out_net [$iterm getNet]
      }
    }
    if {$out_net eq ""} {
      break
    }
    if {[kind $inst] eq "buffer"} {
      bypass $inst
      incr bypassed
      continue
    }
    set after [loads_of $out_net]
    if {[kind $inst] eq "inverter" && [llength $after] == 1 && [kind [[lindex $after 0] getInst]] eq "inverter"} {
      bypass $inst [[lindex $after 0] getInst]
      incr bypassed
      continue
    }
    if {$gate ne "" || [kind $inst] ne "other"} {
      break
    }
    set gate $inst
    set search $out_net
  }
}

puts "port cells: $moved cells drawn to their pins, $added buffers added, $bypassed buffers or inverter pairs removed"
