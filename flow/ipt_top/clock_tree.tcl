# The core tree, as the plan gives it in section Clock tree and insertion budget. core_clk enters
# at the middle of the south edge and climbs a channel to the spine, where the trunk runs west to
# the head and east to the last lane column. Every branch (the head, each spine stage, each lane
# column's pair of clock pins, and the registers that stay clocked in idle) leaves the trunk
# through a delay chain, a copy of the root gate, and a tap. The chains bring every register to
# the lanes' registers, whose own trees the lane's timing view gives. The tree builder then
# builds the head's and the stages' own trees from their taps.
source $::env(PROJECT_DIR)/flow/common/pre_cts.tcl

# The stock flow sources this file inside a procedure, and the procedures below share these.
global block dbu trunk_cell trunk_step spine_y tap_cell gate_cell enable_net test_net branches nodes enable_cell enable_y chain_cell
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spine_y 175.0
set trunk_cell BUFx24_ASAP7_75t_SL
set tap_cell BUFx16f_ASAP7_75t_SL
set gate_cell ICGx8DC_ASAP7_75t_SL
set chain_cell BUFx4_ASAP7_75t_SL
set trunk_step 170.0

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

proc place_at {inst x y} {
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
}

proc clock_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  return $net
}

# A new buffer at x, y on the input net; returns the buffer and its output net.
proc clock_buffer {name master x y input} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  set output [clock_net "${name}_clk"]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  place_at $inst $x $y
  return [list $inst $output]
}

proc move_loads {iterms net} {
  foreach iterm $iterms {
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $kept
  }
}

proc clock_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  error "clock tree: [$inst getName] has no clock input"
}

# LANE TREES
# The shortest and longest clock tree paths of the lane's slow view. The top's registers aim at
# the lanes' mean register, which lies about midway between the two.
proc view_paths {type} {
  set found 0.0
  foreach lib $::env(SLOW_LIB_FILES) {
    if {![string match "*ipt_lane*" $lib]} {
      continue
    }
    set text [read [set file [open $lib]]]
    close $file
    set pattern [format {timing_type\s*:\s*%s_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\("([^"]*)"} $type]
    foreach {match values} [regexp -all -inline $pattern $text] {
      foreach value [split $values ","] {
        set found [expr {max($found, $value)}]
      }
    }
  }
  if {$found <= 0} {
    error "clock tree: no $type clock tree path in the lane's slow view"
  }
  return $found
}
set lane_tree_min [view_paths min]
set lane_tree_max [view_paths max]
set lane_tree [expr {($lane_tree_min + $lane_tree_max) / 2.0}]
puts [format "clock tree: lane trees %.1f to %.1f ps, aim at %.1f ps" $lane_tree_min $lane_tree_max $lane_tree]

# IDEAL LATENCIES
# The latencies that stood in for the tree during placement would hide the tree from its
# builder: the core clock's own, the earlier one at the lanes' clock pins, and the partner
# clock's, for which the builder would make the whole tree wait.
unset_clock_latency [get_clocks core_clk]
unset_clock_latency [get_pins {g_lane[*].u_lane/clk}]
unset_clock_latency -source [get_clocks core_clk_partner]

# SINKS
set root_gate [$block findInst u_clock_reset.u_root_gate.u_icg]
set root_net [[$root_gate findITerm GCLK] getNet]
set port_net [[$block findBTerm core_clk] getNet]
set enable_net [[$root_gate findITerm ENA] getNet]
set test_net [[$root_gate findITerm SE] getNet]

set lane_pins {}
set stage_sinks {}
set head_sinks {}
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if {$inst eq $root_gate} {
    continue
  }
  set name [$inst getName]
  # Names hold their brackets escaped.
  if {[regexp {^g_lane\\?\[(\d+)\\?\]} $name -> lane]} {
    dict lappend lane_pins [expr {$lane / 2}] $iterm
  } elseif {[regexp {^g_column\\?\[(\d+)\\?\]} $name -> column]} {
    dict lappend stage_sinks $column $iterm
  } else {
    lappend head_sinks $iterm
  }
}
set ungated_sinks {}
foreach iterm [$port_net getITerms] {
  if {[$iterm getInst] ne $root_gate} {
    lappend ungated_sinks $iterm
  }
}

