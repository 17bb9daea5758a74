# The clock port that drives a register's clock pin, through buffers, inverters and clock gates.
proc scan_clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match "ICG*" $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Scan flops, each as {instance x y falling}.
proc scan_flops {block} {
  set flops {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^SDF([HL])x} $master -> edge]} {
      continue
    }
    set box [$inst getBBox]
    lappend flops [list $inst [$box xCenter] [$box yCenter] [expr {$edge eq "L"}]]
  }
  return $flops
}

# Orders flops in horizontal bands, alternating direction, so that each link is short.
# Falling-edge flops go last, so a chain never passes from a falling to a rising edge.
proc scan_order {flops band} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y falling
    set row [expr {int($y / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $falling $row $along $inst]
  }
  # lsort is a stable merge sort, so sorting by the minor keys first gives the full order.
  set ordered [lsort -integer -index 2 $keyed]
  set ordered [lsort -integer -index 1 $ordered]
  set ordered [lsort -integer -index 0 $ordered]
  return [lmap entry $ordered {lindex $entry 3}]
}

# The net behind any buffers that placement put in front of a port.
proc scan_source_net {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match "BUF*" [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

# Turns a chain round when its far end lies nearer to where the chain enters.
proc scan_start_near {chain x y} {
  set first [[lindex $chain 0] getBBox]
  set last [[lindex $chain end] getBBox]
  set to_first [expr {abs([$first xCenter] - $x) + abs([$first yCenter] - $y)}]
  set to_last [expr {abs([$last xCenter] - $x) + abs([$last yCenter] - $y)}]
  if {$to_last < $to_first} {
    return [lreverse $chain]
  }
  return $chain
}

# The rising-edge flop nearest a port, leaving out those taken and those whose name matches
# the pattern. Each load already on a flop's QN counts as load_weight of distance, so that a
# chain end that drives a port is not also slowed by functional fan-out.
proc scan_nearest {flops bterm taken pattern {load_weight 0}} {
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach flop $flops {
    lassign $flop inst flop_x flop_y falling
    if {$falling || $inst in $taken || ($pattern ne "" && [string match $pattern [$inst getName]])} {
      continue
    }
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    set q_net [[$inst findITerm QN] getNet]
    if {$load_weight > 0 && $q_net ne "NULL"} {
      set distance [expr {$distance + $load_weight * ([llength [$q_net getITerms]] - 1)}]
    }
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no free flop for [$bterm getName]"
  }
  return $best
}

# A chain must not end on the first stage of a synchroniser, whose output may feed nothing but
# the second stage. Such a flop is moved one place up the chain.
proc scan_fix_end {chain pattern} {
  set last [expr {[llength $chain] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![string match $pattern [[lindex $chain $index] getName]]} {
      break
    }
  }
  if {$index < 0 || $index == $last} {
    return $chain
  }
  set keep [lindex $chain $index]
  return [concat [lreplace $chain $index $index] [list $keep]]
}

# Joins scan_in to the first SI, each QN to the next SI, and the last QN to scan_out through a
# new buffer, which replaces the tie cell that drove scan_out in the netlist. The buffer is put
# on the port pin, because one next to the last flop left the whole wire to the pin on the port.
proc scan_q_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# A new buffer on the pin's own spot, pulled into the core.
proc scan_pin_buffer {block master_name name bterm} {
  set master [[ord::get_db] findMaster $master_name]
  set buffer [odb::dbInst_create $block $master $name]
  set pin [$bterm getBBox]
  set core [$block getCoreArea]
  set width [$master getWidth]
  set x [expr {([$pin xMin] + [$pin xMax] - $width) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc scan_link {block chain in_net out_port name {buffer_name BUFx2_ASAP7_75t_R}} {
  # A chain that starts at a scan_in port gets a buffer on the pin. The port then drives one
  # cell, as every switching port must, and hold repair has a net of its own behind it.
  set in_bterms [lmap bterm [$in_net getBTerms] {expr {[$bterm getIoType] eq "INPUT" ? $bterm : [continue]}}]
  if {[llength $in_bterms]} {
    set in_buffer [scan_pin_buffer $block BUFx2_ASAP7_75t_R "${name}_in" [lindex $in_bterms 0]]
    set first_net [odb::dbNet_create $block "${name}_in_net"]
    [$in_buffer findITerm A] connect $in_net
    [$in_buffer findITerm Y] connect $first_net
    set in_net $first_net
  }
  [[lindex $chain 0] findITerm SI] connect $in_net
  for {set index 1} {$index < [llength $chain]} {incr index} {
    set previous [scan_q_net $block [lindex $chain [expr {$index - 1}]]]
    [[lindex $chain $index] findITerm SI] connect $previous
  }
  set tail [scan_q_net $block [lindex $chain end]]

  set out_bterm [$block findBTerm $out_port]
  set old_net [$out_bterm getNet]
  $out_bterm disconnect
  set out_net [odb::dbNet_create $block "${name}_net"]
  $out_bterm connect $out_net
  # Remove the port buffer and tie cell that drove scan_out before, once nothing else reads them.
  while {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0 && [llength [$old_net getITerms]] == 1} {
    set driver [[lindex [$old_net getITerms] 0] getInst]
    if {![regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
      break
    }
    set input [$driver findITerm A]
    set next_net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old_net
    set old_net $next_net
  }
  set buffer [scan_pin_buffer $block $buffer_name $name $out_bterm]
  [$buffer findITerm A] connect $tail
  [$buffer findITerm Y] connect $out_net
}
