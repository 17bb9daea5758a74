source $::env(SCRIPTS_DIR)/load.tcl

# Setup ECO on the routed top, by threshold voltage first. The input ports' paths carry hold
# buffers, which the partner clock's early fast-corner arrival needs, and which cost setup at
# the slow corner. A buffer of lower threshold has the same footprint and gives more delay at
# the fast corner for each ps it costs at the slow one (BUFx4: 0.59 of its slow delay against
# 0.49 in RVT), so cells on the failing paths swap to LVT or SLVT wherever the fast corner's
# hold stays above its margin. No cell moves and no wire changes in the swaps; the hold trim
# that follows them (section HOLD TRIM) takes buffers out and routes their nets again.

# DESIGN AND CONSTRAINTS
# The functional constraints, as sign-off reads them at the slow corner. The partner clock's
# early source latency takes its fast-corner value (380 ps), so that hold at the fast corner
# launches the inputs from the partner's registers as sign-off's fast run does, while setup at
# the slow corner launches them at its slow latency (650 ps). Paths into the partner clock
# read the wrong latency either way, so they are left out of the search and checked at the end
# with each corner's own latency.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
set ::env(SIGNOFF_ROLE) slow
set ::clock_tree_built 1
set ::sdc_mode func
source $::env(PROJECT_DIR)/constraints/ipt_top/ipt_top.sdc
set_propagated_clock [get_clocks {core_clk dec_clk tap_tck}]
set_clock_latency -source -early 380 [get_clocks core_clk_partner]
set own_clocks [get_clocks {core_clk dec_clk tap_tck}]

set spef $::env(RESULTS_DIR)/5_route_port_eco.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef

set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set slow [sta::find_corner slow]
set fast [sta::find_corner fast]
set block [ord::get_db_block]
set db [ord::get_db]

proc worst {delay corner args} {
  set slack 1e9
  foreach end [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 {*}$args] {
    set slack [expr {min($slack, [get_property $end slack])}]
  }
  return $slack
}
proc summary {label} {
  puts [format "port eco: %s setup %.2f ps (slow), hold %.2f ps (fast), into our own clocks" $label \
    [worst max slow -to $::own_clocks] [worst min fast -to $::own_clocks]]
}
summary before

# A cell of the data path with a faster twin of the same footprint.
proc twins {master} {
  if {[regexp {^(.*)_ASAP7_75t_R$} $master -> base]} {
    return [list ${base}_ASAP7_75t_SL ${base}_ASAP7_75t_L]
  } elseif {[regexp {^(.*)_ASAP7_75t_L$} $master -> base]} {
    return [list ${base}_ASAP7_75t_SL]
  }
  return {}
}
proc sequential {master} {
  expr {[string match "DFF*" $master] || [string match "SDF*" $master] || [string match "ICG*" $master]
    || [string match "fakeram*" $master] || $master eq "ipt_lane"}
}
proc hold_through {pin} {
  worst min fast -through $pin -to $::own_clocks
}

# SWAPS
# The worst failing endpoints first; on each path every cell is tried with its fastest twin,
# then the next, and kept only if the path gains and the fast corner's hold through the cell
# stays above the margin.
set swapped {}
set tried [dict create]
for {set round 0} {$round < 4} {incr round} {
  set ends [find_timing_paths -path_delay max -corner slow -slack_max $setup_margin \
    -group_path_count 400 -endpoint_path_count 1 -sort_by_slack -to $own_clocks]
  puts "port eco: round $round, [llength $ends] endpoints under $setup_margin ps"
  foreach end [lrange [lsort -real -index 1 [lmap end $ends {list [get_full_name [get_property $end endpoint]] [get_property $end slack]}]] 0 9] {
    puts [format "port eco:   %s %.2f ps" {*}$end]
  }
  if {![llength $ends]} {
    break
  }
  set changes 0
  foreach end $ends {
    set endpoint [get_full_name [get_property $end endpoint]]
    set cells {}
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      if {$inst eq "NULL" || [lsearch -exact $cells $inst] >= 0} {
        continue
      }
      lappend cells $inst
    }
    foreach inst $cells {
      if {[worst max slow -to $endpoint] >= $setup_margin} {
        break
      }
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      if {[sequential $master] || [$inst isDoNotTouch] || [dict exists $tried $name,$master]} {
        continue
      }
      dict set tried $name,$master 1
      set output ""
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set output [get_pins [list "$name/[[$iterm getMTerm] getName]"]]
          break
        }
      }
      if {$output eq ""} {
        continue
      }
      set before [worst max slow -to $endpoint]
      foreach twin [twins $master] {
        if {[$db findMaster $twin] eq "NULL"} {
          continue
        }
        replace_cell [get_cells [list $name]] $twin
        set gain [expr {[worst max slow -to $endpoint] - $before}]
        if {$gain > 0.05 && [hold_through $output] >= $hold_margin} {
          lappend swapped [list $name $master $twin]
          incr changes
          break
        }
        replace_cell [get_cells [list $name]] $master
      }
    }
  }
  summary "after round $round"
  if {!$changes} {
    break
  }
}
puts "port eco: [llength $swapped] cells swapped"
foreach swap $swapped {
  puts "port eco: swap [join $swap { }]"
}

