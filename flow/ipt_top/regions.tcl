source $::env(PROJECT_DIR)/flow/common/scan_lib.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set head_east [expr {$core_lx + $::env(HEAD_WIDTH)}]

# The spine lies between the south lanes' top edge and the north lanes' bottom edge.
set lane_master [[ord::get_db] findMaster ipt_lane]
set lane_height [expr {[$lane_master getHeight] / double($dbu)}]
set spine_south [expr {$core_ly + $lane_height}]
set spine_north [expr {$spine_south + $::env(SPINE_HEIGHT)}]

# Cells that join no group, such as port buffers and gates shared between units, are kept out
# of the regions by global placement, so every region leaves free rows beside it. The spine
# stages take the middle of the spine.
set edge_margin 4.0
set spine_margin 8.0
set region_fill 0.4

# UNITS OF THE ANCHORS
# Registers and clock gates carry their module path in their names. Lane k serves column k/2,
# and the decoder-clock registers and the soft port go to the head's south end. The clock and
# reset unit's registers stand at the clock root, where the tree puts them, and its logic must
# go with them: left in the head, it sent each of their paths across half the die and back. The
# TAP reset's synchroniser is read by the BIST control and stays in the head.
proc anchor_unit {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {$master eq "ipt_lane"} {
    regexp {(\d+)\D*$} $name -> lane
    return "column[expr {$lane / 2}]"
  }
  if {![regexp {^(SDF|DFF|ICG)} $master]} {
    return ""
  }
  if {[regexp {^g_column\\?\[(\d+)\\?\]\.u_spine_stage\.} $name -> column]} {
    return "column$column"
  }
  if {[string match "u_soft_port.*" $name]} {
    return "decoder"
  }
  if {[string match "u_clock_reset.*" $name] && ![string match "ICG*" $master]
      && ![string match "u_clock_reset.u_trst_to_core.*" $name]} {
    return "clock"
  }
  if {![string match "ICG*" $master] && [scan_clock_port [$inst findITerm CLK]] eq "dec_clk"} {
    return "decoder"
  }
  return "head"
}

set anchors 0
foreach inst [$block getInsts] {
  set unit [anchor_unit $inst]
  if {$unit ne ""} {
    set ::sinks_of([$inst getId]) [list $unit]
    set ::sources_of([$inst getId]) [list $unit]
    incr anchors
  }
}

# UNITS OF THE LOGIC
# A gate joins the unit that its outputs reach through other gates, or else the unit that drives
# it, such as the inverter behind a spine register that feeds both the column's lanes and the
# next column. A gate between two columns alone joins the western one, so the OR that forms a
# column's gate enable sits beside the previous column, whose registers sample it.
proc port_unit {bterm} {
  set name [$bterm getName]
  if {[string match "scan_*" $name]} {
    return {}
  }
  if {[string match "soft_*" $name] || [string match "dec_*" $name]} {
    return {decoder}
  }
  return {head}
}

proc signal_nets {inst direction} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {$direction eq "out" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend nets $net
    }
  }
  return $nets
}

proc reached_units {inst} {
  set id [$inst getId]
  if {[info exists ::sinks_of($id)]} {
    return $::sinks_of($id)
  }

  # A gate met again on the way counts as reaching nothing, so a combinational loop ends.
  set ::sinks_of($id) {}
  set units {}
  foreach net [signal_nets $inst out] {
    foreach bterm [$net getBTerms] {
      lappend units {*}[port_unit $bterm]
    }
    foreach sink [$net getITerms] {
      if {[$sink isInputSignal]} {
        lappend units {*}[reached_units [$sink getInst]]
      }
    }
  }
  set ::sinks_of($id) [lsort -unique $units]
  return $::sinks_of($id)
}

proc driving_units {inst} {
  set id [$inst getId]
  if {[info exists ::sources_of($id)]} {
    return $::sources_of($id)
  }

  set ::sources_of($id) {}
  set units {}
  foreach net [signal_nets $inst in] {
    foreach bterm [$net getBTerms] {
      lappend units {*}[port_unit $bterm]
    }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        lappend units {*}[driving_units [$driver getInst]]
      }
    }
  }
  set ::sources_of($id) [lsort -unique $units]
  return $::sources_of($id)
}

