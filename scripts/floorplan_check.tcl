set level $::env(CHECK_LEVEL)
set failures 0
set checks 0

proc verdict {name ok detail} {
  global failures checks
  incr checks
  if {$ok} {
    puts "PASS  $name  $detail"
  } else {
    puts "FAIL  $name  $detail"
    incr failures
  }
}

proc um {value} {
  global dbu
  expr {$value / double($dbu)}
}

# FLOW SETTINGS
set settings [dict create]
set config [open $::env(CHECK_CONFIG)]
while {[gets $config line] >= 0} {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config

proc setting {name} {
  global settings
  if {![dict exists $settings $name]} {
    error "the flow settings have no $name"
  }
  dict get $settings $name
}

# LAYOUT
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# TARGETS
# Figures of the plan, section Floorplan, and of the requirements.
if {$level eq "ipt_lane"} {
  set die_size {318 159}
  set die_tolerance 0.01
  set top_layer M6
  set supply_layer M6
  # The specification's utilisation is a target, met within one point.
  set utilization_target {61.0 63.0}
  set chain_count 8
} else {
  set die_size {1355 350}
  set die_tolerance 2.0
  set top_layer M7
  set supply_layer M9
  set utilization_target {0.0 100.0}
  set chain_count 34
  set channel_max 12.0
  set spine_height 30.0
  set head_width 40.0
}

# DIE AND UTILIZATION
set die_w [um [$die dx]]
set die_h [um [$die dy]]
verdict die [expr {abs($die_w - [lindex $die_size 0]) <= $die_tolerance && abs($die_h - [lindex $die_size 1]) <= $die_tolerance}] \
  [format "%.3f x %.3f um, target %s x %s" $die_w $die_h {*}$die_size]

set used 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getType] eq "BLOCK"} {
    lappend macros $inst
    set used [expr {$used + $area}]
  } elseif {![string match "FILL*" [$master getName]] && ![string match "DECAP*" [$master getName]]} {
    lappend cells $inst
    set used [expr {$used + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $used / $core_area}]
verdict utilization [expr {$utilization >= [lindex $utilization_target 0] && $utilization <= [lindex $utilization_target 1]}] \
  [format "%.1f%% of the core, target %.1f%% to %.1f%%" $utilization {*}$utilization_target]

# MACROS
proc box_of {inst} {
  set box [$inst getBBox]
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}
set unplaced [lmap inst $macros {expr {[$inst getPlacementStatus] in {NONE UNPLACED} ? [$inst getName] : [continue]}}]
verdict macros_placed [expr {[llength $unplaced] == 0}] "unplaced: [expr {[llength $unplaced] ? $unplaced : {none}}]"

if {$level eq "ipt_lane"} {
  set srams [lsort -real -index 1 [lmap inst $macros {list $inst [lindex [box_of $inst] 0]}]]
  verdict sram_count [expr {[llength $srams] == 10}] "[llength $srams] SRAMs, 10 wanted"
  set orient_ok 1
  set north_ok 1
  set state_ok 1
  set channels {}
  set index 0
  foreach entry $srams {
    set inst [lindex $entry 0]
    set want [expr {$index % 2 ? "R0" : "MY"}]
    if {[$inst getOrient] ne $want} {
      set orient_ok 0
    }
    if {abs([lindex [box_of $inst] 3] - [um [$core yMax]]) > 0.5} {
      set north_ok 0
    }
    set is_state [string match "*state*" [$inst getName]]
    if {$is_state != ($index >= 3 && $index <= 6)} {
      set state_ok 0
    }
    if {$index % 2} {
      lappend channels [expr {[lindex [box_of $inst] 0] - [lindex [box_of [lindex $srams [expr {$index - 1}] 0]] 2]}]
    }
    incr index
  }
  verdict sram_orientation $orient_ok "west SRAM of each pair MY, east SRAM R0, so the pin edges face"
  verdict sram_north_edge $north_ok "every SRAM's north edge on the core's north edge"
  verdict sram_order $state_ok "state SRAMs in the four middle places"
  set narrowest [expr {[llength $channels] ? [tcl::mathfunc::min {*}$channels] : 0}]
  verdict sram_channels [expr {[llength $channels] == 5 && $narrowest >= 10.0}] [format "five pin channels, narrowest %.2f um (at least 10)" $narrowest]

  # Keep-out in front of each pin edge: a placement blockage at least 2 um deep.
  set missing 0
  foreach entry $srams {
    lassign [box_of [lindex $entry 0]] x0 y0 x1 y1
    set edge [expr {[[lindex $entry 0] getOrient] eq "MY" ? $x1 : $x0}]
    set found 0
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {abs([um [$box xMin]] - $edge) < 0.01 || abs([um [$box xMax]] - $edge) < 0.01} {
        if {[um [$box getDX]] >= 2.0} {
          set found 1
        }
      }
    }
    if {!$found} {
      incr missing
    }
  }
  verdict sram_keepouts [expr {$missing == 0}] "$missing pin edges without a keep-out"
} else {
  set lanes [lmap inst $macros {
    if {[[$inst getMaster] getName] ne "ipt_lane"} continue
    regexp {(\d+)\D*$} [$inst getName] -> number
    list $number $inst
  }]
  set lanes [lsort -integer -index 0 $lanes]
  verdict lane_count [expr {[llength $lanes] == 8}] "[llength $lanes] lanes, 8 wanted"
  set placement_ok 1
  set columns {}
  foreach entry $lanes {
    lassign $entry number inst
    lassign [box_of $inst] x0 y0 x1 y1
    set want [expr {$number % 2 ? "MX" : "R0"}]
    if {[$inst getOrient] ne $want} {
      set placement_ok 0
    }
    dict lappend columns [expr {$number / 2}] [list $x0 $y0 $x1 $y1 $number]
  }
  verdict lane_orientation $placement_ok "even lanes R0 in the north row, odd lanes MX in the south row"

  set rows_ok 1
  set gaps {}
  set previous_east [expr {[um [$core xMin]] + $head_width}]
  foreach column [lsort -integer [dict keys $columns]] {
    set pair [lsort -real -index 1 [dict get $columns $column]]
    lassign [lindex $pair 0] sx0 sy0 sx1 sy1 south
    lassign [lindex $pair 1] nx0 ny0 nx1 ny1 north
    if {$south % 2 == 0 || $north % 2 == 1 || abs($sx0 - $nx0) > 0.01 || abs(($ny0 - $sy1) - $spine_height) > 0.5} {
      set rows_ok 0
    }
    lappend gaps [expr {$sx0 - $previous_east}]
    if {$column == 2} {
      set clock_channel [list $previous_east $sx0]
    }
    set previous_east $sx1
  }
  verdict lane_columns $rows_ok "each column holds an even lane north and an odd lane south, $spine_height um of spine between"
  set widest [expr {[llength $gaps] ? [tcl::mathfunc::max {*}$gaps] : 0}]
  verdict channels [expr {[llength $gaps] == 4 && $widest <= $channel_max}] [format "widest channel %.2f um, at most %.1f" $widest $channel_max]
}