# HOLD TRIM
# The tree step's repair sets hold on the port paths against the partner offset that the
# placement's estimate gives, which asked for about 20 ps of fast-corner hold more than the
# routed tree needs on top-route-12 (an offset of -38.2 ps at the tree step, -17.4 ps read on
# the routed layout), and each hold buffer costs about
# twice its fast-corner delay in setup at the slow corner. Where an endpoint still misses the
# setup margin after the swaps, the path's hold buffers are weighed one at a time: a buffer
# whose fast-corner delay leaves the fast-corner hold through it above the trim margin is taken
# out, the one that gives most setup first. Its nets are then routed again, and the fillers
# close the gap.
set trim_margin $::env(ECO_TRIM_HOLD_MARGIN)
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
set trimmed {}
set trim_nets {}
for {set round 0} {$round < 8} {incr round} {
  set ends [find_timing_paths -path_delay max -corner slow -slack_max $setup_margin \
    -group_path_count 50 -endpoint_path_count 1 -sort_by_slack -to $own_clocks]
  set best ""
  foreach end $ends {
    set slow_arrivals [point_arrivals $end]
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} continue
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      if {$inst eq "NULL" || [$inst isDoNotTouch] || ![string match "hold*" [$inst getName]]
          || ![string match "BUF*" [[$inst getMaster] getName]]} continue
      set out_net [[$inst findITerm Y] getNet]
      if {$out_net eq "NULL" || [llength [lmap i [$out_net getITerms] {expr {[$i isInputSignal] ? 1 : [continue]}}]] != 1} continue
      set output [get_pins [list "[$inst getName]/Y"]]
      set fast [lindex [find_timing_paths -path_delay min -corner fast -through $output -to $own_clocks] 0]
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
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  set nets [list [$in_net getName] [$out_net getName]]
  remove_buffers [list $name]
  if {[$block findInst $name] ne "NULL"} {
    error "port eco: $name was not removed"
  }
  foreach net $nets {
    if {[lsearch -exact $trim_nets $net] < 0} { lappend trim_nets $net }
  }
  lappend trimmed $name
  puts [format "port eco: trim %s on the path to %s, %.2f ps at the slow corner, fast hold left %.2f ps" \
    $name $endpoint $slow_delay $hold_left]
}
puts "port eco: [llength $trimmed] hold buffers taken out"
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

# HOLD WINDOW
# An input path can miss setup at the slow corner and hold at the fast one together, when the
# capturing register's clock reaches it late at the fast corner against the partner offset:
# report_ready to report_valid read -1.18 ps of setup and -0.13 ps of hold on the first layout
# of the repaired RTL, so neither the swaps nor the trim could act. On such a path the hold
# buffers take their SLVT twins, which give more fast-corner delay for each ps of slow-corner
# delay (0.59 against 0.49 for BUFx4), and the hold that they give up comes back through SLVT
# buffers put in front of the register, one at a time, each placed and routed before the next,
# while setup stays above its margin.
proc route_again {nets} {
  detailed_placement
  global_route -start_incremental
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 0
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::spef
  read_spef $::spef
}
set window_ends {}
foreach end [find_timing_paths -path_delay max -corner slow -slack_max $setup_margin \
    -group_path_count 50 -endpoint_path_count 1 -to $own_clocks] {
  set endpoint [get_property $end endpoint]
  if {[get_property $endpoint is_port]} continue
  set endpoint [get_full_name $endpoint]
  if {[worst min fast -to $endpoint] >= $hold_margin} continue
  lappend window_ends $endpoint
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} continue
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL" || [$inst isDoNotTouch] || ![string match "hold*" [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF.*)_ASAP7_75t_(R|L)$} $master -> base]} continue
    replace_cell [get_cells [list [$inst getName]]] ${base}_ASAP7_75t_SL
    puts "port eco: window [$inst getName] $master ${base}_ASAP7_75t_SL on the path to $endpoint"
  }
}
puts "port eco: [llength $window_ends] endpoints miss setup and hold together"
remove_fillers
foreach endpoint $window_ends {
  for {set added 0} {$added < 6 && [worst min fast -to $endpoint] < $hold_margin} {incr added} {
    puts [format "port eco: window %s setup %.2f ps (slow), hold %.2f ps (fast)" $endpoint \
      [worst max slow -to $endpoint] [worst min fast -to $endpoint]]
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins [get_pins [list $endpoint]] \
      -buffer_name hold_window]
    set nets [list [[$buffer findITerm A] getNet] [[$buffer findITerm Y] getNet]]
    route_again $nets
    if {[worst max slow -to $endpoint] < $setup_margin} {
      set name [$buffer getName]
      remove_buffers [list $name]
      set split [string last "/" $endpoint]
      set register [$block findInst [string range $endpoint 0 [expr {$split - 1}]]]
      route_again [list [[$register findITerm [string range $endpoint [expr {$split + 1}] end]] getNet]]
      puts "port eco: window $name taken back, setup under the margin"
      break
    }
    puts "port eco: window [$buffer getName] in front of $endpoint"
  }
  puts [format "port eco: window %s setup %.2f ps (slow), hold %.2f ps (fast)" $endpoint \
    [worst max slow -to $endpoint] [worst min fast -to $endpoint]]
}
filler_placement $::env(FILL_CELLS)
global_connect