set columns [lsort -integer [dict keys $lane_pins]]
set column_x {}
foreach column $columns {
  set box [[lindex [dict get $lane_pins $column] 0] getBBox]
  dict set column_x $column [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}

# ROOT
# The pin's wire climbs the channel to the spine, where the root buffer stands. The registers
# that stay clocked leave from the head's node, the root gate is taken off the pin, and the
# port net keeps the root buffer alone.
set pin_box [[$block findBTerm core_clk] getBBox]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
lassign [clock_buffer clock_root $trunk_cell $root_x $spine_y $port_net] inst root_trunk

# CLOCK UNIT
# The root gate's enable leaves the clock and reset unit late in the cycle and must reach every
# gate copy, so the unit moves from the head to the root, half a trunk from the farthest copy.
# The gate that forms the enable goes too; synthesis gave it a name of its own. The TAP reset's
# synchroniser stays in the head with the BIST control that reads it: at the root, its output
# crossed half the die to the head and back to column 0's gate enable, 25.7 ps short.
set enable_driver [[$enable_net getFirstOutput] getInst]
proc unit_member {name} {
  expr {[string match "u_clock_reset.*" $name] && ![string match "u_clock_reset.u_trst_to_core.*" $name]}
}
foreach inst [$block getInsts] {
  if {([unit_member [$inst getName]] && $inst ne $root_gate) || $inst eq $enable_driver} {
    $inst setLocation [um $root_x] [um [expr {$spine_y + 8}]]
  }
}

# TRUNK
# Each half of the trunk runs from the root to a node midway between its two lane columns and
# branches there to each column, so that every column's pins lie three repeaters and 492 um
# from the root. Balanced so, the columns need no delay chains; with a chain ahead of the
# nearer columns' gates, the placement estimate (which puts the trunk about 30% faster than
# extraction) left them up to 35 ps early. The head's node, at its east edge, has a branch of
# its own from the western middle node, through a repeater beside the middle one on the same
# input. On the middle repeater's own net the head's wire runs beside column 0's for 165 um
# and puts column 0 10 ps after column 1, and a branch from the root moved the head's registers
# 20 ps later and cost 110 ps of setup between the clock unit and the head. Repeaters stand no
# more than trunk_step apart.
proc trunk_to {name from_x to_x net} {
  if {abs($to_x - $from_x) < 1.0} {
    return $net
  }
  set steps [expr {max(1, int(ceil(abs($to_x - $from_x) / $::trunk_step)))}]
  for {set step 1} {$step <= $steps} {incr step} {
    set at [expr {$from_x + ($to_x - $from_x) * $step / $steps}]
    lassign [clock_buffer "${name}_$step" $::trunk_cell $at $::spine_y $net] inst net
  }
  return $net
}
set head_x 36.0
set nodes {}
set west [lsort -real -decreasing [lmap column $columns {expr {[dict get $column_x $column] < $root_x ? [dict get $column_x $column] : [continue]}}]]
set east [lsort -real -increasing [lmap column $columns {expr {[dict get $column_x $column] >= $root_x ? [dict get $column_x $column] : [continue]}}]]
foreach side {west east} {
  set targets [set $side]
  set middle($side) [expr {[tcl::mathop::+ {*}$targets] / [llength $targets]}]
  set middle_net($side) [trunk_to "clock_trunk_${side}" $root_x $middle($side) $root_trunk]
  set index 0
  foreach target $targets {
    dict set nodes [format %.3f $target] [trunk_to "clock_trunk_${side}_$index" $middle($side) $target $middle_net($side)]
    incr index
  }
}
set middle_input [[[[$middle_net(west) getFirstOutput] getInst] findITerm A] getNet]
lassign [clock_buffer clock_trunk_head_0 $trunk_cell [expr {$middle(west) - 6}] $spine_y $middle_input] head_repeater head_net
dict set nodes [format %.3f $head_x] [trunk_to clock_trunk_head $middle(west) $head_x $head_net]
lappend west $head_x

# The trunk's wires take twice the spacing, which the router keeps. A wider wire would need cuts
# as wide under it, which the kit's vias are not, so the router writes any wider rule at the
# least width without its spacing (DRT-9973).
create_ndr -name clock_trunk -spacing *2
foreach net [$block getNets] {
  if {$net eq $port_net || [string match "clock_root_clk" [$net getName]] || [string match "clock_trunk_*" [$net getName]]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
}
proc node_at {x} {
  return [dict get $::nodes [format %.3f $x]]
}

# BRANCHES
# A branch is a gate copy (none for the registers that stay clocked) and a tap. Its delay chain
# goes in ahead of the first cell later.
set branches {}
proc branch {name x y node gate sinks {tap 1}} {
  global block gate_cell tap_cell enable_net test_net branches
  if {$gate ne ""} {
    if {$gate eq "copy"} {
      set copy [odb::dbInst_create $block [[ord::get_db] findMaster $gate_cell] "${name}_gate"]
      [$copy findITerm ENA] connect $enable_net
      [$copy findITerm SE] connect $test_net
    } else {
      set copy $gate
      $copy swapMaster [[ord::get_db] findMaster $gate_cell]
      foreach pin {CLK GCLK} {
        [$copy findITerm $pin] disconnect
      }
    }
    [$copy findITerm CLK] connect $node
    set gated [clock_net "${name}_gated"]
    [$copy findITerm GCLK] connect $gated
    place_at $copy [expr {$x - 3}] $y
    if {$tap} {
      lassign [clock_buffer "${name}_tap" $tap_cell $x $y $gated] tap net
    } else {
      set tap $copy
      set net $gated
    }
    set first $copy
  } else {
    lassign [clock_buffer "${name}_tap" $tap_cell $x $y $node] tap net
    set first $tap
  }
  move_loads $sinks $net
  dict set branches $name [list $first $tap $net]
}
# The RTL's root gate serves the head; the other branches get copies of it.
move_loads [list [$root_gate findITerm CLK]] $port_net
branch clock_head $head_x $spine_y [node_at $head_x] $root_gate $head_sinks
# The registers that stay clocked are in the head, but for the clock and reset unit at the root.
set unit_sinks {}
set head_ungated {}
foreach iterm $ungated_sinks {
  if {[unit_member [[$iterm getInst] getName]]} {
    lappend unit_sinks $iterm
  } else {
    lappend head_ungated $iterm
  }
}
branch clock_ungated [expr {$head_x - 4}] [expr {$spine_y + 6}] [node_at $head_x] "" $head_ungated
branch clock_unit [expr {$root_x - 4}] [expr {$spine_y + 6}] $root_trunk "" $unit_sinks
foreach column $columns {
  set x [dict get $column_x $column]
  branch "clock_lanes_$column" $x $spine_y [node_at $x] copy [dict get $lane_pins $column] 0
  if {[dict exists $stage_sinks $column]} {
    branch "clock_stage_$column" [expr {$x - 8}] [expr {$spine_y - 6}] [node_at $x] copy [dict get $stage_sinks $column]
  }
}
# ENABLE
# The root gate's enable runs beside the trunk on repeaters of its own, placed as the trunk's
# are, and each gate takes it from the nearest node. Left to repair, it crossed half the trunk
# on small buffers in 380 ps, and its registers had to be clocked 80 ps ahead of the others.
# Its nets are kept from repair too: on the placement's estimate, repair put seven small
# buffers between the repeaters to the east columns, and the routed path to column 3's gate
# then missed setup by 6.6 ps, 236 ps of it in those buffers.
set enable_cell BUFx12f_ASAP7_75t_SL
set enable_y [expr {$spine_y + 9}]
proc enable_to {name from_x to_x net} {
  set steps [expr {max(1, int(ceil(abs($to_x - $from_x) / $::trunk_step)))}]
  for {set step 1} {$step <= $steps} {incr step} {
    set at [expr {$from_x + ($to_x - $from_x) * $step / $steps}]
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $::enable_cell] "${name}_$step"]
    set output [odb::dbNet_create $::block "${name}_${step}_enable"]
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    place_at $inst $at $::enable_y
    lappend ::enable_nets $output
    set net $output
  }
  return $net
}
set enable_nodes {}
set ::enable_nets [list $enable_net]
foreach side {west east} {
  set x $root_x
  set net $enable_net
  set index 0
  foreach target [set $side] {
    set net [enable_to "clock_enable_${side}_$index" $x $target $net]
    dict set enable_nodes [format %.3f $target] $net
    set x $target
    incr index
  }
}
set gates [list $root_gate]
dict for {name branch} $branches {
  set first [lindex $branch 0]
  if {[string match "ICG*" [[$first getMaster] getName]] && $first ne $root_gate} {
    lappend gates $first
  }
}
foreach gate $gates {
  set gate_x [expr {[[$gate getBBox] xMin] / double($dbu)}]
  set nearest ""
  dict for {x net} $enable_nodes {
    if {$nearest eq "" || abs($x - $gate_x) < abs($nearest - $gate_x)} {
      set nearest $x
    }
  }
  move_loads [list [$gate findITerm ENA]] [dict get $enable_nodes $nearest]
}
puts "clock tree: the enable reaches [llength $gates] gates on [dict size $enable_nodes] nodes"