# HALOS
# No standard cell may sit in a lane channel of the top or within the row halo of a macro.
set halo_x [setting MACRO_ROWS_HALO_X]
set halo_y [setting MACRO_ROWS_HALO_Y]
set intruders 0
foreach inst $cells {
  lassign [box_of $inst] cx0 cy0 cx1 cy1
  foreach macro $macros {
    lassign [box_of $macro] mx0 my0 mx1 my1
    if {$cx1 > $mx0 - $halo_x + 0.01 && $cx0 < $mx1 + $halo_x - 0.01 && $cy1 > $my0 - $halo_y + 0.01 && $cy0 < $my1 + $halo_y - 0.01} {
      incr intruders
      break
    }
  }
}
verdict halos [expr {$intruders == 0}] "$intruders cells inside a macro's halo of $halo_x x $halo_y um"

# PINS
set die_x0 [um [$die xMin]]
set die_y0 [um [$die yMin]]
set die_x1 [um [$die xMax]]
set wrong_side {}
set high_pins {}
set max_level [[$tech findLayer $top_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set is_supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
      set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
      if {$is_supply} {
        if {[$layer getName] ne $supply_layer} {
          lappend high_pins "$name on [$layer getName]"
        }
        continue
      }
      if {[$layer getRoutingLevel] > $max_level} {
        lappend high_pins "$name on [$layer getName]"
      }
      if {$level eq "ipt_lane"} {
        set side_ok [expr {abs($y - $die_y0) < 0.2}]
      } elseif {$name eq "core_clk"} {
        # The clock enters in the channel between lane columns 1 and 2, on the south edge.
        set side_ok [expr {abs($y - $die_y0) < 0.2 && [info exists clock_channel]
                           && $x > [lindex $clock_channel 0] && $x < [lindex $clock_channel 1]}]
      } elseif {[regexp {^(soft_|dec_)} $name]} {
        set side_ok [expr {abs($y - $die_y0) < 0.2 && $x <= [um [$core xMin]] + $head_width}]
      } else {
        set side_ok [expr {abs($x - $die_x0) < 0.2}]
      }
      if {!$side_ok} {
        lappend wrong_side $name
      }
    }
  }
}
verdict pin_sides [expr {[llength $wrong_side] == 0}] \
  "[llength $wrong_side] pins off their edge[expr {[llength $wrong_side] ? ": [lrange $wrong_side 0 4]" : ""}]"
verdict pin_layers [expr {[llength $high_pins] == 0}] \
  "signal pins up to $top_layer, supply pins on $supply_layer[expr {[llength $high_pins] ? "; wrong: [lrange $high_pins 0 4]" : ""}]"