set members [dict create]
set free 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed] || ![string match "CORE*" [$master getType]]} {
    continue
  }
  set sinks [reached_units $inst]
  set sources [driving_units $inst]
  set touched [lsort -unique [concat $sinks $sources]]
  if {[llength $sinks] == 1} {
    dict lappend members $sinks $inst
  } elseif {[llength $sources] == 1} {
    dict lappend members $sources $inst
  } elseif {[llength $touched] == 2 && [llength [lsearch -all -glob $touched "column*"]] == 2} {
    dict lappend members [lindex $touched 0] $inst
  } else {
    incr free
  }
}

proc member_area {insts dbu} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
  }
  return [expr {$area / ($dbu * $dbu)}]
}

# REGION BOXES
# Each spine stage sits in the spine at its own column, under the span of the lanes' port pins.
set pin_lo 1e9
set pin_hi -1e9
foreach mterm [$lane_master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} {
    continue
  }
  set box [$mterm getBBox]
  set pin_lo [expr {min($pin_lo, [$box xMin] / double($dbu))}]
  set pin_hi [expr {max($pin_hi, [$box xMax] / double($dbu))}]
}

set boxes [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ipt_lane"} {
    continue
  }
  regexp {(\d+)\D*$} [$inst getName] -> lane
  set lane_x [expr {[[$inst getBBox] xMin] / double($dbu)}]
  dict set boxes "column[expr {$lane / 2}]" [list [expr {$lane_x + $pin_lo}] [expr {$spine_south + $spine_margin}] \
    [expr {$lane_x + $pin_hi}] [expr {$spine_north - $spine_margin}]]
}

# The decoder region is sized from its members at the planned fill, and the head region takes
# the rest of the head column above it.
set head_width [expr {$head_east - $edge_margin - $core_lx}]
set decoder_height [expr {[member_area [dict get $members decoder] $dbu] / ($head_width * $region_fill)}]
set decoder_top [expr {$core_ly + $decoder_height}]
dict set boxes decoder [list $core_lx $core_ly [expr {$head_east - $edge_margin}] $decoder_top]
dict set boxes head [list $core_lx [expr {$decoder_top + $edge_margin}] [expr {$head_east - $edge_margin}] $core_uy]

# The clock unit's region is centred on the core_clk pin, in the spine between the stages of
# columns 1 and 2, and sized from its members at the planned fill.
set clock_pin [[$block findBTerm core_clk] getBBox]
set clock_x [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2.0 / $dbu}]
set gap_west [lindex [dict get $boxes column1] 2]
set gap_east [lindex [dict get $boxes column2] 0]
set clock_south [expr {$spine_south + $spine_margin}]
set clock_north [expr {$spine_north - $spine_margin}]
set clock_width [expr {[member_area [dict get $members clock] $dbu] / (($clock_north - $clock_south) * $region_fill)}]
set clock_west [expr {max($gap_west + $edge_margin, $clock_x - $clock_width / 2)}]
set clock_east [expr {min($gap_east - $edge_margin, $clock_west + $clock_width)}]
dict set boxes clock [list $clock_west $clock_south $clock_east $clock_north]

# REGIONS AND GROUPS
dict for {unit box} $boxes {
  set region [odb::dbRegion_create $block "region_$unit"]
  lassign $box lx ly ux uy
  odb::dbBox_create $region [expr {round($lx * $dbu)}] [expr {round($ly * $dbu)}] \
    [expr {round($ux * $dbu)}] [expr {round($uy * $dbu)}]
  set group [odb::dbGroup_create $region "group_$unit"]
  set insts [dict get $members $unit]
  foreach inst $insts {
    $group addInst $inst
  }
  set fill [expr {[member_area $insts $dbu] / (($ux - $lx) * ($uy - $ly))}]
  puts [format "region %-8s %7.2f %7.2f %7.2f %7.2f  %5d cells  fill %.2f" $unit $lx $ly $ux $uy [llength $insts] $fill]
}
puts "regions: $anchors anchors, $free cells left free"
