source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

# Clock leaves whose wire, not their buffer, sets the slew at the far registers are split on the
# routed database. The tree builder aims at its slew bound on the placement's estimate, and a
# leaf of a few registers spread over 50 um or more can come out of routing with 35 ps more
# slew at its far end than at its driver, which is about as much at the typical corner as at
# the slow one. Such a leaf gets a twin of its buffer, fed from the same net and placed among
# its far registers, which it then drives; the leaf keeps its near registers. The tree's depth
# stays as it was, so the far registers arrive a little earlier, not later. Only the nets of the
# twins and of the leaves and nets they join are routed again, and the fillers go back.

# CONSTRAINTS AND PARASITICS
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set spef $::env(RESULTS_DIR)/5_route_leaves.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef

set bound $::env(ECO_LEAF_WIRE_SLEW)
set block [ord::get_db_block]

# LEAVES
# A leaf is a net from a buffer to register clock pins. Its wire slew is the worst slew at its
# register pins less the slew at the buffer's output, at the slow corner.
proc slew_ps {pin} {
  set slew [get_property $pin slew_max]
  if {$slew eq ""} { error "clock leaves: no slew at [get_full_name $pin]" }
  return $slew
}
set leaves [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set net [get_nets -of_objects $pin]
  if {$net eq ""} continue
  dict lappend leaves [get_full_name $net] $pin
}
set split {}
dict for {name pins} $leaves {
  set net [$block findNet $name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq "" || ![string match "BUF*" [[[$driver getInst] getMaster] getName]]} continue
  set out [get_pins -of_objects [get_nets $name] -filter "direction == output"]
  set worst [tcl::mathfunc::max {*}[lmap pin $pins {slew_ps $pin}]]
  set wire [expr {$worst - [slew_ps $out]}]
  if {$wire > $bound} {
    lappend split [list $net $driver $wire $worst]
  }
}
puts "clock leaves: [llength $split] leaves with more than $bound ps of wire slew"

# SPLITS
# Two groups by their nearest centre, started from the sink nearest the buffer and the one
# farthest from it; the group of the farthest sink goes to the twin, placed at its centre.
proc xy {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} { error "clock leaves: no location of [[$iterm getInst] getName]" }
  return [list $x $y]
}
proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
set ::leaf_nets {}
set twins {}
remove_fillers
foreach entry $split {
  lassign $entry net driver wire worst
  set at [xy $driver]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks [list $iterm [xy $iterm]] }
  }
  if {[llength $sinks] < 2} continue
  set ranked [lsort -real -index 0 [lmap sink $sinks {list [distance [lindex $sink 1] $at] {*}$sink}]]
  set near [lindex $ranked 0 2]
  set far [lindex $ranked end 2]
  for {set round 0} {$round < 10} {incr round} {
    set groups [dict create near {} far {}]
    foreach sink $sinks {
      set where [lindex $sink 1]
      dict lappend groups [expr {[distance $where $near] <= [distance $where $far] ? "near" : "far"}] $sink
    }
    if {![llength [dict get $groups near]] || ![llength [dict get $groups far]]} {
      error "clock leaves: [$net getName] left a group empty"
    }
    foreach side {near far} {
      set members [dict get $groups $side]
      set centre [list [expr {round([tcl::mathop::+ {*}[lmap m $members {lindex $m 1 0}]] / double([llength $members]))}] \
        [expr {round([tcl::mathop::+ {*}[lmap m $members {lindex $m 1 1}]] / double([llength $members]))}]]
      set $side $centre
    }
  }
  set inst [$driver getInst]
  set input [[$inst findITerm A] getNet]
  set twin [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_twin"]
  set twin_net [odb::dbNet_create $block "[$net getName]_twin"]
  $twin_net setSigType CLOCK
  if {[$net getNonDefaultRule] ne "NULL"} { $twin_net setNonDefaultRule [$net getNonDefaultRule] }
  [$twin findITerm A] connect $input
  [$twin findITerm Y] connect $twin_net
  foreach sink [dict get $groups far] {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $twin_net
  }
  $twin setOrigin {*}$far
  $twin setPlacementStatus PLACED
  lappend twins $twin
  foreach changed [list $input $net $twin_net] {
    if {[lsearch -exact $::leaf_nets $changed] < 0} { lappend ::leaf_nets $changed }
  }
  puts [format "clock leaves: %s, %.1f ps of wire slew (%.1f ps at its far register), %d of %d registers to %s" \
    [$net getName] $wire $worst [llength [dict get $groups far]] [llength $sinks] [$twin getName]]
}

# PLACEMENT
# Every cell but the twins stays where it is.
foreach inst [$block getInsts] {
  if {[lsearch -exact $twins $inst] < 0 && [$inst getPlacementStatus] ni {FIRM LOCKED}} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
if {[info exists locked]} {
  foreach inst $locked { $inst setPlacementStatus PLACED }
}

# ROUTING
global_route -start_incremental
foreach net $::leaf_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 0
filler_placement $::env(FILL_CELLS)
global_connect

# RESULT
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef
foreach entry $split {
  set net [lindex $entry 0]
  foreach leaf [list $net [$block findNet "[$net getName]_twin"]] {
    if {$leaf eq "NULL"} continue
    set pins [get_pins -of_objects [get_nets [$leaf getName]] -filter "direction == input"]
    puts [format "clock leaves: %s now %.1f ps at its far register" [$leaf getName] [tcl::mathfunc::max {*}[lmap pin $pins {slew_ps $pin}]]]
  }
}
report_worst_slack -min -digits 2
report_worst_slack -max -digits 2
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