# OUTPUT HOLD AT SS
# The flow's constraints time port hold at the fast corner alone (the top's constraints,
# section TONE STREAM AND REPORT), but the partner's registers take the outputs 650 ps after
# the clock edge at SS, and our tree reaches the report port's registers about 500 ps after it,
# so the outputs need about 150 ps of path at SS, which no repair asked for: flat timing on
# top-route-15 read -5.2 ps of hold at SS on nine report outputs. Cells on output paths that
# miss hold at the slow corner against the partner take a slower twin of the same footprint,
# kept only where the path gains and setup through the cell at the slow corner stays above the
# setup margin; more delay leaves the fast corner's hold no worse. The output ports' buffers,
# which are kept from repair's removal (flow/ipt_top/place_repair.tcl), take a twin too.
proc port_buffer {inst} {
  set net [[$inst findITerm Y] getNet]
  expr {[string match "BUF*" [[$inst getMaster] getName]] && $net ne "NULL" && [llength [$net getBTerms]] > 0}
}
proc slower {master} {
  if {[regexp {^(.*)_ASAP7_75t_SL$} $master -> base]} {
    return [list ${base}_ASAP7_75t_L ${base}_ASAP7_75t_R]
  } elseif {[regexp {^(.*)_ASAP7_75t_L$} $master -> base]} {
    return [list ${base}_ASAP7_75t_R]
  }
  return {}
}
set output_margin $::env(ECO_OUTPUT_HOLD_MARGIN)
set partner [get_clocks core_clk_partner]
set_clock_latency -source 650 $partner
set slowed {}
for {set round 0} {$round < 4} {incr round} {
  set ends [find_timing_paths -path_delay min -corner slow -slack_max $output_margin \
    -group_path_count 200 -endpoint_path_count 1 -sort_by_slack -to $partner]
  puts [format "port eco: output hold round %d, %d endpoints under %s ps at the slow corner" $round [llength $ends] $output_margin]
  if {![llength $ends]} break
  set changes 0
  foreach end $ends {
    set endpoint [get_property $end endpoint]
    foreach point [lreverse [get_property $end points]] {
      if {[worst min slow -to $endpoint] >= $output_margin} break
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
      set name [get_full_name [get_cells -of_objects $pin]]
      set inst [$block findInst $name]
      if {$inst eq "NULL" || ([$inst isDoNotTouch] && ![port_buffer $inst])} continue
      set master [[$inst getMaster] getName]
      if {[sequential $master]} continue
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      set before [worst min slow -to $endpoint]
      foreach twin [slower $master] {
        if {[$db findMaster $twin] eq "NULL"} continue
        replace_cell [get_cells [list $name]] $twin
        set gain [expr {[worst min slow -to $endpoint] - $before}]
        if {$gain > 0.05 && [worst max slow -through $pin] >= $setup_margin} {
          lappend slowed [list $name $master $twin]
          incr changes
          break
        }
        replace_cell [get_cells [list $name]] $master
      }
      $inst setDoNotTouch $kept
    }
  }
  if {!$changes} break
}
puts [format "port eco: %d cells slowed, output hold %.2f ps at the slow corner" [llength $slowed] [worst min slow -to $partner]]
foreach swap $slowed {
  puts "port eco: slow [join $swap { }]"
}

# RESULT
# Paths into the partner clock, each corner with its own partner latency.
set_clock_latency -source 650 [get_clocks core_clk_partner]
set partner_setup [worst max slow -to [get_clocks core_clk_partner]]
set partner_slow_hold [worst min slow -to [get_clocks core_clk_partner]]
set_clock_latency -source 380 [get_clocks core_clk_partner]
set partner_hold [worst min fast -to [get_clocks core_clk_partner]]
puts [format "port eco: into the partner clock setup %.2f ps (slow), hold %.2f ps (slow), %.2f ps (fast)" $partner_setup $partner_slow_hold $partner_hold]
set_clock_latency -source 650 [get_clocks core_clk_partner]
set_clock_latency -source -early 380 [get_clocks core_clk_partner]
summary after
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