if {[llength [$root_net getITerms]] == 0 && [llength [$root_net getBTerms]] == 0} {
  odb::dbNet_destroy $root_net
}

# Nets behind the clock gates get trees only if they are named, and so do the other clocks.
set branch_nets [lmap {name branch} $branches {lindex $branch 2}]
set branch_nets [lmap net $branch_nets {expr {[string match "clock_lanes_*" [$net getName]] ? [continue] : $net}}]
set other_nets [lmap port {dec_clk tap_tck} {[$block findBTerm $port] getNet}]
set gated_nets {}
set search [concat $branch_nets $other_nets]
while {[llength $search]} {
  set next {}
  foreach net $search {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match "ICG*" [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated ne "NULL"} {
          lappend gated_nets $gated
          lappend next $gated
        }
      }
    }
  }
  set search $next
}
puts "clock tree: [dict size $branches] branches, [llength $gated_nets] gated nets"

# REGISTER GATES
# Synthesis gives the RTL's register-level gates as ICGx2 in RVT. The skid buffer's gate took
# 42 ps at SS and left a 64 ps slew into its subtree, the longest way of the tree, so these gates
# take a stronger SLVT cell.
set register_gate_cell ICGx4_ASAP7_75t_SL
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match "ICG*" $master] && $master ne $gate_cell} {
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster $register_gate_cell]
    $inst setDoNotTouch $kept
  }
}

detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# EVENING OUT
# A branch is brought to its aim by a chain of delay buffers ahead of its first cell. The chain
# is measured and corrected, because a buffer's delay depends on where it lands.
proc pin_arrival {iterm} {
  set pin [get_pins [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
  return [get_property $pin arrival_max_rise]
}
proc driver_cell {inst} {
  set driver [[[clock_input $inst] getNet] getFirstOutput]
  if {$driver eq "NULL" || $driver eq ""} {
    return ""
  }
  return [$driver getInst]
}
proc chain_of {first name} {
  set found {}
  set inst [driver_cell $first]
  while {$inst ne "" && [string match "${name}_delay_*" [$inst getName]]} {
    lappend found $inst
    set inst [driver_cell $inst]
  }
  return $found
}
proc add_delay {first count name {master ""}} {
  if {$master eq ""} {
    set master $::chain_cell
  }
  set input [clock_input $first]
  set net [$input getNet]
  set box [$first getBBox]
  set x [expr {[$box xMin] / double($::dbu)}]
  set y [expr {[$box yMin] / double($::dbu)}]
  set start [llength [chain_of $first $name]]
  for {set k $start} {$k < $start + $count} {incr k} {
    lassign [clock_buffer "${name}_delay_$k" $master [expr {$x - 2 - 1.5 * ($k % 12)}] $y $net] inst net
  }
  move_loads [list $input] $net
}
proc remove_delay {first count name} {
  foreach inst [lrange [chain_of $first $name] 0 [expr {$count - 1}]] {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    move_loads [lmap iterm [$output getITerms] {expr {[$iterm getInst] eq $inst ? [continue] : $iterm}}] $input
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
}
# even_out NAME, aim, script that gives the branch's mean arrival
proc even_out {name aim measure} {
  set first [lindex [dict get $::branches $name] 0]
  set step 25.0
  for {set round 0} {$round < 5} {incr round} {
    detailed_placement
    estimate_parasitics -placement
    set mean [uplevel #0 $measure]
    set miss [expr {$aim - $mean}]
    set chain [chain_of $first $name]
    puts [format "clock tree: %s round %d at %.1f ps, aim %.1f, %d delay buffers" $name $round $mean $aim [llength $chain]]
    if {$miss < 0 && [llength $chain]} {
      remove_delay $first [expr {min([llength $chain], int(ceil(-$miss / $step)))}] $name
    } elseif {$miss > $step} {
      add_delay $first [expr {int($miss / $step)}] $name
    } else {
      break
    }
  }

  # The chain's buffers are SLVT. Each swap of one to LVT and then RVT adds a few ps, which
  # brings the branch to within a few ps below its aim, where a whole buffer would overshoot.
  foreach inst [chain_of $first $name] {
    foreach slower {L R} {
      set master [[$inst getMaster] getName]
      regsub {_ASAP7_75t_\w+$} $master "_ASAP7_75t_$slower" twin
      $inst setDoNotTouch 0
      $inst swapMaster [[ord::get_db] findMaster $twin]
      set mean [uplevel #0 $measure]
      if {$mean > $aim} {
        $inst swapMaster [[ord::get_db] findMaster $master]
        $inst setDoNotTouch 1
        break
      }
      $inst setDoNotTouch 1
    }
  }
  set mean [uplevel #0 $measure]
  puts [format "clock tree: %s trimmed to %.1f ps, aim %.1f" $name $mean $aim]
}

# LANE PINS
# Nearer columns wait for the farthest.
set arrivals {}
foreach column $columns {
  dict set arrivals $column [pin_arrival [lindex [dict get $lane_pins $column] 0]]
}
set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
foreach column $columns {
  even_out "clock_lanes_$column" $latest [list pin_arrival [lindex [dict get $lane_pins $column] 0]]
}

# BRANCH TREES
clock_tree_synthesis -clk_nets [lmap net [concat $branch_nets $other_nets $gated_nets] {$net getName}] \
  {*}$::env(CLOCK_BRANCH_ARGS)
estimate_parasitics -placement

# REGISTERS
# Each branch's registers are brought to the lanes' pins plus the lanes' own trees.
set lane_pin_arrival [tcl::mathfunc::max {*}[lmap column $columns {pin_arrival [lindex [dict get $lane_pins $column] 0]}]]
set aim [expr {$lane_pin_arrival + $lane_tree}]
puts [format "clock tree: lane pins at %.1f ps, registers aimed at %.1f ps" $lane_pin_arrival $aim]

proc registers_behind {net} {
  set found {}
  set search [list $net]
  while {[llength $search]} {
    set next {}
    foreach net $search {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match "SDF*" $master] || [string match "DFF*" $master]} {
          lappend found [$inst getName]
        } elseif {[string match "ICG*" $master]} {
          lappend next [[$inst findITerm GCLK] getNet]
        } elseif {[string match "BUF*" $master] || [string match "*INV*" $master]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set search $next
  }
  return $found
}
proc mean_arrival {names} {
  set arrivals {}
  foreach name $names {
    set pin [get_pins -quiet [list "$name/CLK"]]
    if {[llength $pin]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  if {![llength $arrivals]} {
    error "clock tree: no register arrival found"
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}
# GATED SUBTREES
# The tree builder balances no net against the gated nets that hang from it, so registers
# behind a clock gate came about 140 ps after the registers beside the gate: the tone port's
# input registers against the skid buffer, the soft port's input word against its entries. The
# registers beside the gates get delay buffers of their own, one chain a leaf net. The chains
# take the same SLVT buffer as the branches' chains, about 25 ps at SS by the placement's
# estimate and by extraction alike. RVT buffers were estimated at 40 ps and came out at 30 when
# routed, which left the spine stages' enable registers 50 ps before the stages' other
# registers. The tree builder's inverter pairs (CKINV*) are followed like buffers; the decoder
# clock's tree has them, and was left unbalanced.
proc direct_sinks {net} {
  set registers {}
  set gates {}
  set search [list $net]
  while {[llength $search]} {
    set next {}
    foreach net $search {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match "SDF*" $master] || [string match "DFF*" $master]} {
          lappend registers $iterm
        } elseif {[string match "ICG*" $master]} {
          lappend gates $inst
        } elseif {[string match "BUF*" $master] || [string match "*INV*" $master]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set search $next
  }
  return [list $registers $gates]
}
set chains 0
foreach net [concat $branch_nets $other_nets] {
  lassign [direct_sinks $net] registers gates
  set gated {}
  foreach gate $gates {
    lappend gated {*}[registers_behind [[$gate findITerm GCLK] getNet]]
  }
  if {![llength $registers] || ![llength $gated]} {
    continue
  }
  set late [mean_arrival $gated]
  set early [mean_arrival [lmap iterm $registers {[$iterm getInst] getName}]]
  set count [expr {int(round(($late - $early) / 25.0))}]
  puts [format "clock tree: %s has %d registers beside its gates at %.1f ps and %d behind them at %.1f ps, %d delay buffers" \
    [$net getName] [llength $registers] $early [llength $gated] $late $count]
  if {$count < 1} {
    continue
  }
  set by_leaf [dict create]
  foreach iterm $registers {
    dict lappend by_leaf [$iterm getNet] $iterm
  }
  dict for {leaf iterms} $by_leaf {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
      set box [[$iterm getInst] getBBox]
      set x [expr {$x + [$box xMin] / double($dbu)}]
      set y [expr {$y + [$box yMin] / double($dbu)}]
    }
    set x [expr {$x / [llength $iterms]}]
    set y [expr {$y / [llength $iterms]}]
    set input $leaf
    for {set k 0} {$k < $count} {incr k} {
      lassign [clock_buffer "clock_even_${chains}_$k" $chain_cell [expr {$x + 1.5 * $k}] $y $input] inst input
    }
    move_loads $iterms $input
    incr chains
  }
}
puts "clock tree: $chains delay chains beside clock gates"
detailed_placement
estimate_parasitics -placement

# Every branch takes the same aim. The tone port's input registers, which stay clocked, must
# sit at the mean arrival of all registers, against which the port budgets count and which
# sign-off's port skew check holds them to.
dict for {name branch} $branches {
  if {[string match "clock_lanes_*" $name]} {
    continue
  }
  set names [registers_behind [lindex $branch 2]]
  if {![llength $names]} {
    continue
  }
  even_out $name $aim [list mean_arrival $names]
}
detailed_placement

# The enable's nets are kept from repair from here on (section ENABLE).
foreach net $::enable_nets {
  $net setDoNotTouch 1
}
puts "clock tree: [llength $::enable_nets] enable nets kept from repair"