if {$level eq "ipt_lane"} {
  set clk_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
  set clk_x [expr {([um [$clk_box xMin]] + [um [$clk_box xMax]]) / 2}]
  verdict clock_pin [expr {abs($clk_x - ($die_x0 + $die_x1) / 2) <= 1.0}] [format "clk at x = %.2f um, centre %.2f" $clk_x [expr {($die_x0 + $die_x1) / 2}]]
}

# ROUTING LAYERS
verdict routing_layers [expr {[setting MAX_ROUTING_LAYER] eq $top_layer}] "the flow routes up to [setting MAX_ROUTING_LAYER], the target is $top_layer"
set supply_top 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set supply_top [expr {max($supply_top, [[$wire getTechLayer] getRoutingLevel])}]
    }
  }
}
set supply_level [[$tech findLayer $supply_layer] getRoutingLevel]
verdict supply_layers [expr {$supply_top == $supply_level}] "the grid's highest layer is level $supply_top, the target $supply_layer is level $supply_level"

# SCAN CHAINS
# Follows each chain from scan_in through SI and QN, and through a lane's own chain from its
# scan_in pin to the scan_out pin of the same number, to the scan_out port.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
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

# The next element of a chain behind a net, looking through buffers that repair may have put
# on the way: {port NAME}, {flop INSTANCE}, {lane INSTANCE NUMBER} or {}.
proc chain_next {net out_port} {
  set frontier [list $net]
  for {set depth 0} {$depth < 400 && [llength $frontier]} {incr depth} {
    set buffers {}
    foreach net $frontier {
      if {[lsearch -exact [lmap b [$net getBTerms] {$b getName}] $out_port] >= 0} {
        return [list port $out_port]
      }
      foreach iterm [$net getITerms] {
        set pin [[$iterm getMTerm] getName]
        set inst [$iterm getInst]
        if {$pin eq "SI"} {
          return [list flop $inst]
        }
        if {[regexp {^scan_in\[(\d+)\]$} $pin -> number] && [[$inst getMaster] getType] eq "BLOCK"} {
          return [list lane $inst $number]
        }
        if {$pin eq "A" && [regexp {^BUF} [[$inst getMaster] getName]]} {
          set out [[$inst findITerm Y] getNet]
          if {$out ne "NULL"} {
            lappend buffers $out
          }
        }
      }
    }
    set frontier $buffers
  }
  return {}
}

set chains_found 0
set chain_faults {}
set on_chains 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL"} {
    lappend chain_faults "no scan_in\[$chain\]"
    continue
  }
  set net [$bterm getNet]
  set clocks {}
  set length 0
  set last ""
  set ended 0
  for {set step 0} {$step < 200000 && $net ne "NULL"} {incr step} {
    set next [chain_next $net "scan_out\[$chain\]"]
    switch -- [lindex $next 0] {
      port {
        set ended 1
        break
      }
      flop {
        set inst [lindex $next 1]
        lappend clocks [clock_port [$inst findITerm CLK]]
        set last [$inst getName]
        incr length
        set net [[$inst findITerm QN] getNet]
      }
      lane {
        set inst [lindex $next 1]
        lappend clocks [clock_port [$inst findITerm clk]]
        set net [[$inst findITerm "scan_out\[[lindex $next 2]\]"] getNet]
      }
      default {
        break
      }
    }
  }
  if {!$ended} {
    lappend chain_faults "chain $chain does not reach scan_out\[$chain\]"
    continue
  }
  incr chains_found
  incr on_chains $length
  if {$level eq "ipt_lane" || $chain < 32} {
    set want [expr {$level eq "ipt_lane" ? "clk" : "core_clk"}]
  } elseif {$chain == 32} {
    set want dec_clk
  } else {
    set want tap_tck
  }
  set other [lsort -unique [lsearch -all -inline -not -exact $clocks $want]]
  if {[llength $other]} {
    lappend chain_faults "chain $chain has flops on [join $other ,], not only $want"
  }
  if {[string match "*meta*" $last]} {
    lappend chain_faults "chain $chain ends on synchroniser stage $last"
  }
}
set scan_flops 0
foreach inst $cells {
  if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
verdict scan_chains [expr {$chains_found == $chain_count}] "$chains_found of $chain_count chains run from scan_in to scan_out"
verdict scan_coverage [expr {$on_chains == $scan_flops}] "$on_chains of $scan_flops scan flops of this level on a chain"
verdict scan_clocks [expr {[llength $chain_faults] == 0}] "[expr {[llength $chain_faults] ? [lrange $chain_faults 0 4] : {each chain within one clock}}]"

puts "$level: [expr {$checks - $failures}] passed, $failures failed"
exit [expr {$failures ? 1 : 0}]
