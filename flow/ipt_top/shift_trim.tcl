source $::env(SCRIPTS_DIR)/load.tcl

# Hold buffers on shift links that the routed top no longer needs. The layout's constraints time
# SI at the functional period, so that hold is repaired on the links, and repair at the tree and
# global-route steps can pile buffers on a link whose clocks the finished tree has since brought
# together. On such a link setup at the functional period misses by the buffers' delay, while
# its fast-corner hold has hundreds of ps to spare. Sign-off times the links in shift mode at
# 10 ns and cuts SI in function and BIST, so this stage serves the layout's own report alone.

# DESIGN AND CONSTRAINTS
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
set ::env(SIGNOFF_ROLE) slow
set ::clock_tree_built 1
set ::sdc_mode flow
source $::env(PROJECT_DIR)/constraints/ipt_top/ipt_top.sdc
set_propagated_clock [all_clocks]

set spef $::env(RESULTS_DIR)/5_route_shift_trim.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef

set setup_margin $::env(ECO_SETUP_MARGIN)
set trim_margin $::env(ECO_TRIM_HOLD_MARGIN)
set block [ord::get_db_block]
set links [get_pins -hierarchical */SI]

proc worst {delay corner args} {
  set slack 1e9
  foreach end [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 {*}$args] {
    set slack [expr {min($slack, [get_property $end slack])}]
  }
  return $slack
}
proc point_arrivals {end} {
  set arrivals {}
  foreach point [get_property $end points] {
    dict set arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
  }
  return $arrivals
}
# The delay of a buffer and the wire to its load, from its input pin to the load's pin.
proc stage_delay {arrivals inst} {
  set name [$inst getName]
  set load ""
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} { set load "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  }
  foreach pin [list "$name/A" $load] {
    if {![dict exists $arrivals $pin]} { return "" }
  }
  expr {[dict get $arrivals $load] - [dict get $arrivals "$name/A"]}
}
puts [format "shift trim: before setup %.2f ps (slow), hold %.2f ps (fast) on the shift links" \
  [worst max slow -to $links] [worst min fast -to $links]]

# TRIM
# On each link under the setup margin, the hold buffer with the most slow-corner delay whose
# removal leaves the fast-corner hold through it above the trim margin is taken out, one at a
# time, until no link misses or none can give more.
set trimmed {}
set trim_nets {}
for {set round 0} {$round < 64} {incr round} {
  set best ""
  foreach end [find_timing_paths -path_delay max -corner slow -slack_max $setup_margin \
      -group_path_count 50 -endpoint_path_count 1 -sort_by_slack -to $links] {
    set slow_arrivals [point_arrivals $end]
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} continue
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      if {$inst eq "NULL" || [$inst isDoNotTouch] || ![string match "hold*" [$inst getName]]
          || ![string match "BUF*" [[$inst getMaster] getName]]} continue
      set out_net [[$inst findITerm Y] getNet]
      if {$out_net eq "NULL" || [llength [lmap i [$out_net getITerms] {expr {[$i isInputSignal] ? 1 : [continue]}}]] != 1} continue
      set fast [lindex [find_timing_paths -path_delay min -corner fast -through [get_pins [list "[$inst getName]/Y"]]] 0]
      if {$fast eq ""} continue
      set fast_delay [stage_delay [point_arrivals $fast] $inst]
      set slow_delay [stage_delay $slow_arrivals $inst]
      if {$fast_delay eq "" || $slow_delay eq ""} continue
      set hold_left [expr {[get_property $fast slack] - $fast_delay}]
      if {$hold_left >= $trim_margin && ($best eq "" || $slow_delay > [lindex $best 1])} {
        set best [list $inst $slow_delay $hold_left [get_full_name [get_property $end endpoint]]]
      }
    }
    if {$best ne ""} break
  }
  if {$best eq ""} break
  lassign $best inst slow_delay hold_left endpoint
  set name [$inst getName]
  foreach net [list [[$inst findITerm A] getNet] [[$inst findITerm Y] getNet]] {
    if {[lsearch -exact $trim_nets [$net getName]] < 0} { lappend trim_nets [$net getName] }
  }
  remove_buffers [list $name]
  if {[$block findInst $name] ne "NULL"} {
    error "shift trim: $name was not removed"
  }
  lappend trimmed $name
  puts [format "shift trim: %s on the link to %s, %.2f ps at the slow corner, fast hold left %.2f ps" \
    $name $endpoint $slow_delay $hold_left]
}
puts "shift trim: [llength $trimmed] hold buffers taken out"

# ROUTE AGAIN
if {[llength $trimmed]} {
  global_route -start_incremental
  foreach name $trim_nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 0
  filler_placement $::env(FILL_CELLS)
  global_connect
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
}
puts [format "shift trim: after setup %.2f ps (slow), hold %.2f ps (fast) on the shift links" \
  [worst max slow -to $links] [worst min fast -to $links]]
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
