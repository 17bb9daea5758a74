source $::env(SCRIPTS_DIR)/load.tcl

# Setup ECO on the routed top by threshold voltage alone. The input ports' paths carry hold
# buffers, which the partner clock's early fast-corner arrival needs, and which cost setup at
# the slow corner. A buffer of lower threshold has the same footprint and gives more delay at
# the fast corner for each ps it costs at the slow one (BUFx4: 0.59 of its slow delay against
# 0.49 in RVT), so cells on the failing paths swap to LVT or SLVT wherever the fast corner's
# hold stays above its margin. No cell moves and no wire changes.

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

# RESULT
# Paths into the partner clock, each corner with its own partner latency.
set_clock_latency -source 650 [get_clocks core_clk_partner]
set partner_setup [worst max slow -to [get_clocks core_clk_partner]]
set_clock_latency -source 380 [get_clocks core_clk_partner]
set partner_hold [worst min fast -to [get_clocks core_clk_partner]]
puts [format "port eco: into the partner clock setup %.2f ps (slow), hold %.2f ps (fast)" $partner_setup $partner_hold]
set_clock_latency -source 650 [get_clocks core_clk_partner]
set_clock_latency -source -early 380 [get_clocks core_clk_partner]
summary after
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
